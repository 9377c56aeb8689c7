Release 3.0
===========

Release 3.0 is commit 81f8775. In a fresh clone of it, with an empty home folder and nothing but the system's path in
the environment::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 && make handoff RUN=r46 THREADS=8

It took 120 minutes (119 min 45 s) and exited 0. ``make signoff`` built release 1.0's footprint, release 3.0's
synthesis, layout and views, ran the sign-off command with the release bars on ``signoff/rre.toml`` and
``signoff/rre_8000.toml``, and then the own checks at both grades with the bad inputs of the mask and spare-table
checks. The sign-off ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 11 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

The record check compared each configuration's figures with its row in ``runs/signoff.csv``, written by run
:doc:`r45_record`, and all 17 were within bounds in both. The goals of release 3.0 in ``signoff/rre_8000.toml`` passed
(85.15 mW of workload power, 0.884% of static drop at DDR5-8000). ``signoff/pending`` is empty.

Sameness with r45
-----------------

The figures that the sign-off printed for both configurations (power 72.799 and 85.15 mW, setup slack 0.14383 and
0.048538 ns, hold slack 0.010711 ns, cell area 10,760 um2, wire length 5.6187e+05 um, 55,143 cells after synthesis)
equal r45's to the last digit printed. ``make power-breakdown drop-peaks`` on this run's sign-off folders wrote nine
files that equal those of ``runs/r45_record/`` byte for byte, and ``make picture`` drew the final DEF into a file equal
to the committed ``doc/images/layout.png``. The final DEF was not compared with r45's byte for byte, since r45's build
folder was not on the machine of this run. The own checks printed the figures of r45: dfi_clk insertion and skew
290.6 and 33.2 ps at SS, 181.8 and 29.0 ps at FF; hold at TT 15.2 ps (func, DDR5-6800), 9.2 ps (func, DDR5-8000) and
23.5 ps (shift); hold buffers 3.20% of cell area; worst hold at FF on the macro pins 16.2 ps.

Hand-off folder
---------------

``make handoff`` wrote the scan chains (8 chains, 15,201 scan flops, the 282 spare flops off the chains), the hold
share, the TT hold at both grades, the clock tree at SS, TT and FF at both grades, the spare report (141 islands,
1,974 cells, revision byte 0x10), the SDC of each mode at each grade and the Liberty read-back, which passed 9 of 9
(no model kinder than the flat layout by more than 1 ps). ``build/rre/handoff/MANIFEST`` lists 23 files, each with
commit 81f8775 and run r46 (sizes in bytes and the first 16 digits of the SHA-256):

======================  ============  ================
File                    Bytes         SHA-256
======================  ============  ================
clock_tree.rpt          5,468         f36d2128e131d82c
hold_share.rpt          524           e464b1223be9691a
liberty_check.rpt       11,034        a1ebd1738adf4b2b
pins.rpt                2,034         f69d883d9256eab4
rre.gds                 110,698,424   7941423aa2b9d2f5
rre.lef                 501,374       622995056d3feaae
rre.v                   11,816,686    126df463cf9c989e
rre_FF.spef             88,284,474    18396681cc1d427a
rre_SS.spef             88,284,101    0a6e97b98f392d65
rre_TT.spef             88,284,244    14ab2bbbba0fd6ab
rre_func_6800.sdc       1,462,967     a0454e0f4b5920b7
rre_func_8000.sdc       1,462,967     72255eeb0a8cd240
rre_func_FF.lib         8,138,370     fed1714c9059b7bf
rre_func_SS.lib         8,099,826     2661f56d3520dfd8
rre_func_TT.lib         8,165,068     3c96f29892348a84
rre_shift_6800.sdc      2,668,929     d4c7c2d5dde9a031
rre_shift_8000.sdc      2,668,929     d4c7c2d5dde9a031
rre_shift_FF.lib        8,255,869     d2b4614dbc90de3a
rre_shift_SS.lib        8,169,343     0d63b0f3f664c268
rre_shift_TT.lib        8,214,329     210996959a78da85
scan_chains.rpt         924           542054a6d253607a
spares.rpt              159,795       8e16ddf02994abc4
tt_hold.rpt             66,318        41ba27d98240fbbc
======================  ============  ================

``rre.lef`` and ``pins.rpt`` have the SHA-256 of release 2.1's (run :doc:`r31_release_2_1`): the abstract's outline,
pins and obstructions are those of release 2.1. Release 2.2's LEF lists the same pins with the supply pins first.
The shift SDC is the same file at both grades.
