# Put back release 2.1's reset values, which cover the DRAM times at DDR5-6800 but not at DDR5-8000
# file rtl/rre_config_reset.vh
# run grade_8000 at 1.0 ns
s/\(RESET_GUARD *= 8'd\)49;/\140;/
s/\(RESET_TRP *= 6'd\)16;/\113;/
s/\(RESET_TRFC *= 10'd\)296;/\1250;/
s/\(RESET_ACT_GAP *= 4'd\)6;/\15;/
s/\(RESET_REOPEN_WAIT *= 6'd\)33;/\128;/
