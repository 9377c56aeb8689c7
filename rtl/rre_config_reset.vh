// Configuration reset values

localparam [6:0]  RESET_WRLAT         = 7'd48;
localparam [6:0]  RESET_RDLAT         = 7'd52;
localparam [6:0]  RESET_PAR_LAT_MIN   = 7'd4;
localparam [6:0]  RESET_PAR_LAT_MAX   = 7'd12;
localparam [6:0]  RESET_CRC_LAT_MIN   = 7'd16;
localparam [6:0]  RESET_CRC_LAT_MAX   = 7'd30;
localparam [7:0]  RESET_CRC_PULSE_MAX = 8'd6;
localparam [6:0]  RESET_SPAN_LIMIT    = 7'd54;
localparam [3:0]  RESET_RETRY_LIMIT   = 4'd3;
localparam [7:0]  RESET_GUARD         = 8'd49;
localparam [5:0]  RESET_TRP           = 6'd16;
localparam [9:0]  RESET_TRFC          = 10'd296;
localparam [13:0] RESET_TREFI         = 14'd3316;
localparam [3:0]  RESET_ACT_GAP       = 4'd6;
localparam [5:0]  RESET_REOPEN_WAIT   = 6'd33;
localparam [7:0]  RESET_RD_TIMEOUT    = 8'd64;

// Pack them as the transfer to the dfi_clk side carries them
localparam [116:0] CONFIG_RESET = {RESET_RD_TIMEOUT, RESET_REOPEN_WAIT, RESET_ACT_GAP, RESET_TREFI,
                                   RESET_TRFC, RESET_TRP, RESET_GUARD, RESET_RETRY_LIMIT,
                                   RESET_SPAN_LIMIT, RESET_CRC_PULSE_MAX, RESET_CRC_LAT_MAX,
                                   RESET_CRC_LAT_MIN, RESET_PAR_LAT_MAX, RESET_PAR_LAT_MIN,
                                   RESET_RDLAT, RESET_WRLAT};
