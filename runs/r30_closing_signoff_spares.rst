Closing sign-off with the spare cells
=====================================

The layout of r29 went on through the clock tree, routing and the final stage (``make final THREADS=8``), and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran both configurations and the own checks on it, in the
working tree at commit aa8bc1d. It ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed

The record check is not applicable in a ``--record`` run, which writes the figures to ``runs/signoff.csv`` in place
of comparing them. The own checks now include the spare check and the revision strap check.

No violation was left at any stage, so no fix followed: no change of the RTL, the constraints or the flow after r29,
and no ECO stage. The spare count of every stage read the same 1,974 cells of the planned masters, each dont_touch and
fixed, and the 16 revision ties.

On the final layout the spare check passed every item: 141 islands of 14 cells, every input on its island's tie, every
output open, every spare flip-flop on its region's tree (the two flip-flops of island 091 disagree with 3 of their 5
nearest registers, within the check's tolerance, at the u_cdc_b crossing), the eight revision pairs each in one row
with one tie strapped and the byte 0x01, and every standard cell within 10.57 um of an island (limit 11 um). The strap
check read 0x52524501 from the final netlist and the ID with each bit inverted from the eight copies with one strap
moved.

Figures against release 2.0 (r26):

=================================================  ========================  ========================
Figure                                             r30                       r26
=================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000             +142.3 / +47.5 ps         +136.3 / +42.7 ps
Setup, func, TT / FF, DDR5-8000                    +163.4 / +201.8 ps        +157.5 / +202.8 ps
Hold, worst (FF, both modes, both grades)          +11.7 ps                  +13.2 ps
Hold at TT, func DDR5-6800 / DDR5-8000, shift      +17.8 / +16.6, +26.0 ps   +20.6 / +19.4, +20.6 ps
Hold buffers and delay cells                       3.95%                     3.50%
LVT / SLVT cells                                   6.2% / 0%                 5.7% / 0%
dfi_clk insertion at SS / FF                       292.5 / 181.7 ps          298.4 / 186.3 ps
dfi_clk skew at SS / FF                            39.2 / 28.4 ps            39.7 / 28.4 ps
Port registers from the mean arrival, SS / FF      15.6 / 14.6 ps            24.8 / 18.3 ps
Static drop DDR5-6800, VDD / VSS                   1.39% / 1.50%             1.02% / 0.93%
Static drop DDR5-8000, VDD / VSS                   1.64% / 1.76%             1.19% / 1.10%
Power, workload, DDR5-6800 / DDR5-8000             77.1 / 90.4 mW            76.3 / 89.5 mW
Standard cells (spares apart)                      67,599, 10,694.5 um2      66,767, 10,607.1 um2
Spare cells                                        1,974, 257.0 um2          none
Utilization after routing, spares included         66.3%                     64.8%
Mutants, all / control                             30 of 30, 19 of 20        30 of 30, 19 of 20
Coverage, lines / branches                         99.8% / 99.1%             99.8% / 99.1%
=================================================  ========================  ========================

The shares leave the spares out. The spares are all RVT, so the LVT share is of the other cells.

The static drop rose on both rails and now peaks at one point, a BUFx16f of the dfi_clk tree
(``clkbuf_4_6__f__0001_``, level 4) that the tree builder put at (46.1, 20.0) um, in the south end of the 8 um
channel between the two macro columns of subchannel B. Three leaf buffers of the same size stand within 4 um of it.
In r26 the same buffer stood at (23.4, 29.7) um and the peak was at the checkpoint macros' supply pins. The channel's
rows take their supply only from the core stripes that fit in 8 um, and its islands now take part of its room. The
drop stays within the specification's 2% per rail at both grades (1.76% on VSS at DDR5-8000), so no change followed,
but the drop left to the chip at DDR5-8000 falls from 0.90% to 0.24% on VSS. The maps of both rails at DDR5-8000 are
``doc/images/drop_VDD_8000.png`` and ``drop_VSS_8000.png`` (``make drop-maps`` from this run). Padding the tree's
large buffers away from the channel mouths is the first thing to try if the chip needs that share back.

The mean register arrival of dfi_clk is 270.1 / 203.8 / 167.2 ps at SS / TT / FF and that of hclk 283.3 / 213.1 /
172.6 ps (the sign-off's port skew items), against 273.9 / 206.1 / 169.0 and 278.0 / 207.2 / 166.9 ps in r26.

Not run here: the hand-off folder and the read-back of its models, which the release run r31 makes.
