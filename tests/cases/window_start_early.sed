# Let the held dfi_clk reset reach the register block around the synchronizer, so that it treats the dfi_clk domain as in reset from the fall
# file rtl/rre_cdc.v
# run resets,short_reset
s/^        \.q     (dfi_running)/        .q     (dfi_running_synced)/
/^    rre_sync u_running_sync (/i\
    wire dfi_running_synced;\
    assign dfi_running = dfi_running_synced && dfi_reset_held_n;\

