// Command window

module rre_cmd_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [6:0]  wr_index,
    input  wire [63:0] wr_row,
    input  wire        rd_en,
    input  wire [6:0]  rd_index,
    output wire [63:0] rd_row
);

    // Register the macro inputs
    reg        ram_ce;
    reg        ram_we;
    reg [6:0]  ram_addr;
    reg [63:0] ram_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= wr_en || rd_en;
            ram_we <= wr_en;
        end
    end

    always @(posedge clk) begin
        ram_addr <= wr_en ? wr_index : rd_index;
        ram_wdata <= wr_row;
    end

    rre_sram_128x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (rd_row)
    );

endmodule
