Short dfi_rst_n pulses on release 1.0
=====================================

The bench patch of release 1.1 (``eco/01_short_dfi_reset_bench.patch``) was applied alone to a copy of release 1.0's
RTL and run in both simulators, before any RTL change::

    make eco-src ECO_PATCHES=eco/01_short_dfi_reset_bench.patch ECO_BUILD=build/rre_eco_before
    make bench BENCH_JSON=build/rre_eco_before/design.json BENCH_BUILD=build/rre_eco_before/tb
    make bench-verilator BENCH_JSON=build/rre_eco_before/design.json BENCH_BUILD=build/rre_eco_before/tbv

Both ended ``8 passed, 4 failed``. The four failing entries are those that hold the new run short_reset, which
pulses dfi_rst_n low across one rising edge of dfi_clk in mid-traffic and reads the status words on the first hclk
edge on which the specification of release 1.1 serves them. From entry ``test=resets,short_reset``::

    MISMATCH bench cycle 10293: status read on hclk edge 3 after the dfi_rst_n release served
    MISMATCH bench cycle 10331: status read on hclk edge 4 after the dfi_rst_n release served
    MISMATCH bench cycle 13689: round 0: STATUS bit 1 never read 1, so the hclk side missed the dfi_rst_n pulse
    MISMATCH bench cycle 13689: round 0: ALERTS_A 00000001 read with its address phase on hclk edge 5 after D2 is the word from before the dfi_rst_n pulse
    MISMATCH bench cycle 13694: round 0: ALERTS_B 00000001 read next is the word from before the dfi_rst_n pulse

In round 0 the pulse falls 0.064 ns after a rising edge of hclk, so the synchronized reset is low for 2.382 ns with
no hclk edge in it, and the two-flip-flop synchronizer on hclk never sees it. With hclk at 9.408 ns, eight times
slower than dfi_clk, four of five pulses were missed in the same way. At dfi_clk periods of 2.0 and 2.6 ns a pulse
of one cycle keeps the synchronized reset low for at least 4.03 ns, longer than an hclk cycle, so release 1.0 sees
it. Those entries fail only on the edges of the window, which release 1.1 ends two hclk edges later (design review
case 34).

With the RTL patch applied as well (``make eco-bench``, and ``make bench-verilator`` on the patched copy) all 12
entries pass in both simulators. ``make eco-bench-selftest`` repeats the run on release 1.0 and requires these lines.
