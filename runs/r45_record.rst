Record run of release 3.0
=========================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the working folder at commit 82bc4c2 (run r44's sources and
flow, with the spare retie at the end of placement too) built the layout from synthesis to GDS and ran the whole
sign-off of ``rre`` and ``rre_8000``, the own checks at both grades and the bad inputs of the mask comparison and of
the spare check with a bit table. It took 66.3 minutes on 8 threads, beside a CI run for its first 14, and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 11 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

The placement stage tied the two flip-flops of island 127 to dfi_clk, and the routing stage's retie then moved none.
The goals of ``signoff/rre_8000.toml`` passed: ``power_mw`` 85.150 (at most 86.24) and ``ir_drop_pct`` 0.884 (at most
1.2). The run wrote its figures to ``runs/signoff.csv``, committed with this record. ``.ci/run`` passed from a fresh
clone of commit 82bc4c2 with an empty home folder in 848 s, beside this run.

Figures
-------

Against the baseline r37. Timing figures are the sign-off's, own checks as named:

==================================================  ========================  ========================
Figure                                              Baseline (r37)            This run
==================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000              +130.2 / +52.7 ps         +143.8 / +48.5 ps
Setup, func, FF, DDR5-6800 / DDR5-8000              +266.6 / +204.6 ps        +261.5 / +199.5 ps
Hold, func, SS / FF, DDR5-8000                      +15.3 / +12.7 ps          +11.3 / +10.7 ps
Setup / hold, shift, SS                             +6.30 ns / +37.1 ps       +6.34 ns / +38.6 ps
Hold at TT (own check), func 6800 / 8000, shift     +21.7 / +15.7 / +25.1 ps  +15.2 / +9.2 / +23.5 ps
dfi_clk insertion, SS / FF (own check)              286.5 / 179.4 ps          290.6 / 181.8 ps
dfi_clk skew, SS / FF (own check)                   31.8 / 27.2 ps            33.2 / 29.0 ps
Macros' clock arrival, SS (own check)               264.3 to 286.5 ps         267.6 to 290.6 ps
Port registers from the mean arrival, SS            17.7 ps                   16.5 ps
Clock tree buffers                                  359                       491
Hold buffers, share of cell area                    3.53%                     3.20%
Standard-cell area (sign-off)                       10,863.7 um2              10,759.7 um2
Static drop, DDR5-8000, VDD / VSS                   1.192 / 1.053%            0.844 / 0.884%
Static drop, DDR5-6800, VDD / VSS                   1.017 / 0.899%            0.713 / 0.735%
Power, DDR5-6800 / DDR5-8000                        76.72 / 90.25 mW          72.80 / 85.15 mW
==================================================  ========================  ========================

The worst hold at FF, +10.7 ps in both modes, is a scan path inside the scoreboard of subchannel B. The own report of
hold at FF on the macros' input pins reads 16.2 ps at worst (data), 19.3 ps (address) and 24.0 ps (enable), with 69
of 946 pins below 25 ps.

Breakdowns
----------

``make power-breakdown drop-peaks BREAKDOWN_DIR=runs/r45_record`` wrote the files of ``runs/r45_record/`` from this
run. Power at DDR5-8000 by class, against r37 (mW): macros by Liberty 35.09 (39.49), flip-flops 15.43 (15.87), clock
tree buffers 7.17 with 491 cells (7.30 with 359), clock gates 0.89 with 439 (0.61 with 419), hold buffers 1.09 (1.14),
other logic 7.15 (7.52), spares 0.33 (0.33), and 18.00 mW of per-macro power in both. The peaks at DDR5-8000:

====  ===============================  ===============================
Rail  Baseline (r37)                   This run
====  ===============================  ===============================
VDD   8.34 mV, 1.192%                  5.91 mV, 0.844%, BUFx16f ``clkbuf_leaf_23_`` at (23.27, 128.25) um,
                                       on a via stack by the rule; rows above and below 4.05 and 4.03 mV
VSS   7.37 mV, 1.053%                  6.19 mV, 0.884%, BUFx12f ``clkbuf_leaf_196_`` at (116.86, 5.94) um,
                                       in the core's south-east corner; rows above and below 5.34 and 5.46 mV
====  ===============================  ===============================

At DDR5-6800 the peaks are 4.99 mV (0.713%) on VDD and 5.15 mV (0.735%) on VSS, at the same two cells. The layout
picture ``doc/images/layout.png`` was redrawn from this run's final DEF (``make picture``).

This run decided the figures of release 3.0's layout. Its release run from a fresh clone is :doc:`r46_release_3_0`, at
commit 81f8775, whose figures and breakdowns equal these.
