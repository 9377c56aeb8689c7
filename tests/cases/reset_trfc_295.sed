# Reset TRFC to 295, which covers tXS after a self-refresh exit in slot 3 only to 304.25 ns at DDR5-8000
# file rtl/rre_config_reset.vh
# run grade_8000 at 1.0 ns
s/\(RESET_TRFC *= 10'd\)296;/\1295;/
