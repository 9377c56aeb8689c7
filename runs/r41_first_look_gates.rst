First layout with the macro and register clock gates
=====================================================

The first layout of release 3.0's second part was built from synthesis to GDS with the RTL of commit 79668a5 (the
macro clock gates in the SRAM wrappers, and the gated configuration copy, held status words and status copy of each
subchannel's crossings) and the flow of commit 57c833a without its channel straps: each macro gate hung beside the
nearest leaf buffer of its register tree, BUFx12f added to the tree's buffers, and the placement rule of the large
clock drivers (``flow/clock_drivers.tcl``) applied at placement and after the tree. The power and drop groups of the
DDR5-8000 configuration were then run alone on it::

    signoff run signoff/rre_8000.toml --only power,ir -j 8 --out /var/cache/p1

Both groups passed, and the run gave the two figures that release 3.0's goals name::

    PASS  power        4 of 4 items passed, 404 s
    PASS  ir           2 of 2 items passed, 552 s
    figures: power_mw=85.321
    drop/VDD: 1.0281 % (at most 2), 7.2 mV at u_subch_a/u_wdata_window.gen_lane[3].w3[17]$_DFF_P_ (46.683, 139.59)
    drop/VSS: 0.93686 % (at most 2), 6.56 mV at u_subch_a/_34926_ (46.521, 158.22)

Power
-----

``scripts/power_breakdown.py`` on the run's folder, against the baseline r37 at DDR5-8000, in mW:

==========================  ===============  ===============
Class                       r37              This run
==========================  ===============  ===============
Macros, Liberty             39.49            35.09
Flip-flops                  15.87            15.42
Clock tree buffers          7.30 (359)       7.23 (502)
Clock gates                 0.61 (419)       0.89 (439)
Hold buffers                1.14             1.26
Other logic                 7.52             7.10
Spares                      0.33             0.33
Macros, per-macro figure    18.00            18.00
Total                       90.25            85.32
==========================  ===============  ===============

Each checkpoint macro fell from 2.83 to 0.91 mW, since its gate passes the clock in 28.5% of the workload's cycles
(the toggle density of its output in the run's pin activity, against the clock's), and each window macro, whose gate
passes 98.3% of the edges, from 2.82 to 2.77 mW. The gated configuration copy reads 0.01 uW a flop, the status
copy 0.07 uW and the held status words 0.54 uW, against 1.21 uW a flop before, so the crossings of both subchannels
fell from 0.79 to 0.31 mW. Other logic lost the hold multiplexers of those registers. The gates added 0.28 mW, most
of it the fourteen macro gates (about 17 uW each, as much as the leaf buffers that they replace), and the tree now
has 502 buffers, most of them BUFx12f leaves, for 0.07 mW less.

Drop
----

``scripts/drop_peaks.py`` on the run's folder: every one of the five worst peaks of each rail stands in the channel
between the first two macro columns, at its west row end (x 46.1 to 47.1 um), in subchannel A and B alike, with the
rows above and below within 1.7 mV of the peak. These are the channel's rows, not single rows at a large clock
buffer: the rule had taken every large clock buffer and leaf gate off those row ends, and the peak cells are
flip-flops and logic of the write-data window and the scoreboard. The channel rows had one via stack to M5 a rail,
5.2 um from their west end. The flow then gave the channels M5 straps of their own, 1 um inside each channel edge
(commit 57c833a).

The drop estimate before routing (``make estimate-drop``, which appeared in commit 775a933) on the clock tree stage
with the straps and this run's pin activity read 5.66 mV on VDD, at a BUFx16f of the tree at (17.87, 171.45) um,
with the channel rows below 5.5 mV, and a VDD tile map of 1 to 5.7 mV.

This run decided that the register and macro gates meet the power goal and that the channels needed straps of their
own. Its layout was not kept.
