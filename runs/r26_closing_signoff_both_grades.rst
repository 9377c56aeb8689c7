Closing sign-off at both grades
===============================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 0355052, with an empty home folder.
It built release 1.0's floorplan from commit c2abd1a (``make footprint``), then the new layout from the folded RTL
through the GDS, the six timing models, the abstract and the SDC of each mode at each grade, ran the sign-off command
with ``signoff/rre.toml`` and with ``signoff/rre_8000.toml`` on the one layout, then the own checks at DDR5-8000 and
the clock tree and TT hold checks again at DDR5-6800. It took 45 minutes and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 7 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed

Both configurations wrote their figures to ``runs/signoff.csv``, which replaced release 1.0's row. The frozen check
passed in both: the outline, the 3,068 signal pins and their order are release 1.0's. The layout's DEF is the same,
byte for byte, as that of the working tree's ``make final`` before the run.

Trial runs before it
--------------------

Two trial runs on the working tree above fd17702 decided the last changes. The first whole sign-off of
``signoff/rre_8000.toml`` on a layout whose pins ``place_pin`` had put from a first pin table ended::

    FAIL  frozen       3 of 4 items passed, 142 s
            fail pins: 1265 changes: dfi_a_address[11] (was M6 0.0 162.688 0.069 162.72, is M6 0.0 162.688 0.07 162.72), ...
    FAIL  power        3 of 4 items passed, 648 s
            fail period/dfi_clk: the workload test=workload runs dfi_clk at 1.176 ns, and the mode func signs it off at 1 ns; ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rre_8000 (not signed off): 26 passed; failed: frozen, power, ir, record; ...

with setup +55.7 ps and hold +12.7 ps and every other check passed. The M6 pins of release 1.0 are 69 nm wide
around an odd centre, which ``place_pin`` rounded to 70 nm, so the pin table now holds each rectangle in database
units and the floorplan creates the pins from it as they are. ``rre_8000`` now takes its power from the workload run
at 1.000 ns (``power.workload``), and the check then passed with 1.28% of drop on VDD. The record check needs the
row that this run wrote.

The first hand-off folder of the new layout failed its read-back on one port of the func TT model at both grades::

    FAIL rre_func_TT.lib at DDR5-8000: 1 port checks kinder than the layout, worst hold at dfi_b_rddata_valid[2] (-144.2 ps in the layout, -143.2 in the model)

so the func models' hold checks are now raised by 2 ps when they are written, as the shift models' are by 4 ps, and
the read-back then passed 9 of 9.

Closure at 1,000 ps
-------------------

The first look (:doc:`r25_first_look_ddr5_8000`) found every setup class with margin at placement and hold short
only into the macros' write data. Nothing was left for a fix at its cause beyond the flow's own steps, and no
violation was left for an ECO on the routed database, so no such stage was run. The classes were closed by:

- Register paths and the paths out of the SRAMs: synthesis against 1,000 ps, which maps the open-row table's
  pending chain and the logic after the command window's macro in LVT. The tree's repair swapped 5,284 cells between
  RVT and LVT and sized 6,515. The layout holds 3,822 LVT cells (5.7%) and no SLVT cell, so the SLVT bar of 25% was
  not needed.
- DFI and scheduler ports: the port registers in their bands at the wide edges, and the port budgets counted from
  the mean clock arrival, with the registers on port paths within 24.8 ps of it at SS.
- Hold: the repair after the tree added hold buffers and delay cells, 3.50% of standard-cell area. The DFI inputs keep +16.9 ps of hold at FF and +93.9 ps of setup at SS,
  so their hold delay fits the 315 ps window with room.

Worst path of each class on the routed layout at DDR5-8000 (``make report-paths``, the flow's SPEF), in ps:

======================  ============  ===========
Class                   Setup SS      Hold FF
======================  ============  ===========
DFI in                  +93.9         +16.9
DFI out                 +33.8         +14.7
scheduler in            +151.6        +14.9
scheduler out           +83.1         +33.2
AHB in                  +745.8        +17.4
AHB out                 +521.3        +98.6
register to register    +37.6         +13.9
into the SRAMs          +356.4        +17.7
out of the SRAMs        +52.0         +179.9
crossings to dfi_clk    +719.6        no check
crossings to hclk       +733.8        no check
======================  ============  ===========

The worst setup path between registers is still the open-row table's pending mask, and the worst DFI output is a
chip select of C3. Against the first look, the register path lost 13.8 ps and the path out of the SRAMs 33.8 ps
to the clock tree's skew and the routed wires.

Figures
-------

The sign-off command's figures, with the own checks' where marked:

=============================================  ==========================  ==========================
Figure                                         rre (DDR5-6800)             rre_8000 (DDR5-8000)
=============================================  ==========================  ==========================
Setup func SS / TT / FF (ps)                   +136.3 / +219.5 / +264.8    +42.7 / +157.5 / +202.8
Hold func SS / TT / FF (ps)                    +25.0 / +20.4 / +13.2       +19.0 / +16.4 / +13.2
Setup shift SS (ps)                            +6,322                      +6,322
Hold shift SS / TT / FF (ps)                   +28.4 / +20.4 / +13.2       +28.4 / +20.4 / +13.2
Hold at TT, func / shift (own check)           +20.6 / +20.6 ps            +19.4 / +20.6 ps
Power in the workload run                      76.3 mW                     89.5 mW
  of which leakage, macros                     1.82, 49.1 mW               1.82, 57.5 mW
Static drop VDD / VSS                          1.02% / 0.93%               1.19% / 1.10%
Clock skew, port skew (sign-off)               52.5 ps, 27.0 ps            52.5 ps, 27.0 ps
Coverage lines / branches                      99.8% / 99.1%
Mutants, all / control                         30 of 30, 19 of 20
Throughput (bench)                             100%
=============================================  ==========================  ==========================

=============================================  ==================================================
Figure                                         r26
=============================================  ==================================================
Die, core                                      125.604 x 198.180 um (24,892 um2), 121.284 x 193.860 um
Cells from synthesis, registers                55,950, 15,207
Placed cells, standard-cell area               66,767 cells, 10,607 um2 (macros 4,509 um2)
Utilization after routing                      64.8%
Router and DRC violations                      0, 0
Hold buffers and delay cells                   3.50% of standard-cell area (own check)
SLVT cells                                     0% (own check)
dfi_clk insertion delay SS / FF                298.4 / 186.3 ps (own check)
dfi_clk skew SS / FF                           39.7 / 28.4 ps (own check)
Port registers from the mean arrival SS / FF   24.8 / 18.3 ps (own check)
dfi_clk mean register arrival SS / TT / FF     273.9 / 206.1 / 169.0 ps (sign-off)
hclk mean register arrival SS / TT / FF        278.0 / 207.2 / 166.9 ps (sign-off)
=============================================  ==================================================

The drop is highest at the 64x28 checkpoint macros' supply pins (VDD 8.32 mV at DDR5-8000, north half) and in the
channel between the two macro columns of each half, where the window registers and their hold buffers sit; the
east band and the corners near the bump sites stay under 0.5%. ``make drop-maps`` draws the maps of both rails from
this run's pin voltages (``doc/images/drop_VDD_8000.png``, ``drop_VSS_8000.png``). At DDR5-8000 the drop rose by
0.17 points on each rail, from the macros' 1.42 and 0.48 mW and the faster clock.

Not run here: the hand-off folder and its read-back, which the release run builds.
