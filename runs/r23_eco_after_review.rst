ECO after the design review
===========================

The review of the change (design review cases 35 to 41) found a stale status word after a long hresetn, and the
first ECO run (:doc:`r22_first_eco`) had the reset's polarity wrong. The second RTL patch now also takes the status
word in every cycle until its request is acknowledged, and ``flow/eco.tcl`` traces the reset's tree and ties the
input from ``status_state[0]`` of each status sender's take gate (an OR3 in both subchannels) to 0 with a new tie
cell. The script ran on release 1.0's routed database at commit dfcf6da::

    ECO: moving u_cdc_a/_2324_/B (polarity 1) and u_cdc_b/_2315_/B (polarity 1)
    ECO: tying u_cdc_a/_1807_/A (OR3x1_ASAP7_75t_R)
    ECO: tying u_cdc_b/_1825_/A (OR3x1_ASAP7_75t_R)
    ECO: added 8 cells: u_dfi_reset_hclk.u_first u_dfi_reset_hclk.u_second u_dfi_reset_hclk.u_mode_inv u_dfi_reset_hclk.u_bypass u_dfi_reset_hclk.u_tie_high u_dfi_reset_hclk.u_held_inv u_cdc_a.u_refresh_tie u_cdc_b.u_refresh_tie
    ECO: timing repair added 0 cells

The timing repair, with every cell and net of release 1.0 dont_touch, found no setup violation and 31 hold
endpoints within its 15 ps margin, all on paths of release 1.0 that it may not change, and added nothing. The
script's own report of the paths through the new cells gave a worst hold of +23.0 ps at FF (u_first to u_second)
and a worst recovery slack of +1.02 ns at SS, on the new path from the dfi_clk reset synchronizer to the set pin of
u_dfi_reset_hclk.u_second, which the bound of 1,176 ps on crossings times.

The whole sign-off command then ran on the layout twice: once to find what failed (``--out
build/signoff_eco_full1``), and once with ``--record`` to write the ECO configuration's rows of
``runs/signoff.csv``. Both ended::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed
            note: survivor 96 (control): .../rre_recovery.v:362: bit 0 of a constant inverted in 'if (drain_fatal) begin', in the logic of u_subch_b.u_recovery.walk_start
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first of the two failed only the record check, which had no rows yet. ``make eco-own-checks`` passed all seven
own checks on the layout, and the hand-off folder built from it passed its read-back (six models, none kinder than
the layout by more than 1 ps). Mutant 96 of this draw is mutant 95 of release 1.0's draw (*Verification*, section
Mutants).

==========================  ===============  ===============
Figure                      Release 1.0      This ECO
==========================  ===============  ===============
cells added                                  8
cells moved, removed,                        0, 0, 0
resized
nets rerouted                                16
setup, func, SS             +107.9 ps        +107.9 ps
setup, func, FF             +255.6 ps        +255.4 ps
hold, FF                    +12.3 ps         +12.3 ps
hold, TT (own check)        +19.9 ps         +19.8 ps
static drop, VDD and VSS    1.02%, 0.96%     1.02%, 0.96%
dfi_clk insertion, SS       295.3 ps         295.4 ps
placed cells                67,624           67,632
DRC violations              0                0
==========================  ===============  ===============

The router counts 16 rerouted nets where the script destroyed the wires of 15: the filler placement of the final
stage is the other change, on the new tie cells' nets or the reset's root net, and this was not traced further.
