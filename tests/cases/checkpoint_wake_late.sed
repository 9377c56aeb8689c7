# Let the clock gate of the checkpoint macro wake a cycle late after 2048 idle cycles, so that the first access after a long idle is lost and a read leaves the word of the read before it
# file rtl/rre_sram_64x28.v
# run long_idle
/^    fakeram7_64x28 u_macro (/i\
    reg  [11:0] idle_cycles = 12'd0;\
    wire        asleep = idle_cycles[11];\
\
    always @(posedge clk)\
        idle_cycles <= ce_in ? 12'd0 : idle_cycles + {11'd0, !asleep};\

s/^        \.ce_in   (ce_in),/        .ce_in   (ce_in \&\& !asleep),/
