# Pass the running level through one more flop, so that the register block treats the dfi_clk domain as in reset one hclk edge late
# file rtl/rre_cdc.v
# run resets
s/^    output wire         dfi_running,/    output reg          dfi_running,/
s/^        \.q     (dfi_running)/        .q     (dfi_running_early)/
/^    rre_sync u_running_sync (/i\
    wire dfi_running_early;\
\
    always @(posedge hclk)\
        dfi_running <= hrst_n && dfi_running_early;\

