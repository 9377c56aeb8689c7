// Write-data window

module rre_wdata_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [319:0] sch_wrdata,
    input  wire         data_enable,
    input  wire         record_next,
    input  wire [6:0]   index_next,
    input  wire         rd_en,
    input  wire [6:0]   rd_index,
    input  wire         replay_sel,
    output wire [319:0] dfi_wrdata
);

    // Share the macro controls between the lanes
    reg       ram_ce;
    reg       ram_we;
    reg [6:0] ram_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= record_next || rd_en;
            ram_we <= record_next;
        end
    end

    always @(posedge clk)
        ram_addr <= record_next ? index_next : rd_index;

    // Pass each 64-bit lane through W1, W2 and W3
    genvar lane;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : gen_lane
            wire        w1_clk;
            wire        w2_clk;
            wire        w3_clk;
            wire [63:0] window_data;
            reg  [63:0] w1;
            reg  [63:0] w2;
            reg  [63:0] w3;

            rre_clock_gate u_w1_gate (
                .clk       (clk),
                .enable    (data_enable),
                .scan_en   (scan_en),
                .gated_clk (w1_clk)
            );

            rre_clock_gate u_w2_gate (
                .clk       (clk),
                .enable    (data_enable),
                .scan_en   (scan_en),
                .gated_clk (w2_clk)
            );

            rre_clock_gate u_w3_gate (
                .clk       (clk),
                .enable    (data_enable),
                .scan_en   (scan_en),
                .gated_clk (w3_clk)
            );

            always @(posedge w1_clk)
                w1 <= sch_wrdata[64*lane +: 64];

            always @(posedge w2_clk)
                w2 <= w1;

            // Drive the macro data pins from W2
            rre_sram_128x64 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce_in   (ram_ce),
                .we_in   (ram_we),
                .addr_in (ram_addr),
                .wd_in   (w2),
                .rd_out  (window_data)
            );

            always @(posedge w3_clk)
                w3 <= replay_sel ? window_data : w2;

            assign dfi_wrdata[64*lane +: 64] = w3;
        end
    endgenerate

endmodule
