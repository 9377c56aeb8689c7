# Take the status word only when a request starts, as release 1.0 did, so that a request held up by hresetn carries a word from before it
# file rtl/rre_cdc.v
# run resets
s/\.enable    (status_refresh)/.enable    (status_take)/
