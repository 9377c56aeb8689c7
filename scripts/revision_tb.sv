// rre ID register read testbench

`timescale 1ns/1ps

module revision_tb;

  `include "rre_ports.svh"

  localparam real DFI_HALF = 0.588;
  localparam real AHB_HALF = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 20;
  localparam int WAIT_LIMIT = 16;
  localparam real TIMEOUT_NS = 2000.0;

  rre dut (.*);

  always #(DFI_HALF) dfi_clk = !dfi_clk;
  always #(AHB_HALF) hclk = !hclk;

  string expected_text;
  logic [31:0] expected;
  logic [31:0] data;
  logic response;

  // Stop a run that hangs
  initial begin
    #(TIMEOUT_NS);
    $display("FAIL revision: no ID read within %0.0f ns", TIMEOUT_NS);
    $fatal(1);
  end

  // Accept exactly eight hex digits, with no prefix or separator
  function automatic bit is_hex_word(string text);
    byte character;
    if (text.len() != 8) return 0;
    for (int i = 0; i < 8; i++) begin
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))) return 0;
    end
    return 1;
  endfunction

  // Read one word over AHB-Lite, driving on falling edges and taking the data before the edge that ends the data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] word, output logic error);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("FAIL revision: hreadyout low for %0d cycles in the data phase", WAIT_LIMIT);
        $fatal(1);
      end
      @(negedge hclk);
    end
    word = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  initial begin
    // Take the expected ID as exactly eight hex digits
    if (!$value$plusargs("expect_id=%s", expected_text)) begin
      $display("FAIL revision: no +expect_id given");
      $fatal(1);
    end
    if (!is_hex_word(expected_text)) begin
      $display("FAIL revision: +expect_id=%s is not eight hex digits", expected_text);
      $fatal(1);
    end
    expected = expected_text.atohex();
    $display("Expecting ID 0x%08h", expected);

    // Assert both resets with the clocks running, in functional mode
    drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dfi_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);

    // Release them apart, away from either clock edge
    #0.3 dfi_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #0.7 hresetn = 1'b1;
    $display("Both resets released at %0.3f ns", $realtime);

    // Let the register block leave reset
    repeat (SETTLE_CYCLES) @(posedge hclk);
    if (hreadyout !== 1'b1) begin
      $display("FAIL revision: hreadyout is %b %0d cycles after the reset", hreadyout, SETTLE_CYCLES);
      $fatal(1);
    end

    // Read the ID register at address 0
    ahb_read(12'h000, data, response);
    $display("Read ID 0x%08h, hresp %b", data, response);

    if (response !== 1'b0) begin
      $display("FAIL revision: the ID read ended with hresp %b", response);
      $fatal(1);
    end
    if ($isunknown(data)) begin
      $display("FAIL revision: read data 0x%08h has X or Z bits", data);
      $fatal(1);
    end
    if (data !== expected) begin
      $display("FAIL revision: ID 0x%08h, expected 0x%08h", data, expected);
      $fatal(1);
    end
    $display("PASS revision: ID 0x%08h", data);
    $finish;
  end

endmodule
