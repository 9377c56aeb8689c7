// Subchannel clock-domain crossings

module rre_cdc (
    input  wire         hclk,
    input  wire         hrst_n,
    input  wire [116:0] cfg_hold,
    input  wire         xfer_start,
    output wire         xfer_idle,
    output wire         xfer_busy,
    output reg  [127:0] status_copy,
    output wire         fatal_sync,
    output wire         configured_sync,
    output wire         dfi_running,
    input  wire         dfi_reset_held_n,

    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output reg          cfg_valid,
    output wire [6:0]   cfg_wrlat,
    output wire [6:0]   cfg_rdlat,
    output wire [6:0]   cfg_par_lat_min,
    output wire [6:0]   cfg_par_lat_max,
    output wire [6:0]   cfg_crc_lat_min,
    output wire [6:0]   cfg_crc_lat_max,
    output wire [7:0]   cfg_crc_pulse_max,
    output wire [6:0]   cfg_span_limit,
    output wire [3:0]   cfg_retry_limit,
    output wire [7:0]   cfg_guard,
    output wire [5:0]   cfg_trp,
    output wire [9:0]   cfg_trfc,
    output wire [13:0]  cfg_trefi,
    output wire [3:0]   cfg_act_gap,
    output wire [5:0]   cfg_reopen_wait,
    output wire [7:0]   cfg_rd_timeout,
    input  wire [127:0] status,
    input  wire         fatal
);

    `include "rre_config_reset.vh"

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RELEASE = 2'd2;
    localparam [1:0] SETTLE  = 2'd3;

    // After its own reset a sender waits until a request that was cut short
    // can no longer raise an acknowledge on the far side. That takes about
    // 13 ns (three far-side cycles and three near-side ones).
    localparam [3:0] CONFIG_SETTLE_RESET = 4'd6;
    localparam [3:0] STATUS_SETTLE_RESET = 4'd15;

    // After a configuration transfer the sender waits two more cycles, so
    // that configured_sync has risen before the next automatic start.
    localparam [3:0] CONFIG_SETTLE_DONE = 4'd2;

    // Request the configuration transfer on hclk
    reg  [1:0] config_state;
    reg  [3:0] config_settle;
    reg        config_req;
    reg        config_ack;
    wire       config_ack_seen;
    wire       config_req_seen;

    rre_sync u_config_ack_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (config_ack),
        .q     (config_ack_seen)
    );

    always @(posedge hclk) begin
        if (!hrst_n) begin
            config_state <= SETTLE;
            config_settle <= CONFIG_SETTLE_RESET;
            config_req <= 1'b0;
        end else begin
            case (config_state)
                IDLE: begin
                    if (xfer_start)
                        config_state <= REQUEST;
                end
                REQUEST: begin
                    if (config_ack_seen) begin
                        config_req <= 1'b0;
                        config_state <= RELEASE;
                    end else begin
                        config_req <= 1'b1;
                    end
                end
                RELEASE: begin
                    if (!config_ack_seen) begin
                        config_settle <= CONFIG_SETTLE_DONE;
                        config_state <= SETTLE;
                    end
                end
                default: begin
                    if (config_settle == 4'd0)
                        config_state <= IDLE;
                    else
                        config_settle <= config_settle - 4'd1;
                end
            endcase
        end
    end

    assign xfer_idle = config_state == IDLE && !config_ack_seen;
    assign xfer_busy = config_state == REQUEST || config_state == RELEASE;

    // Acknowledge the configuration on dfi_clk
    rre_sync u_config_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_req),
        .q     (config_req_seen)
    );

    // Load when the request falls after the acknowledge, so that only a
    // complete handshake changes the configuration.
    wire       config_load = config_ack && !config_req_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
            cfg_valid <= 1'b0;
        end else if (config_load) begin
            config_ack <= 1'b0;
            cfg_valid <= 1'b1;
        end else if (config_req_seen) begin
            config_ack <= 1'b1;
        end
    end

    // Clock the copy only when it changes: in reset, when it takes its reset constant, and at a load
    // A gate opened by the load alone would keep the copy's word over dfi_rst_n.
    wire         config_clk;
    reg  [116:0] config_q;

    rre_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (!rst_n || config_load),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            config_q <= CONFIG_RESET;
        end else begin
            config_q <= cfg_hold;
        end
    end

    assign cfg_wrlat = config_q[6:0];
    assign cfg_rdlat = config_q[13:7];
    assign cfg_par_lat_min = config_q[20:14];
    assign cfg_par_lat_max = config_q[27:21];
    assign cfg_crc_lat_min = config_q[34:28];
    assign cfg_crc_lat_max = config_q[41:35];
    assign cfg_crc_pulse_max = config_q[49:42];
    assign cfg_span_limit = config_q[56:50];
    assign cfg_retry_limit = config_q[60:57];
    assign cfg_guard = config_q[68:61];
    assign cfg_trp = config_q[74:69];
    assign cfg_trfc = config_q[84:75];
    assign cfg_trefi = config_q[98:85];
    assign cfg_act_gap = config_q[102:99];
    assign cfg_reopen_wait = config_q[108:103];
    assign cfg_rd_timeout = config_q[116:109];

    // Request status transfers on dfi_clk without pause
    reg  [1:0]   status_state;
    reg  [3:0]   status_settle;
    reg          status_req;
    reg          status_ack;
    reg  [127:0] status_held;
    wire         status_ack_seen;
    wire         status_req_seen;
    wire         status_take = status_state == IDLE && !status_ack_seen;

    rre_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            status_state <= SETTLE;
            status_settle <= STATUS_SETTLE_RESET;
            status_req <= 1'b0;
        end else begin
            case (status_state)
                IDLE: begin
                    if (status_take)
                        status_state <= REQUEST;
                end
                REQUEST: begin
                    if (status_ack_seen) begin
                        status_req <= 1'b0;
                        status_state <= RELEASE;
                    end else begin
                        status_req <= 1'b1;
                    end
                end
                RELEASE: begin
                    if (!status_ack_seen)
                        status_state <= IDLE;
                end
                default: begin
                    if (status_settle == 4'd0)
                        status_state <= IDLE;
                    else
                        status_settle <= status_settle - 4'd1;
                end
            endcase
        end
    end

    // Take the status again in every cycle until the request is acknowledged,
    // so that a request that waits out hresetn still carries a current word.
    wire status_refresh = !status_state[1] && !status_ack_seen;
    wire status_held_clk;

    // Clock the held words only in the cycles that take them
    rre_clock_gate u_status_held_gate (
        .clk       (clk),
        .enable    (status_refresh),
        .scan_en   (scan_en),
        .gated_clk (status_held_clk)
    );

    always @(posedge status_held_clk)
        status_held <= status;

    // Acknowledge and copy the status on hclk
    rre_sync u_status_req_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (status_req),
        .q     (status_req_seen)
    );

    wire status_load = status_ack && !status_req_seen;

    // Clear the copy while the dfi_clk domain is in reset, so that no count
    // from before that reset is served once accesses are accepted again.
    always @(posedge hclk) begin
        if (!hrst_n || !dfi_running) begin
            status_ack <= 1'b0;
        end else if (status_load) begin
            status_ack <= 1'b0;
        end else if (status_req_seen) begin
            status_ack <= 1'b1;
        end
    end

    // Clock the copy only when it changes: while it is cleared by either reset, and at a load
    // A gate opened by the load alone would keep the copy's words over hresetn and over dfi_rst_n.
    wire status_copy_clk;

    rre_clock_gate u_status_copy_gate (
        .clk       (hclk),
        .enable    (!hrst_n || !dfi_running || status_load),
        .scan_en   (scan_en),
        .gated_clk (status_copy_clk)
    );

    always @(posedge status_copy_clk) begin
        if (!hrst_n || !dfi_running) begin
            status_copy <= 128'b0;
        end else begin
            status_copy <= status_held;
        end
    end

    // Bring the levels into hclk
    rre_sync u_fatal_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (fatal),
        .q     (fatal_sync)
    );

    rre_sync u_configured_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (cfg_valid),
        .q     (configured_sync)
    );

    rre_sync u_running_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (dfi_reset_held_n),
        .q     (dfi_running)
    );

endmodule
