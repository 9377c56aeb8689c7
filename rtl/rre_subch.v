// One subchannel of the retry and replay engine

module rre_subch #(
    parameter SB_DEPTH = 48
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [55:0]   sch_address,
    input  wire [7:0]    sch_cs_n,
    input  wire [7:0]    sch_rdtag,
    input  wire [319:0]  sch_wrdata,
    output wire          sch_ready,
    output wire [319:0]  sch_rddata,
    output wire [3:0]    sch_rddata_valid,
    output wire [31:0]   sch_rddata_tag,
    output wire [3:0]    sch_rddata_reissue,
    output wire          sch_rd_credit,

    output wire [55:0]   dfi_address,
    output wire [7:0]    dfi_cs_n,
    output wire [3:0]    dfi_parity,
    output wire [319:0]  dfi_wrdata,
    output wire [3:0]    dfi_wrdata_en,
    output wire [3:0]    dfi_rddata_en,
    input  wire [319:0]  dfi_rddata,
    input  wire [3:0]    dfi_rddata_valid,
    input  wire          dfi_alert_n,

    input  wire          cfg_valid,
    input  wire [6:0]    cfg_wrlat,
    input  wire [6:0]    cfg_rdlat,
    input  wire [6:0]    cfg_par_lat_min,
    input  wire [6:0]    cfg_par_lat_max,
    input  wire [6:0]    cfg_crc_lat_min,
    input  wire [6:0]    cfg_crc_lat_max,
    input  wire [7:0]    cfg_crc_pulse_max,
    input  wire [6:0]    cfg_span_limit,
    input  wire [3:0]    cfg_retry_limit,
    input  wire [7:0]    cfg_guard,
    input  wire [5:0]    cfg_trp,
    input  wire [9:0]    cfg_trfc,
    input  wire [13:0]   cfg_trefi,
    input  wire [3:0]    cfg_act_gap,
    input  wire [5:0]    cfg_reopen_wait,
    input  wire [7:0]    cfg_rd_timeout,

    output wire [127:0]  status,
    output reg           fatal
);

    // command path
    wire        run;
    wire        hold_cs;
    wire        hold_first;
    wire [1:0]  c3_source;
    wire [55:0] seq_ca;
    wire [7:0]  seq_cs_n;
    wire [63:0] window_row;
    wire        alert_q;
    wire        c2_valid;
    wire [63:0] c2_row;
    wire [7:0]  c2_tag;
    wire        c2_carry;
    wire        c2_change;
    wire        c2_wake;
    wire [3:0]  c2_start;
    wire [11:0] c2_kind;
    wire [7:0]  c2_rank;
    wire [19:0] c2_bank;
    wire [71:0] c2_row_addr;
    wire [3:0]  c2_auto_pre;
    wire        c2_read;
    wire        pin_read;
    wire [1:0]  sent_sleep;
    wire [1:0]  sent_down;
    wire [1:0]  sequencer_parked;
    wire        pin_act;
    wire        pin_ref;
    wire        refresh_settled;

    // index and windows
    wire [7:0]  index;
    wire [7:0]  index_next;
    wire [7:0]  pin_index;
    wire [7:0]  rows_recorded;
    wire        cmd_wr_en;
    wire        wdata_record_next;
    wire        data_enable;
    wire        cmd_rd_en;
    wire        wdata_rd_en;
    wire [6:0]  rd_index;
    wire        replay_sel;

    // alert locator
    wire        onset;
    wire [7:0]  onset_index;
    wire [7:0]  span_start;
    wire        span_orphan;
    wire        pulse_done;
    wire [7:0]  pulse_width;
    wire        class_parity;
    wire        fatal_state;
    wire        fatal_old;
    wire        fatal_long;
    wire        fatal_change;
    wire        armed;
    wire [7:0]  last_index;
    wire        last_final;

    // open-row table
    wire        table_hold;
    wire        walk_start;
    wire        walk_orphan;
    wire        walk_valid;
    wire        walk_done;
    wire        reopen_start;
    wire        reopen_next;
    wire        reopen_valid;
    wire        reopen_rank;
    wire [4:0]  reopen_bank;
    wire [17:0] reopen_row;
    wire        reopen_done;

    // scoreboard and write tracker
    wire [5:0]  push_distance;
    wire        mark_span;
    wire [7:0]  span;
    wire        replay_start;
    wire        recovering;
    wire        reads_in_flight;
    wire        overflow;
    wire        unexpected;

    // keep entries until no span can reach them
    reg [7:0] span_back;

    always @(posedge clk) begin
        span_back <= (cfg_par_lat_max > cfg_crc_lat_max ? {1'b0, cfg_par_lat_max} : {1'b0, cfg_crc_lat_max}) + 8'd4;
    end

    rre_cmd_path u_cmd_path (
        .clk          (clk),
        .rst_n        (rst_n),
        .sch_address  (sch_address),
        .sch_cs_n     (sch_cs_n),
        .sch_rdtag    (sch_rdtag),
        .dfi_alert_n  (dfi_alert_n),
        .sch_ready    (sch_ready),
        .dfi_address  (dfi_address),
        .dfi_cs_n     (dfi_cs_n),
        .dfi_parity   (dfi_parity),
        .dfi_wrdata_en(dfi_wrdata_en),
        .dfi_rddata_en(dfi_rddata_en),
        .run          (run),
        .refresh_settled (refresh_settled),
        .hold_cs      (hold_cs),
        .hold_first   (hold_first),
        .c3_source    (c3_source),
        .seq_ca       (seq_ca),
        .seq_cs_n     (seq_cs_n),
        .replay_row   (window_row),
        .cfg_wrlat    (cfg_wrlat),
        .cfg_rdlat    (cfg_rdlat),
        .cfg_trfc     (cfg_trfc),
        .alert_q      (alert_q),
        .c2_valid     (c2_valid),
        .c2_row       (c2_row),
        .c2_tag       (c2_tag),
        .c2_carry     (c2_carry),
        .c2_change    (c2_change),
        .c2_wake      (c2_wake),
        .c2_start     (c2_start),
        .c2_kind      (c2_kind),
        .c2_rank      (c2_rank),
        .c2_bank      (c2_bank),
        .c2_row_addr  (c2_row_addr),
        .c2_auto_pre  (c2_auto_pre),
        .c2_read      (c2_read),
        .c1_write     (),
        .pin_read     (pin_read),
        .pin_write    (),
        .pin_carry    (),
        .sent_sleep   (sent_sleep),
        .sent_down    (sent_down),
        .pin_act      (pin_act),
        .pin_ref      (pin_ref),
        .sequencer_parked (sequencer_parked)
    );

    rre_cmd_window u_cmd_window (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .wr_en    (cmd_wr_en),
        .wr_index (index[6:0]),
        .wr_row   (c2_row),
        .rd_en    (cmd_rd_en),
        .rd_index (rd_index),
        .rd_row   (window_row)
    );

    rre_wdata_window u_wdata_window (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .sch_wrdata  (sch_wrdata),
        .data_enable (data_enable),
        .record_next (wdata_record_next),
        .index_next  (index_next[6:0]),
        .rd_en       (wdata_rd_en),
        .rd_index    (rd_index),
        .replay_sel  (replay_sel),
        .dfi_wrdata  (dfi_wrdata)
    );

    rre_open_rows u_open_rows (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .upd_valid     (c2_valid),
        .upd_start     (c2_start),
        .upd_kind      (c2_kind),
        .upd_rank      (c2_rank),
        .upd_bank      (c2_bank),
        .upd_row       (c2_row_addr),
        .upd_auto_pre  (c2_auto_pre),
        .upd_index     (index),
        .hold          (table_hold),
        .walk_start    (walk_start),
        .walk_valid    (walk_valid),
        .walk_row      (window_row),
        .walk_done     (walk_done),
        .walk_orphan   (walk_orphan),
        .walk_sleep    (sent_sleep),
        .parked        (sequencer_parked),
        .reopen_start  (reopen_start),
        .reopen_next   (reopen_next),
        .reopen_valid  (reopen_valid),
        .reopen_rank   (reopen_rank),
        .reopen_bank   (reopen_bank),
        .reopen_row    (reopen_row),
        .reopen_done   (reopen_done),
        .ckpt_overflow ()
    );

    rre_alert_locator u_alert_locator (
        .clk               (clk),
        .rst_n             (rst_n),
        .alert_q           (alert_q),
        .pin_index         (pin_index),
        .c2_valid          (c2_valid),
        .c2_carry          (c2_carry),
        .c2_change         (c2_change),
        .c2_wake           (c2_wake),
        .c2_index          (index),
        .armed             (armed),
        .last_index        (last_index),
        .last_final        (last_final),
        .rows_recorded     (rows_recorded),
        .cfg_par_lat_max   (cfg_par_lat_max),
        .cfg_crc_lat_max   (cfg_crc_lat_max),
        .cfg_crc_pulse_max (cfg_crc_pulse_max),
        .cfg_span_limit    (cfg_span_limit),
        .onset             (onset),
        .onset_index       (onset_index),
        .span_start        (span_start),
        .span_orphan       (span_orphan),
        .pulse_done        (pulse_done),
        .pulse_width       (pulse_width),
        .class_parity      (class_parity),
        .fatal_old         (fatal_old),
        .fatal_long        (fatal_long),
        .fatal_change      (fatal_change)
    );

    rre_write_tracker u_write_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .c2_valid    (c2_valid),
        .index_next  (index_next[5:0]),
        .c2_start    (c2_start),
        .c2_kind     (c2_kind),
        .c2_rank     (c2_rank),
        .c2_bank     (c2_bank),
        .c2_row_addr (c2_row_addr),
        .distance    (push_distance)
    );

    rre_scoreboard #(
        .SB_DEPTH (SB_DEPTH)
    ) u_scoreboard (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .dfi_rddata         (dfi_rddata),
        .dfi_rddata_valid   (dfi_rddata_valid),
        .push               (c2_read && c2_valid),
        .push_tag           (c2_tag),
        .push_index         (index),
        .issue              (pin_read),
        .index_now          (index),
        .span_back          (span_back),
        .push_distance      (push_distance),
        .onset              (onset),
        .pin_index          (pin_index),
        .cfg_par_lat_max    (cfg_par_lat_max),
        .cfg_crc_lat_max    (cfg_crc_lat_max),
        .mark_span          (mark_span),
        .span_start         (span),
        .replay_start       (replay_start),
        .recovering         (recovering),
        .fatal              (fatal_state),
        .sch_rddata         (sch_rddata),
        .sch_rddata_valid   (sch_rddata_valid),
        .sch_rddata_tag     (sch_rddata_tag),
        .sch_rddata_reissue (sch_rddata_reissue),
        .sch_rd_credit      (sch_rd_credit),
        .reads_in_flight    (reads_in_flight),
        .overflow           (overflow),
        .unexpected         (unexpected)
    );

    rre_recovery u_recovery (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_valid         (cfg_valid),
        .cfg_wrlat         (cfg_wrlat),
        .cfg_retry_limit   (cfg_retry_limit),
        .cfg_guard         (cfg_guard),
        .cfg_trp           (cfg_trp),
        .cfg_trfc          (cfg_trfc),
        .cfg_trefi         (cfg_trefi),
        .cfg_act_gap       (cfg_act_gap),
        .cfg_reopen_wait   (cfg_reopen_wait),
        .cfg_rd_timeout    (cfg_rd_timeout),
        .alert_q           (alert_q),
        .sch_ready         (sch_ready),
        .c2_valid          (c2_valid),
        .c2_carry          (c2_carry),
        .pin_act           (pin_act),
        .pin_ref           (pin_ref),
        .refresh_settled   (refresh_settled),
        .run               (run),
        .hold_cs           (hold_cs),
        .hold_first        (hold_first),
        .c3_source         (c3_source),
        .seq_ca            (seq_ca),
        .seq_cs_n          (seq_cs_n),
        .index             (index),
        .index_next        (index_next),
        .pin_index         (pin_index),
        .rows_recorded     (rows_recorded),
        .cmd_wr_en         (cmd_wr_en),
        .wdata_record_next (wdata_record_next),
        .data_enable       (data_enable),
        .cmd_rd_en         (cmd_rd_en),
        .wdata_rd_en       (wdata_rd_en),
        .rd_index          (rd_index),
        .replay_sel        (replay_sel),
        .onset             (onset),
        .onset_index       (onset_index),
        .span_start        (span_start),
        .span_orphan       (span_orphan),
        .pulse_done        (pulse_done),
        .pulse_width       (pulse_width),
        .class_parity      (class_parity),
        .fatal_old         (fatal_old),
        .fatal_long        (fatal_long),
        .fatal_change      (fatal_change),
        .armed             (armed),
        .last_index        (last_index),
        .last_final        (last_final),
        .table_hold        (table_hold),
        .walk_start        (walk_start),
        .walk_orphan       (walk_orphan),
        .walk_valid        (walk_valid),
        .walk_done         (walk_done),
        .reopen_start      (reopen_start),
        .reopen_next       (reopen_next),
        .reopen_valid      (reopen_valid),
        .reopen_rank       (reopen_rank),
        .reopen_bank       (reopen_bank),
        .reopen_row        (reopen_row),
        .reopen_done       (reopen_done),
        .mark_span         (mark_span),
        .span              (span),
        .replay_start      (replay_start),
        .recovering        (recovering),
        .fatal             (fatal_state),
        .reads_in_flight   (reads_in_flight),
        .overflow          (overflow),
        .unexpected        (unexpected),
        .status            (status)
    );

    // Register the fatal level for its synchronizer in the hclk domain
    always @(posedge clk) begin
        if (!rst_n)
            fatal <= 1'b0;
        else
            fatal <= fatal_state;
    end

endmodule
