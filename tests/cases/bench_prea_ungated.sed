# Pass the sequencer's rows ungated by an alert in the cycle before they reach the outputs
# file rtl/rre_cmd_path.v
# run sequencer, case 11
s/wire \[7:0\] c3_cs_gated = alert_q ? /wire [7:0] c3_cs_gated = (alert_q || c3_source == 2'd2) ? /
