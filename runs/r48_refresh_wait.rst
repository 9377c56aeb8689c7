Wait for tRFC of a replayed refresh
===================================

The sources of run :doc:`r47_recovery_mends` replayed a REF of the scheduler in rows s to L, and only the guard stood
between it and the first row accepted at the resume (design review case 75). Commit 044ad04 holds sch_x_ready until
tRFC of the last refresh on the pins has run out, and this run lays the result out anew from synthesis and signs it
off at both grades. The outline, pins, floorplan and clock-tree settings are release 3.0's. Two flow changes came out
of the run (below), and the revision byte stays 0x10. The layout is not a release.

Test on the RTL before the change
---------------------------------

Case 10 of the bench run sequencer has three parts with TRFC 61 and a DRAM of tRFC1 240 and tXS 280 DRAM clocks: a
REF to rank 0 in row L - 8 with an ACT to rank 0 in the second row after L, a retry alert 2 cycles after the replayed
REF, and a REF first accepted at a resume that an alert in R + 1 holds back and the next replay sends. In a copy of
commit e24a4db, whose RTL is that of commit ee86689, with ``tb/`` of commit 044ad04, the four-state simulator ran
``+test=sequencer +case=10`` and failed with 29 mismatches, the first two::

    MISMATCH A cycle 393: ready rose at cycle 393: replay from 340, D between 206 and 254, guard 8, write data first wrong at row 0
    MISMATCH A cycle 397: ACT to rank 0 only 116 clocks after REF, tRFC1 is 240 clocks

The ACT left 29 cycles after the replayed REF. On the changed RTL the case passes, ready rising 34, 34 and 40 cycles
after the guard's end, TRFC - 2 cycles after each replayed REF, so each ACT leaves 63 cycles after it (TRFC + 1 is
62). The twelve entries of ``design.json`` pass in both simulators, and ``make bench-selftest`` passes. The failure
above also shows the model's new rule for the rise of ready failing once on a bad input. In no other entry of the bench
did a refresh set the rise of ready.

Layout and sign-off
-------------------

Three sign-offs ran, each ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the working folder:

