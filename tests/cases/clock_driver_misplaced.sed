# Move subchannel A's checkpoint macro clock gate to the west end of a row in the channel between the first two macro
# columns, beside the first column's halo and 0.6 um from the row's first via stack to M5
/^    - u_subch_a\/u_open_rows\.u_checkpoint\.u_clock_gate\.u_icg /s/( [0-9]* [0-9]* ) [NFS]* ;/( 45900 77490 ) FS ;/
