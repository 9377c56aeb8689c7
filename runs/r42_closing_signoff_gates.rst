First closing sign-off of release 3.0
=====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the working folder at commit 775a933 (the clock gates, the tree
and placement rule of the large clock drivers, the channel straps and the goals of release 3.0) built the layout from
synthesis to GDS and ran the whole sign-off of ``rre`` and ``rre_8000``, the own checks at both grades and the bad
inputs of the mask comparison and of the spare check with a bit table. It took 68 minutes and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: failed check-spares
    own-checks: 10 passed, 1 failed
    own-checks-6800: 2 passed, 0 failed
    spares_table_wired: the check failed an allowed change

The goals of ``signoff/rre_8000.toml`` passed: ``power_mw`` 85.009 (at most 86.24) and ``ir_drop_pct`` 0.83729 (at
most 1.2). The run wrote its figures to ``runs/signoff.csv``; they were not committed, because the layout changed
after this run.

What failed
-----------

The spare check found the two flip-flops of island 127, at (112.2, 110.2) um near the crossings of subchannel B, on
hclk while 4 of the 5 registers nearest to the island's centre were on dfi_clk::

    FAIL every spare flop is clocked by its region's clock, dfi_clk or hclk (2 off: spare_127_flop0 on hclk, 4 of 5
    nearest registers not, spare_127_flop1 on hclk, 4 of 5 nearest registers not)

The bad input ``spares_table_wired``, which runs the same check on a copy of the layout with one spare rewired, failed
on the same line. An island takes its clock at placement, from the five registers nearest to the place that the flow
asks for, before the tree and its legalization move registers; the gated status copies on hclk and the new placement
had left this island on the edge of the hclk registers. Commit 9ca7cac ties each spare flop again, after the routing
stage's last legalization, to the leaf net of the nearest register of the clock that its island's five nearest
registers mostly take. On the rebuilt layout two flops moved to dfi_clk, and the spare check, the own checks (11 of 11)
and the bad input ``spares_table_wired`` passed.

Figures
-------

Against the baseline r37. Timing figures are the sign-off's, own checks as named:

==================================================  ========================  ========================
Figure                                              Baseline (r37)            This run
==================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000              +130.2 / +52.7 ps         +146.8 / +62.1 ps
Hold, func, FF                                      +12.7 ps                  +9.1 ps
Hold at TT (own check), func 6800 / 8000, shift     +21.7 / +15.7 / +25.1 ps  +20.0 / +20.0 / +22.2 ps
dfi_clk insertion, SS / FF (own check)              286.5 / 179.4 ps          287.0 / 176.5 ps
dfi_clk skew, SS / FF (own check)                   31.8 / 27.2 ps            35.3 / 25.3 ps
Port registers from the mean arrival, SS            17.7 ps                   17.5 ps
Clock tree buffers                                  359                       434
Hold buffers, share of cell area                    3.53%                     3.17%
Standard-cell area (sign-off)                       10,863.7 um2              10,728.3 um2
Static drop, DDR5-8000, VDD / VSS                   1.192 / 1.053%            0.814 / 0.837%
Static drop, DDR5-6800, VDD / VSS                   1.017 / 0.899%            0.708 / 0.713%
Power, DDR5-6800 / DDR5-8000                        76.72 / 90.25 mW          72.67 / 85.01 mW
==================================================  ========================  ========================

The hold of mode func at FF fell to +9.1 ps, from ``hwdata[6]`` to a register of the register block; the macros'
input pins had 16.6 ps at worst at FF in the own report (57 data, 7 address and no enable pin below 25 ps).

This run decided that the layout meets both goals with the changes of the plan, and that the spare islands' clocks
needed the retie of commit 9ca7cac. The refused release run r43 and the record run r44 rebuilt the layout with it, and r45 with the same retie at placement too.
