// 64x28 single-port SRAM wrapper

module rre_sram_64x28 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output wire [27:0] rd_out
);

    // Clock the macro only in the cycles in which it is read or written
    // The macro samples ce_in at the edge that the gate passes, so an enable of ce_in itself drops only edges at
    // which the macro would do nothing, and its read data holds until its next read as before. The scan enable
    // holds the gate open in shift.
    wire macro_clk;

    rre_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce_in),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram7_64x28 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