- At commit 044ad04 both grades passed, but ``make check-floorplan``, which CI runs at placement, failed: "scan chain 7
  does not end on a synchronizer's first stage". The hclk chain ended on ``u_cdc_b/status_copy[51]``, a register that
  loads the dfi_clk status word when a gate enabled from hclk passes an edge, and whose D cone holds only dfi_clk
  flops. The stitching kept only synchronizer first stages from the chain ends. Commit 3c9e8e8 keeps every flop that
  captures from the other clock from a chain's end (``u_csr/held[31]`` now ends the hclk chain, in place of 55
  status-copy flops). The placement that this gave has 142 spare islands (75 grid, 43 control, 22 channel, 2 fill),
  and the flow now holds the layout to that count; the netlist of commit 044ad04 had given 139 with one control tile
  fewer (118 control registers in tile (6, 5), against the rule's 120), and release 3.0's layout has 141.
- At commit 3c9e8e8 the electrical check failed at both grades: "1 ports meet logic with no buffer or pad between:
  dfi_a_rddata_valid[1]". Setup repair at the clock tree had taken out the buffer that placement left behind that
  port. Commit 46211a3 marks the one buffer behind each input port dont_touch at placement (1,470 buffers).
- At commit 46211a3 the run took 68 minutes (4,081 s), with a floorplan check beside it for its first minutes, and
  ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 11 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

The goals of ``signoff/rre_8000.toml`` passed: ``power_mw`` 85.968 (at most 86.24) and ``ir_drop_pct`` 0.846 (at most
1.2). The run wrote its figures to ``runs/signoff.csv`` (commit edc7898). The mutant check caught 30 of 30 and 19 of
20 (the survivor is the walk_start mutant of *Verification*, section Mutants, now at line 418 of ``rre_recovery.v``),
and the coverage check read 99.85% of lines and 99.09% of branches. ``make check-floorplan`` passed on this layout,
with 61.12% utilization at placement.

Figures
-------

Timing figures are the sign-off's, own checks as named:

==================================================  ========================  ========================
Figure                                              Run r47                   This run
==================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000              +132.9 / +53.1 ps         +122.2 / +55.5 ps
Setup, func, TT, DDR5-6800 / DDR5-8000              +216.5 / +154.5 ps        +207.3 / +145.3 ps
Setup, func, FF, DDR5-6800 / DDR5-8000              +264.5 / +202.5 ps        +250.1 / +188.1 ps
Hold, func, SS / TT / FF, DDR5-6800                 +23.5 / +23.0 / +10.9 ps  +20.7 / +20.1 / +10.8 ps
Hold, func, SS / TT / FF, DDR5-8000                 +17.5 / +17.9 / +10.9 ps  +14.7 / +14.8 / +10.8 ps
Setup / hold, shift, SS                             +6.32 ns / +31.3 ps       +6.32 ns / +38.9 ps
Hold at TT (own check), func 6800 / 8000, shift     +23.2 / +20.2 / +18.5 ps  +16.2 / +10.2 / +22.9 ps
dfi_clk insertion, SS / FF (own check)              303.0 / 187.4 ps          287.9 / 177.5 ps
dfi_clk skew, SS / FF (own check)                   42.7 / 32.5 ps            31.3 / 26.8 ps
Port registers from the mean arrival, SS            22.5 ps                   12.4 ps
Hold buffers, share of cell area (own check)        4.16%                     3.81%
Cells after synthesis, placed with spares           55,844, 69,268            55,822, 69,113
Standard-cell area (sign-off)                       10,939.3 um2              10,956.6 um2
Utilization, placed (floorplan check) / routed      61.15% / 66.24%           61.12% / 66.31%
Static drop, DDR5-8000, VDD / VSS                   0.791 / 0.841%            0.702 / 0.846%
Static drop, DDR5-6800, VDD / VSS                   0.663 / 0.717%            0.593 / 0.719%
Power, DDR5-6800 / DDR5-8000                        73.21 / 85.67 mW          73.47 / 85.97 mW
Spare islands, cells, flip-flops                    141, 1,974, 282           142, 1,988, 284
Scan chains 0 to 7, flops                           2098 to 2104, 547         2098 to 2104, 547
==================================================  ========================  ========================

The worst setup path at SS at DDR5-6800 runs from dfi_b_alert_n to the ready register, which now also takes the
refresh age's compare, and at DDR5-8000 from the scoreboard's write reach start to a discard flag. Chain 7 inverts and
chains 0 to 6 do not, as in run r47. The power at DDR5-8000 is 0.27 mW below its goal, with one more spare island and
the larger clock tree (584 buffers against 545).

Breakdowns
----------

``make power-breakdown drop-peaks BREAKDOWN_DIR=runs/r48_record`` wrote the files of ``runs/r48_record/`` from this
run. Power at DDR5-8000 by class (mW): macros by Liberty 35.09, flip-flops 15.43, clock tree buffers 7.52 with 584
cells, clock gates 0.85 with 439, hold buffers 1.26, other logic 7.50, spares 0.33, and 18.00 mW of per-macro power.
The drop peaks at DDR5-8000 are 4.92 mV (0.702%) on VDD at ``clkbuf_leaf_5__0001_`` at (23.60, 53.73) um and 5.92 mV
(0.846%) on VSS at ``clkbuf_leaf_216__0001_`` at (120.47, 6.48) um, with the write-data macro of lane 2 of subchannel
A at 5.91 mV. The layout picture ``doc/images/layout.png`` was redrawn from this run's final DEF (``make picture``).

Left open
---------

- No release run and no hand-off folder were made for this layout, and its revision byte is still release 3.0's.
- Where a replayed refresh sets the rise of ready, the bench's model takes the largest D within its bounds that gives
  that cycle (*Verification*, section Limitations).
- No ECO or metal-only change was made for this layout, so no such scripts are left outside the build.
