// DDR5 command retry and replay engine

module rre (
    input  wire         dfi_clk,
    input  wire         dfi_rst_n,

    input  wire [55:0]  sch_a_address,
    input  wire [7:0]   sch_a_cs_n,
    input  wire [7:0]   sch_a_rdtag,
    input  wire [319:0] sch_a_wrdata,

    output wire         sch_a_ready,
    output wire [319:0] sch_a_rddata,
    output wire [3:0]   sch_a_rddata_valid,
    output wire [31:0]  sch_a_rddata_tag,
    output wire [3:0]   sch_a_rddata_reissue,
    output wire         sch_a_rd_credit,

    output wire [55:0]  dfi_a_address,
    output wire [7:0]   dfi_a_cs_n,
    output wire [3:0]   dfi_a_parity,
    output wire [319:0] dfi_a_wrdata,
    output wire [3:0]   dfi_a_wrdata_en,
    output wire [3:0]   dfi_a_rddata_en,

    input  wire [319:0] dfi_a_rddata,
    input  wire [3:0]   dfi_a_rddata_valid,
    input  wire         dfi_a_alert_n,

    input  wire [55:0]  sch_b_address,
    input  wire [7:0]   sch_b_cs_n,
    input  wire [7:0]   sch_b_rdtag,
    input  wire [319:0] sch_b_wrdata,

    output wire         sch_b_ready,
    output wire [319:0] sch_b_rddata,
    output wire [3:0]   sch_b_rddata_valid,
    output wire [31:0]  sch_b_rddata_tag,
    output wire [3:0]   sch_b_rddata_reissue,
    output wire         sch_b_rd_credit,

    output wire [55:0]  dfi_b_address,
    output wire [7:0]   dfi_b_cs_n,
    output wire [3:0]   dfi_b_parity,
    output wire [319:0] dfi_b_wrdata,
    output wire [3:0]   dfi_b_wrdata_en,
    output wire [3:0]   dfi_b_rddata_en,

    input  wire [319:0] dfi_b_rddata,
    input  wire [3:0]   dfi_b_rddata_valid,
    input  wire         dfi_b_alert_n,

    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire         hmastlock,
    input  wire         hready,
    input  wire [31:0]  hwdata,

    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         err_irq,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Select the clock roots
    wire dfi_root;
    wire hclk_root;

    rre_clock_mux u_dfi_clock_mux (
        .clk_in    (dfi_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (dfi_root)
    );

    rre_clock_mux u_hclk_clock_mux (
        .clk_in    (hclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (hclk_root)
    );

    // Synchronize the resets
    wire dfi_rst_sync_n;
    wire hrst_sync_n;

    rre_reset_sync u_dfi_reset_sync (
        .clk       (dfi_root),
        .rst_in_n  (dfi_rst_n),
        .test_mode (test_mode),
        .rst_out_n (dfi_rst_sync_n)
    );

    rre_reset_sync u_hreset_sync (
        .clk       (hclk_root),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (hrst_sync_n)
    );

    // Hold each dfi_clk reset for hclk
    // The synchronized dfi_clk reset sets this synchronizer asynchronously, so
    // that hclk sees a reset of the dfi_clk domain however short it is and
    // whatever the ratio of the clocks.
    wire dfi_reset_held_n;

    rre_reset_sync u_dfi_reset_hclk (
        .clk       (hclk_root),
        .rst_in_n  (dfi_rst_sync_n),
        .test_mode (test_mode),
        .rst_out_n (dfi_reset_held_n)
    );

    // Declare the transfer nets
    wire [116:0] cfg_hold;
    wire         xfer_start;

    // Declare subchannel A configuration and status
    wire         xfer_idle_a;
    wire         xfer_busy_a;
    wire [127:0] status_copy_a;
    wire         fatal_sync_a;
    wire         configured_sync_a;
    wire         dfi_running_a;
    wire         cfg_valid_a;
    wire [6:0]   cfg_wrlat_a;
    wire [6:0]   cfg_rdlat_a;
    wire [6:0]   cfg_par_lat_min_a;
    wire [6:0]   cfg_par_lat_max_a;
    wire [6:0]   cfg_crc_lat_min_a;
    wire [6:0]   cfg_crc_lat_max_a;
    wire [7:0]   cfg_crc_pulse_max_a;
    wire [6:0]   cfg_span_limit_a;
    wire [3:0]   cfg_retry_limit_a;
    wire [7:0]   cfg_guard_a;
    wire [5:0]   cfg_trp_a;
    wire [9:0]   cfg_trfc_a;
    wire [13:0]  cfg_trefi_a;
    wire [3:0]   cfg_act_gap_a;
    wire [5:0]   cfg_reopen_wait_a;
    wire [7:0]   cfg_rd_timeout_a;
    wire [127:0] status_a;
    wire         fatal_a;

    // Declare subchannel B configuration and status
    wire         xfer_idle_b;
    wire         xfer_busy_b;
    wire [127:0] status_copy_b;
    wire         fatal_sync_b;
    wire         configured_sync_b;
    wire         dfi_running_b;
    wire         cfg_valid_b;
    wire [6:0]   cfg_wrlat_b;
    wire [6:0]   cfg_rdlat_b;
    wire [6:0]   cfg_par_lat_min_b;
    wire [6:0]   cfg_par_lat_max_b;
    wire [6:0]   cfg_crc_lat_min_b;
    wire [6:0]   cfg_crc_lat_max_b;
    wire [7:0]   cfg_crc_pulse_max_b;
    wire [6:0]   cfg_span_limit_b;
    wire [3:0]   cfg_retry_limit_b;
    wire [7:0]   cfg_guard_b;
    wire [5:0]   cfg_trp_b;
    wire [9:0]   cfg_trfc_b;
    wire [13:0]  cfg_trefi_b;
    wire [3:0]   cfg_act_gap_b;
    wire [5:0]   cfg_reopen_wait_b;
    wire [7:0]   cfg_rd_timeout_b;
    wire [127:0] status_b;
    wire         fatal_b;

    // Place the register block
    rre_csr u_csr (
        .hclk          (hclk_root),
        .hrst_n        (hrst_sync_n),
        .scan_en       (scan_en),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hready        (hready),
        .hwdata        (hwdata),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .err_irq       (err_irq),
        .cfg_hold      (cfg_hold),
        .xfer_start    (xfer_start),
        .xfer_idle_a   (xfer_idle_a),
        .xfer_idle_b   (xfer_idle_b),
        .xfer_busy_a   (xfer_busy_a),
        .xfer_busy_b   (xfer_busy_b),
        .status_a      (status_copy_a),
        .status_b      (status_copy_b),
        .fatal_a       (fatal_sync_a),
        .fatal_b       (fatal_sync_b),
        .configured_a  (configured_sync_a),
        .configured_b  (configured_sync_b),
        .dfi_running_a (dfi_running_a),
        .dfi_running_b (dfi_running_b)
    );

    // Cross between hclk and dfi_clk
    rre_cdc u_cdc_a (
        .hclk              (hclk_root),
        .hrst_n            (hrst_sync_n),
        .cfg_hold          (cfg_hold),
        .xfer_start        (xfer_start),
        .xfer_idle         (xfer_idle_a),
        .xfer_busy         (xfer_busy_a),
        .status_copy       (status_copy_a),
        .fatal_sync        (fatal_sync_a),
        .configured_sync   (configured_sync_a),
        .dfi_running       (dfi_running_a),
        .dfi_reset_held_n  (dfi_reset_held_n),
        .clk               (dfi_root),
        .rst_n             (dfi_rst_sync_n),
        .scan_en           (scan_en),
        .cfg_valid         (cfg_valid_a),
        .cfg_wrlat         (cfg_wrlat_a),
        .cfg_rdlat         (cfg_rdlat_a),
        .cfg_par_lat_min   (cfg_par_lat_min_a),
        .cfg_par_lat_max   (cfg_par_lat_max_a),
        .cfg_crc_lat_min   (cfg_crc_lat_min_a),
        .cfg_crc_lat_max   (cfg_crc_lat_max_a),
        .cfg_crc_pulse_max (cfg_crc_pulse_max_a),
        .cfg_span_limit    (cfg_span_limit_a),
        .cfg_retry_limit   (cfg_retry_limit_a),
        .cfg_guard         (cfg_guard_a),
        .cfg_trp           (cfg_trp_a),
        .cfg_trfc          (cfg_trfc_a),
        .cfg_trefi         (cfg_trefi_a),
        .cfg_act_gap       (cfg_act_gap_a),
        .cfg_reopen_wait   (cfg_reopen_wait_a),
        .cfg_rd_timeout    (cfg_rd_timeout_a),
        .status            (status_a),
        .fatal             (fatal_a)
    );

    rre_cdc u_cdc_b (
        .hclk              (hclk_root),
        .hrst_n            (hrst_sync_n),
        .cfg_hold          (cfg_hold),
        .xfer_start        (xfer_start),
        .xfer_idle         (xfer_idle_b),
        .xfer_busy         (xfer_busy_b),
        .status_copy       (status_copy_b),
        .fatal_sync        (fatal_sync_b),
        .configured_sync   (configured_sync_b),
        .dfi_running       (dfi_running_b),
        .dfi_reset_held_n  (dfi_reset_held_n),
        .clk               (dfi_root),
        .rst_n             (dfi_rst_sync_n),
        .scan_en           (scan_en),
        .cfg_valid         (cfg_valid_b),
        .cfg_wrlat         (cfg_wrlat_b),
        .cfg_rdlat         (cfg_rdlat_b),
        .cfg_par_lat_min   (cfg_par_lat_min_b),
        .cfg_par_lat_max   (cfg_par_lat_max_b),
        .cfg_crc_lat_min   (cfg_crc_lat_min_b),
        .cfg_crc_lat_max   (cfg_crc_lat_max_b),
        .cfg_crc_pulse_max (cfg_crc_pulse_max_b),
        .cfg_span_limit    (cfg_span_limit_b),
        .cfg_retry_limit   (cfg_retry_limit_b),
        .cfg_guard         (cfg_guard_b),
        .cfg_trp           (cfg_trp_b),
        .cfg_trfc          (cfg_trfc_b),
        .cfg_trefi         (cfg_trefi_b),
        .cfg_act_gap       (cfg_act_gap_b),
        .cfg_reopen_wait   (cfg_reopen_wait_b),
        .cfg_rd_timeout    (cfg_rd_timeout_b),
        .status            (status_b),
        .fatal             (fatal_b)
    );

    // Place the subchannels
    rre_subch u_subch_a (
        .clk                (dfi_root),
        .rst_n              (dfi_rst_sync_n),
        .scan_en            (scan_en),
        .sch_address        (sch_a_address),
        .sch_cs_n           (sch_a_cs_n),
        .sch_rdtag          (sch_a_rdtag),
        .sch_wrdata         (sch_a_wrdata),
        .sch_ready          (sch_a_ready),
        .sch_rddata         (sch_a_rddata),
        .sch_rddata_valid   (sch_a_rddata_valid),
        .sch_rddata_tag     (sch_a_rddata_tag),
        .sch_rddata_reissue (sch_a_rddata_reissue),
        .sch_rd_credit      (sch_a_rd_credit),
        .dfi_address        (dfi_a_address),
        .dfi_cs_n           (dfi_a_cs_n),
        .dfi_parity         (dfi_a_parity),
        .dfi_wrdata         (dfi_a_wrdata),
        .dfi_wrdata_en      (dfi_a_wrdata_en),
        .dfi_rddata_en      (dfi_a_rddata_en),
        .dfi_rddata         (dfi_a_rddata),
        .dfi_rddata_valid   (dfi_a_rddata_valid),
        .dfi_alert_n        (dfi_a_alert_n),
        .cfg_valid          (cfg_valid_a),
        .cfg_wrlat          (cfg_wrlat_a),
        .cfg_rdlat          (cfg_rdlat_a),
        .cfg_par_lat_min    (cfg_par_lat_min_a),
        .cfg_par_lat_max    (cfg_par_lat_max_a),
        .cfg_crc_lat_min    (cfg_crc_lat_min_a),
        .cfg_crc_lat_max    (cfg_crc_lat_max_a),
        .cfg_crc_pulse_max  (cfg_crc_pulse_max_a),
        .cfg_span_limit     (cfg_span_limit_a),
        .cfg_retry_limit    (cfg_retry_limit_a),
        .cfg_guard          (cfg_guard_a),
        .cfg_trp            (cfg_trp_a),
        .cfg_trfc           (cfg_trfc_a),
        .cfg_trefi          (cfg_trefi_a),
        .cfg_act_gap        (cfg_act_gap_a),
        .cfg_reopen_wait    (cfg_reopen_wait_a),
        .cfg_rd_timeout     (cfg_rd_timeout_a),
        .status             (status_a),
        .fatal              (fatal_a)
    );

    rre_subch u_subch_b (
        .clk                (dfi_root),
        .rst_n              (dfi_rst_sync_n),
        .scan_en            (scan_en),
        .sch_address        (sch_b_address),
        .sch_cs_n           (sch_b_cs_n),
        .sch_rdtag          (sch_b_rdtag),
        .sch_wrdata         (sch_b_wrdata),
        .sch_ready          (sch_b_ready),
        .sch_rddata         (sch_b_rddata),
        .sch_rddata_valid   (sch_b_rddata_valid),
        .sch_rddata_tag     (sch_b_rddata_tag),
        .sch_rddata_reissue (sch_b_rddata_reissue),
        .sch_rd_credit      (sch_b_rd_credit),
        .dfi_address        (dfi_b_address),
        .dfi_cs_n           (dfi_b_cs_n),
        .dfi_parity         (dfi_b_parity),
        .dfi_wrdata         (dfi_b_wrdata),
        .dfi_wrdata_en      (dfi_b_wrdata_en),
        .dfi_rddata_en      (dfi_b_rddata_en),
        .dfi_rddata         (dfi_b_rddata),
        .dfi_rddata_valid   (dfi_b_rddata_valid),
        .dfi_alert_n        (dfi_b_alert_n),
        .cfg_valid          (cfg_valid_b),
        .cfg_wrlat          (cfg_wrlat_b),
        .cfg_rdlat          (cfg_rdlat_b),
        .cfg_par_lat_min    (cfg_par_lat_min_b),
        .cfg_par_lat_max    (cfg_par_lat_max_b),
        .cfg_crc_lat_min    (cfg_crc_lat_min_b),
        .cfg_crc_lat_max    (cfg_crc_lat_max_b),
        .cfg_crc_pulse_max  (cfg_crc_pulse_max_b),
        .cfg_span_limit     (cfg_span_limit_b),
        .cfg_retry_limit    (cfg_retry_limit_b),
        .cfg_guard          (cfg_guard_b),
        .cfg_trp            (cfg_trp_b),
        .cfg_trfc           (cfg_trfc_b),
        .cfg_trefi          (cfg_trefi_b),
        .cfg_act_gap        (cfg_act_gap_b),
        .cfg_reopen_wait    (cfg_reopen_wait_b),
        .cfg_rd_timeout     (cfg_rd_timeout_b),
        .status             (status_b),
        .fatal              (fatal_b)
    );

    // Tie off scan, since chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
