Release 2.2
===========

In a fresh clone of commit 745f39c, with an empty home folder and nothing but the system's path in the environment::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 && make handoff RUN=r36 THREADS=8 && make eco-handoff RUN=r36 THREADS=8

It took 106 minutes and exited 0. ``make signoff`` built release 1.0's footprint, release 2.1's layout and views,
signed off ``rre`` and ``rre_8000``, ran the own checks at both grades, then built release 2.2 (the patched copy,
its synthesis, the four steps of the change, the final stage and the views), signed off ``rre_metal`` and
``rre_metal_8000`` and ran the own checks of the changed layout, the mask comparison and the bad inputs of the
change's checks::

    SIGNOFF PASS rre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rre_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    eco-table-check: eco/bits.tsv is what release 2.1's final netlist gives
    SIGNOFF PASS rre_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rre_metal_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    PASS masks: only M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 changed, all allowed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    eco_spare_miswired: the check failed on the bad input, as it must

The record check passed in all four configurations (17 of 17 items each): every figure within 2% of
``runs/signoff.csv``, r30's rows for ``rre`` and ``rre_8000`` and r35's for ``rre_metal`` and ``rre_metal_8000``.
The frozen check and the goals of the change passed in both of its configurations (11 of 11 and 7 of 7, 26 nets
rerouted, no cell added, removed, moved or resized). ``signoff/pending`` is empty.

Release 2.1's final DEF is identical to r30's and r31's, and release 2.2's to r35's. In both hand-off folders the
Liberty read-back passed 9 of 9 (no model kinder than the flat layout by more than 1 ps at either grade). Release
2.1's folder (23 files and the manifest) equals r31's but for the manifest and the GDS, and release 2.2's (26 files
and the manifest) equals the folder that r35's layout gave (``make eco-handoff RUN=r35``) but for the manifest, the
GDS and ``eco.rpt``, whose abstract line is new since r35. Each GDS differs from its earlier build only in the time
stamps of its library and cell headers (1,194 bytes).

The abstract of release 2.2 differs from release 2.1's in the order of its pin blocks alone: the database read from
the spliced DEF lists the supply pins VDD and VSS first, where release 2.1's lists them last. ``eco.rpt`` compares
the two LEF files pin by pin and says so; on a copy of the LEF with one supply stripe moved by 1 nm it stopped with
"the LEF differs from the base's beyond the order of its pins".

The hand-off folder of release 2.2, ``build/rre_metal/handoff/`` (manifest of commit 745f39c, run r36), in bytes::

    clock_tree.rpt                 5256
    eco.rpt                        4437
    eco_hold.rpt                   2437
    hold_share.rpt                  496
    liberty_check.rpt             11034
    masks.rpt                      6281
    pins.rpt                       2040
    rre.gds                   109885326
    rre.lef                      501374
    rre.v                      12114356
    rre_FF.spef                87203334
    rre_SS.spef                87203260
    rre_TT.spef                87203250
    rre_func_6800.sdc           1463347
    rre_func_8000.sdc           1463347
    rre_func_FF.lib             8166839
    rre_func_SS.lib             8165518
    rre_func_TT.lib             8175555
    rre_shift_6800.sdc          2621445
    rre_shift_8000.sdc          2621445
    rre_shift_FF.lib            8267157
    rre_shift_SS.lib            8188655
    rre_shift_TT.lib            8252372
    scan_chains.rpt                 944
    spares.rpt                   159778
    tt_hold.rpt                   63271

``eco.rpt`` lists the 21 rows of the bit table, the 26 nets rerouted with the metal layers of their new wiring, the
two spares used (spare_071_nor0 at (73.062, 102.870) um and spare_071_inv0 at (75.114, 102.600) um), the masks that
changed (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7) and the spares left by master (1,972 of 1,974, 281 of 282 inverters
and NOR2).
