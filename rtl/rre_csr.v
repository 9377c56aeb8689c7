// AHB-Lite register block

module rre_csr (
    input  wire         hclk,
    input  wire         hrst_n,
    input  wire         scan_en,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output reg  [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         err_irq,

    output wire [116:0] cfg_hold,
    output wire         xfer_start,
    input  wire         xfer_idle_a,
    input  wire         xfer_idle_b,
    input  wire         xfer_busy_a,
    input  wire         xfer_busy_b,

    input  wire [127:0] status_a,
    input  wire [127:0] status_b,
    input  wire         fatal_a,
    input  wire         fatal_b,
    input  wire         configured_a,
    input  wire         configured_b,
    input  wire         dfi_running_a,
    input  wire         dfi_running_b
);

    `include "rre_config_reset.vh"

    localparam [31:0] BLOCK_ID = 32'h52524510;
    localparam [7:0]  REVISION = 8'h10;

    // Take the revision byte from tie cells, so that a metal-only change can
    // set any of its bits after masks. The low byte of BLOCK_ID is not read.
    wire [7:0] revision;

    rre_metal_const #(.VALUE (REVISION[0])) u_revision_0 (
        .value (revision[0])
    );

    rre_metal_const #(.VALUE (REVISION[1])) u_revision_1 (
        .value (revision[1])
    );

    rre_metal_const #(.VALUE (REVISION[2])) u_revision_2 (
        .value (revision[2])
    );

    rre_metal_const #(.VALUE (REVISION[3])) u_revision_3 (
        .value (revision[3])
    );

    rre_metal_const #(.VALUE (REVISION[4])) u_revision_4 (
        .value (revision[4])
    );

    rre_metal_const #(.VALUE (REVISION[5])) u_revision_5 (
        .value (revision[5])
    );

    rre_metal_const #(.VALUE (REVISION[6])) u_revision_6 (
        .value (revision[6])
    );

    rre_metal_const #(.VALUE (REVISION[7])) u_revision_7 (
        .value (revision[7])
    );

    // Name the word addresses
    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_CTRL          = 10'h001;
    localparam [9:0] ADDR_STATUS        = 10'h002;
    localparam [9:0] ADDR_WRLAT         = 10'h004;
    localparam [9:0] ADDR_RDLAT         = 10'h005;
    localparam [9:0] ADDR_PAR_LAT       = 10'h006;
    localparam [9:0] ADDR_CRC_LAT       = 10'h007;
    localparam [9:0] ADDR_CRC_PULSE_MAX = 10'h008;
    localparam [9:0] ADDR_SPAN_LIMIT    = 10'h009;
    localparam [9:0] ADDR_RETRY_LIMIT   = 10'h00a;
    localparam [9:0] ADDR_GUARD         = 10'h00b;
    localparam [9:0] ADDR_TRP           = 10'h00c;
    localparam [9:0] ADDR_TRFC          = 10'h00d;
    localparam [9:0] ADDR_TREFI         = 10'h00e;
    localparam [9:0] ADDR_ACT_GAP       = 10'h00f;
    localparam [9:0] ADDR_REOPEN_WAIT   = 10'h010;
    localparam [9:0] ADDR_RD_TIMEOUT    = 10'h011;

    wire dfi_in_reset = !dfi_running_a || !dfi_running_b;

    // Sample the address phase
    wire       transfer = hsel && htrans[1] && hready;

    reg        data_write;
    reg        error_first;
    reg        error_second;
    reg [9:0]  data_addr;
    reg        data_hwrite;
    reg        data_bad_size;

    always @(posedge hclk) begin
        if (transfer) begin
            data_addr <= haddr[11:2];
            data_hwrite <= hwrite;
            data_bad_size <= hsize != 3'b010;
        end
    end

    // Hold a transfer that comes before the block is ready. On the first two
    // edges after hresetn rises the synchronized reset is still low, so an
    // address phase there looks like one during hresetn. Keep it in two flops
    // without reset and drop it if the reset is still low after both. Serve
    // it two edges after the reset, when the synchronized levels from the
    // dfi_clk domain are current again.
    reg        caught_first;
    reg        caught_second;
    reg        waiting;
    reg  [1:0] awake;

    wire       ready = hrst_n && awake[1];
    wire       holding = caught_first || caught_second || waiting;
    wire       take = ready && (holding || transfer);
    wire       take_write = holding ? data_hwrite : hwrite;
    wire [3:0] take_space = holding ? data_addr[9:6] : haddr[11:8];
    wire       status_space = take_space == 4'h1 || take_space == 4'h2;
    wire       refused = (holding ? data_bad_size : hsize != 3'b010) || (status_space && dfi_in_reset);

    always @(posedge hclk) begin
        caught_first <= !hrst_n && transfer;
        caught_second <= !hrst_n && caught_first;
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            awake <= 2'b00;
            waiting <= 1'b0;
            data_write <= 1'b0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end else begin
            awake <= {awake[0], 1'b1};
            waiting <= !ready && (holding || transfer);
            data_write <= take && take_write && !refused;
            error_first <= take && refused;
            error_second <= error_first;
        end
    end

    // Answer an error in two cycles, the first one with hreadyout low.
    assign hreadyout = !holding && !error_first;
    assign hresp = error_first || error_second;

    // Give each configuration register its own gated clock
    reg [6:0]  wrlat;
    reg [6:0]  rdlat;
    reg [6:0]  par_lat_min;
    reg [6:0]  par_lat_max;
    reg [6:0]  crc_lat_min;
    reg [6:0]  crc_lat_max;
    reg [7:0]  crc_pulse_max;
    reg [6:0]  span_limit;
    reg [3:0]  retry_limit;
    reg [7:0]  guard;
    reg [5:0]  trp;
    reg [9:0]  trfc;
    reg [13:0] trefi;
    reg [3:0]  act_gap;
    reg [5:0]  reopen_wait;
    reg [7:0]  rd_timeout;

    wire [13:0] config_load;
    wire [13:0] config_clk;

    assign config_load[0] = data_write && data_addr == ADDR_WRLAT;
    assign config_load[1] = data_write && data_addr == ADDR_RDLAT;
    assign config_load[2] = data_write && data_addr == ADDR_PAR_LAT;
    assign config_load[3] = data_write && data_addr == ADDR_CRC_LAT;
    assign config_load[4] = data_write && data_addr == ADDR_CRC_PULSE_MAX;
    assign config_load[5] = data_write && data_addr == ADDR_SPAN_LIMIT;
    assign config_load[6] = data_write && data_addr == ADDR_RETRY_LIMIT;
    assign config_load[7] = data_write && data_addr == ADDR_GUARD;
    assign config_load[8] = data_write && data_addr == ADDR_TRP;
    assign config_load[9] = data_write && data_addr == ADDR_TRFC;
    assign config_load[10] = data_write && data_addr == ADDR_TREFI;
    assign config_load[11] = data_write && data_addr == ADDR_ACT_GAP;
    assign config_load[12] = data_write && data_addr == ADDR_REOPEN_WAIT;
    assign config_load[13] = data_write && data_addr == ADDR_RD_TIMEOUT;

    // Open the gates during reset too, since the registers reset synchronously.
    genvar gate;

    generate
        for (gate = 0; gate < 14; gate = gate + 1) begin : gen_config_gate
            rre_clock_gate u_gate (
                .clk       (hclk),
                .enable    (config_load[gate] || !hrst_n),
                .scan_en   (scan_en),
                .gated_clk (config_clk[gate])
            );
        end
    endgenerate

    always @(posedge config_clk[0]) begin
        if (!hrst_n)
            wrlat <= RESET_WRLAT;
        else
            wrlat <= hwdata[6:0];
    end

    always @(posedge config_clk[1]) begin
        if (!hrst_n)
            rdlat <= RESET_RDLAT;
        else
            rdlat <= hwdata[6:0];
    end

    always @(posedge config_clk[2]) begin
        if (!hrst_n) begin
            par_lat_min <= RESET_PAR_LAT_MIN;
            par_lat_max <= RESET_PAR_LAT_MAX;
        end else begin
            par_lat_min <= hwdata[6:0];
            par_lat_max <= hwdata[14:8];
        end
    end

    always @(posedge config_clk[3]) begin
        if (!hrst_n) begin
            crc_lat_min <= RESET_CRC_LAT_MIN;
            crc_lat_max <= RESET_CRC_LAT_MAX;
        end else begin
            crc_lat_min <= hwdata[6:0];
            crc_lat_max <= hwdata[14:8];
        end
    end

    always @(posedge config_clk[4]) begin
        if (!hrst_n)
            crc_pulse_max <= RESET_CRC_PULSE_MAX;
        else
            crc_pulse_max <= hwdata[7:0];
    end

    always @(posedge config_clk[5]) begin
        if (!hrst_n)
            span_limit <= RESET_SPAN_LIMIT;
        else
            span_limit <= hwdata[6:0];
    end

    always @(posedge config_clk[6]) begin
        if (!hrst_n)
            retry_limit <= RESET_RETRY_LIMIT;
        else
            retry_limit <= hwdata[3:0];
    end

    always @(posedge config_clk[7]) begin
        if (!hrst_n)
            guard <= RESET_GUARD;
        else
            guard <= hwdata[7:0];
    end

    always @(posedge config_clk[8]) begin
        if (!hrst_n)
            trp <= RESET_TRP;
        else
            trp <= hwdata[5:0];
    end

    always @(posedge config_clk[9]) begin
        if (!hrst_n)
            trfc <= RESET_TRFC;
        else
            trfc <= hwdata[9:0];
    end

    always @(posedge config_clk[10]) begin
        if (!hrst_n)
            trefi <= RESET_TREFI;
        else
            trefi <= hwdata[13:0];
    end

    always @(posedge config_clk[11]) begin
        if (!hrst_n)
            act_gap <= RESET_ACT_GAP;
        else
            act_gap <= hwdata[3:0];
    end

    always @(posedge config_clk[12]) begin
        if (!hrst_n)
            reopen_wait <= RESET_REOPEN_WAIT;
        else
            reopen_wait <= hwdata[5:0];
    end

    always @(posedge config_clk[13]) begin
        if (!hrst_n)
            rd_timeout <= RESET_RD_TIMEOUT;
        else
            rd_timeout <= hwdata[7:0];
    end

    // Pack the snapshot for the transfer
    wire [116:0] config_now = {rd_timeout, reopen_wait, act_gap, trefi, trfc, trp, guard,
                               retry_limit, span_limit, crc_pulse_max, crc_lat_max, crc_lat_min,
                               par_lat_max, par_lat_min, rdlat, wrlat};

    wire        hold_clk;
    reg [116:0] held;

    // Load only at the start of a transfer, never in reset, so that a
    // transfer cut by hresetn still carries whole values.
    rre_clock_gate u_hold_gate (
        .clk       (hclk),
        .enable    (xfer_start),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk)
        held <= config_now;

    assign cfg_hold = held;

    // Start a transfer on APPLY, or by itself when the dfi_clk domain is out
    // of reset without a configuration.
    reg  apply_pending;
    wire xfer_busy = apply_pending || xfer_busy_a || xfer_busy_b;
    wire xfer_idle = xfer_idle_a && xfer_idle_b;
    wire apply_write = data_write && data_addr == ADDR_CTRL && hwdata[0];
    wire unconfigured = !dfi_in_reset && (!configured_a || !configured_b);

    assign xfer_start = apply_pending && xfer_idle;

    always @(posedge hclk) begin
        if (!hrst_n)
            apply_pending <= 1'b0;
        else if (xfer_start)
            apply_pending <= 1'b0;
        else if (!xfer_busy && (apply_write || (unconfigured && xfer_idle)))
            apply_pending <= 1'b1;
    end

    // Raise the interrupt
    assign err_irq = fatal_a || fatal_b;

    // Select the read data
    always @(*) begin
        hrdata = 32'b0;
        case (data_addr)
            ADDR_ID:            hrdata = {BLOCK_ID[31:8], revision};
            ADDR_CTRL:          hrdata[0] = xfer_busy;
            ADDR_STATUS:        hrdata[5:0] = {configured_b, configured_a, fatal_b, fatal_a, dfi_in_reset, xfer_busy};
            ADDR_WRLAT:         hrdata[6:0] = wrlat;
            ADDR_RDLAT:         hrdata[6:0] = rdlat;
            ADDR_PAR_LAT:       hrdata[14:0] = {par_lat_max, 1'b0, par_lat_min};
            ADDR_CRC_LAT:       hrdata[14:0] = {crc_lat_max, 1'b0, crc_lat_min};
            ADDR_CRC_PULSE_MAX: hrdata[7:0] = crc_pulse_max;
            ADDR_SPAN_LIMIT:    hrdata[6:0] = span_limit;
            ADDR_RETRY_LIMIT:   hrdata[3:0] = retry_limit;
            ADDR_GUARD:         hrdata[7:0] = guard;
            ADDR_TRP:           hrdata[5:0] = trp;
            ADDR_TRFC:          hrdata[9:0] = trfc;
            ADDR_TREFI:         hrdata[13:0] = trefi;
            ADDR_ACT_GAP:       hrdata[3:0] = act_gap;
            ADDR_REOPEN_WAIT:   hrdata[5:0] = reopen_wait;
            ADDR_RD_TIMEOUT:    hrdata[7:0] = rd_timeout;
            10'h040:            hrdata = status_a[31:0];
            10'h041:            hrdata = status_a[63:32];
            10'h042:            hrdata = status_a[95:64];
            10'h043:            hrdata = status_a[127:96];
            10'h080:            hrdata = status_b[31:0];
            10'h081:            hrdata = status_b[63:32];
            10'h082:            hrdata = status_b[95:64];
            10'h083:            hrdata = status_b[127:96];
            default:            hrdata = 32'b0;
        endcase
    end

endmodule
