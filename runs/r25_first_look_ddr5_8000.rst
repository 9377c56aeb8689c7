First look at DDR5-8000
=======================

``make place THREADS=8`` built the folded RTL of release 1.1 (commit fd17702, with the grade table of
``constraints/rre_grades.tcl`` and a first pin table of release 1.0 in the working tree, whose pins ``place_pin``
put within 1 nm of release 1.0's) through placement with the
DDR5-8000 constraints: dfi_clk 1,000 ps, DFI delays 34 / 650 ps in and -30 / 650 ps out, scheduler 530 ps, crossings
bounded to 1,000 ps. No timing fix was made before it. ``make report-paths`` then listed the worst path of each class
at placement, with ideal clocks and placement parasitics, setup at SS and hold at FF.

Synthesis now works against 1,000 ps, where release 1.0's netlist was synthesized against 1,176 ps. It gave 55,964
cells with 15,207 registers (12,682 um2 with the macros), and its own layout estimate missed the clock by 180 ps.
Placement gave 61,047 cells, 10,029 um2 of standard cells, 62.4% utilization and a worst setup slack of +51.5 ps.

Worst path of each class in mode func, in ps:

======================  ============  ===========  ======================================================================
Class                   Setup SS      Hold FF      What limits the setup path
======================  ============  ===========  ======================================================================
DFI in                  +149.6        +36.7        input buffer and one AND2 into R1's valid flag
DFI out                 +90.9         +15.5        W3 flop (105 ps clock to output), an inverter and the output buffer
scheduler in            +313.2        +2.9         input buffer into C1
scheduler out           +158.8        +46.1        R3 flop, a buffer and the output buffer
AHB in                  +742.8        +32.8        hclk, 2.5 ns
AHB out                 +543.4        +77.3        hclk, 2.5 ns
register to register    +51.4         +15.5        the open-row table's pending mask: 20 LVT AO331/OA331 stages
into the SRAMs          +614.1        -5.8         W2 flop into a macro's write data
out of the SRAMs        +85.8         +202.8       the macro's 240 ps access, then 20 LVT stages into the tXS counter
crossings to dfi_clk    +706.0        no check     the held configuration into config_q, bounded to 1,000 ps
crossings to hclk       +731.0        no check     the configuration acknowledge into its synchronizer
======================  ============  ===========  ======================================================================

Mode shift: register to register +13.1 ps hold at FF, scan in and scan out positive on both sides.

For comparison, release 1.0's routed layout timed with the same constraints (its SPEF, clocks propagated) gave
-81.4 ps between registers (the scoreboard's write start into its discard flags), -10.9 ps out of the SRAMs (the
command window into the tXS counter), +17.0 ps on the DFI outputs and +88.6 ps on the DFI inputs, which are the
plan's estimates of the faster grade. The gap closed in synthesis: at 1,000 ps it maps the long chains in LVT and
restructures them, so that every setup class starts with margin at placement.

Hold at FF is short on one class only, the window registers into the macros' write data, by 5.8 ps. The hold
repair after the clock tree adds delay there as in every earlier layout. The scheduler inputs keep +2.9 ps with ideal
clocks, and the DFI inputs +36.7 ps, which the hold delay must keep within the 315 ps window at SS.

What was left to the later stages: the clock tree's arrival at the port registers, hold repair at FF with the
narrower DFI input window, and the routed figures. Not run here: the sign-off command and the own checks.
