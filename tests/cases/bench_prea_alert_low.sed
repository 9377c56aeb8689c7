# Form the precharge-all row without waiting for ALERT_n high
# file rtl/rre_recovery.v
# run sequencer, case 11
s/end else if (alert_q \&\& act_clear \&\& ref_clear) begin/end else if (act_clear \&\& ref_clear) begin/
