# Clear the status copy only while the dfi_clk domain is in reset, so that it keeps its words over hresetn
# file rtl/rre_cdc.v
# run hreset_reads
/^    wire status_load = /i\
    wire dfi_running_free;\
\
    rre_sync u_running_free (\
        .clk   (hclk),\
        .rst_n (1'b1),\
        .d     (dfi_reset_held_n),\
        .q     (dfi_running_free)\
    );\

s/^            status_copy <= 128'b0;/            if (!dfi_running_free)\n                status_copy <= 128'b0;/
