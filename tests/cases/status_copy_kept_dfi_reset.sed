# Keep the status copy over a reset of the dfi_clk domain, as a clock gate opened by the load and hresetn alone would
# file rtl/rre_cdc.v
# run dfi_reset_reads
s/^            status_copy <= 128'b0;/            if (!hrst_n)\n                status_copy <= 128'b0;/
