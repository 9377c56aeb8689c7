# Let the sequence fields of the dfi_clk configuration copy, from CRC_PULSE_MAX up, keep their word over dfi_rst_n and skip the first transfer after it, so that a recovery after the reset runs on the fields from before it
# file rtl/rre_cdc.v
# run reset_config
s/^    reg  \[116:0\] config_q;/    reg  [116:0] config_q = CONFIG_RESET;/
s/^            config_q <= CONFIG_RESET;/            config_q[41:0] <= CONFIG_RESET[41:0];/
s/^            config_q <= cfg_hold;/            config_q[41:0] <= cfg_hold[41:0];\n            if (cfg_valid)\n                config_q[116:42] <= cfg_hold[116:42];/
