First metal-only change on release 2.1
======================================

The steps of the change (``flow/eco_patch.tcl``, ``flow/eco_route.tcl``, ``flow/splice_def.py``,
``flow/eco_load.tcl``, ``flow/eco_final.tcl``) ran first by hand in ``build/rre_metal_dev`` and then as the stages
of ``scripts/eco.mk`` in ``build/rre_metal``, at THREADS=8, on release 2.1's final layout in ``build/rre`` (the
layout of r30 and r31, commit 38588bc). The sign-off command then judged the layout and the logic in two partial runs
(``--only``, commits 8c45c3a and 5fa5707 with the working tree), and the mask comparison ran on the GDS.

The steps
---------

The first tries stopped on faults of the scripts, not of the layout: the patch step read the reset net under a key
that the table's header did not give, the final step read the folder of the change from a variable that make did not
pass, and the hold report asked for a path through every rewired pin in mode shift too, where the scan enable holds
every D pin off (``rewired pin u_csr/guard[0]$_SDFF_PP0_/D has no hold path in shift_FF``). Each was mended in the
script; the report now reads hold at FF in mode func, to a D pin and through a gate's pin, and names a pin on a tie's
net as constant. Then:

::

    ECO: the base has 1990 instances and 298 nets dont_touch
    ECO: trfc[8] takes spare_071_nor0 and spare_071_inv0 of spare_071, 2.9 um from the flip-flop
    ECO: 26 nets touched, 22 of them had wiring
    ECO: 2 spare cells used: spare_071_nor0, spare_071_inv0
    Spares: 257.0 um2, 0 not dont_touch, 0 not fixed
    ECO: 71441 nets held as special wiring with 1444221 shapes, 26 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    splice_def: 26 nets spliced, 24 of them with wiring
    ECO: 2288 marks of the base set again, 2 new nets of spare gates marked
    ECO: worst hold at FF through the 25 rewired pins 27.0 ps (eco_hold.rpt)

The 26 nets took 321 um of new wire, most of it on M4 and M5, with vias up to V6. The final DEF differs from the
patched DEF in nothing but the 26 nets' entries, and from release 2.1's DEF in 1,677 lines: the 26 nets, the pins
that moved and the two new nets. The spare check with the bit table passed every item, found TRFC bit 8 driven by
spare_071_inv0 behind spare_071_nor0 on u_csr/_0672_ and _0884_, and read the revision byte 0x02; with the NOR2's
input B moved to the hwrite net (``tests/cases/eco_spare_miswired.sed``) it failed, as it must.

Sign-off
--------

``signoff run signoff/rre_metal_8000.toml --only frozen,goals`` (the patched design description not yet written,
release 2.1's copied in its place)::

    PASS  frozen       11 of 11 items passed, 60 s
    ERROR goals        5 of 7 items passed, 0 s
            error bench_throughput_pct: this run measured no figure bench_throughput_pct; ...
            error die_area_um2: this run measured no figure die_area_um2; ...

The frozen check found no change of ports, placement, base layers, clock tree, pins, pin order, outline, V7, M8, V8
or M9, and counted 26 nets rerouted and no cell added, removed, resized or moved. The two errors are the locked goals
whose figures come from checks that ``--only`` left out.

``--only drc,lvs,antenna,routing,placement,macros,grid,slack,electrical,clocks,parasitics`` passed all ten that
apply (antenna not applicable), with setup +47.5 ps and hold +11.7 ps, as release 2.1's r30. ``--only
lock,design,bench,equiv,rtl,gatesim`` on the patched copy with the test grade_8000 as a thirteenth entry::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       13 of 14 items passed, 19 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        18 of 18 items passed, 74 s
    PASS  rtl          6 of 6 items passed, 157 s
    PASS  gatesim      26 of 26 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 260 s

The sign-off command takes at most twelve bench entries, and release 2.1's bench has twelve. The test now joins the
entry at 1.000 ns, ``+test=latencies,registers,grade_8000 +period_ns=1.0``, after a reset of its own, which the bench
makes between the runs of one entry. The equivalence check paired the changed layout's flip-flops, whose names still
carry release 2.1's reset value, with the patched netlist's, and the gate-level runs passed the new test on the
changed layout's netlist.

Masks
-----

``scripts/compare_masks.py`` compared release 2.1's GDS with the changed one in 68 to 81 s with four processes::

    Changed masks: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    Changed placements: none
    PASS masks: only M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 changed, all allowed

M1 gained two VIA12 landings inside existing M1 and is unchanged. The self-test failed on a GDS with one M8 stripe
moved by 1 um (``FAIL masks: M8 changed, which is not allowed``), on one with a macro moved and on a missing file,
and passed a moved M4 shape, naming M4.

==============================  ====================  ====================
Figure                          Release 2.1 (r30)     This change
==============================  ====================  ====================
cells added, removed            0, 0                  0, 0
cells moved, resized            0, 0                  0, 0
nets rerouted                                         26 (planned 26)
spare cells used, left                                2, 1,972
setup, func, SS, DDR5-8000      +47.5 ps              +47.5 ps
hold, FF                        +11.7 ps              +11.7 ps
worst hold on a rewired pin                           +27.0 ps
DRC violations                  0                     0
==============================  ====================  ====================
