First look with the spare cells
===============================

``make place THREADS=8`` built the RTL with the revision tie pairs (commit 35bfe09, with the synthesis keep of
f406638 and the spare flow of fe8f8a3 in the working tree) through placement at DDR5-8000, and ``make report-paths
LAYOUT_STAGE=place`` listed the worst path of each class with ideal clocks and placement parasitics. The islands
were created once the timing-driven global placement had ended, and legalization then moved the other cells round
them.

Synthesis gave 55,982 cells with 15,207 registers (12,680.2 um2 with the macros), 18 cells more than release 2.0's
netlist: the 16 ties and two cells of the read multiplexer. Its own layout estimate missed 1,000 ps by 171 ps, where
release 2.0's missed by 180 ps. Every revision bit net reaches a gate of the ID read, and no constant takes its place.

The first run of the stage stopped as it must, on the count of islands, since the plan held none yet::

    Spares: 141 islands (22 channel, 75 grid, 42 control, 2 fill), 133 on dfi_clk, 8 on hclk, 8 centres and 0 far cells without room
    FLOW CHECK FAILED: 141 islands of spare cells placed where the plan has 0

``SPARE_ISLANDS`` was set to 141 and the stage ran again. Eight grid points lie over macros with no free row within
7.5 um and were dropped. Two fill islands were needed, both at x = 27 um in the gap between the north and south stacks of
the first macro column (y = 88 and 110 um), where the grid's nearest points fall on the macros.

Figures at placement:

==================================================  ==============================================
Item                                                Figure
==================================================  ==============================================
Placed cells                                        61,314 and 1,974 spare cells
Standard-cell area                                  10,034 um2, spares left out
Spare cells                                         141 islands, 257.0 um2
Utilization by the floorplan check                  61.22% (ceiling 62%), 60.2% in release 2.0
Largest distance from a cell to an island           10.59 um (limit 11 um)
Worst setup, func, SS                               +51.0 ps (r25: +51.5 ps)
Worst hold, func, FF                                +13.4 ps before the hold repair
==================================================  ==============================================

Worst path of each class in mode func, in ps:

======================  ============  ===========  ======================================================================
Class                   Setup SS      Hold FF      Path
======================  ============  ===========  ======================================================================
DFI in                  +148.8        +36.7        input buffer into R1's valid flag; hold into R1's data
DFI out                 +59.4         +15.2        W3 flop of a write-data lane to dfi_a_wrdata
scheduler in            +311.4        +2.9         input buffer into C1
scheduler out           +184.6        +46.2        the ready flop to sch_a_ready
AHB in                  +785.0        +28.8        hclk, 2.5 ns
AHB out                 +512.8        +65.6        the read multiplexer to hrdata
register to register    +50.9         +15.7        the open-row table's pending mask
into the SRAMs          +609.0        -10.2        the checkpoint's port word into its write data
out of the SRAMs        +108.8        +204.7       the command window's read into the tXS counter
crossings to dfi_clk    +721.2        no check     the held configuration into config_q
crossings to hclk       +716.3        no check     the configuration acknowledge into its synchronizer
======================  ============  ===========  ======================================================================

Mode shift at FF: register to register +15.7 ps, scan in -0.4 ps at ``scan_in[7]``, scan out +83.8 ps. The two
short hold paths (into the SRAMs and scan in) are the ones that the hold repair after the tree mends in every layout
of the block, as in r25. The DFI outputs lost 31.5 ps against r25, at a wide write-data lane whose W3 flops now sit
a little further from the west edge, and keep +59.4 ps with ideal clocks.

The same build then went through the tree (``make cts``). The spare flip-flops were dont_touch when the tree was
built, and the tree builder took all 282 of them as sinks: in the tree's DEF they stand on 121 leaf nets, with no
message. The mark therefore stays on through the whole flow, and the flow has no step that lifts it. The stage's
count read the same 1,974 spares with their masters, every one dont_touch and fixed. Timing repair left 286 tie
outputs as they were (RSZ-9918), the spares' and the revision ties' nets, because they are dont_touch.

Global routing (the route stage's first step) reported no overflow after its repair and +37.0 ps setup and
+15.0 ps hold on the global routes. No fix was needed before routing in detail (r30).

Not run here: the sign-off command and the own checks other than check-floorplan and check-spares, both of which
passed on the placed layout.
