Release 2.0
===========

Release 2.0 is commit 79f4b16. In a fresh clone of it, with an empty home folder::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 && make handoff RUN=r28 THREADS=8

built release 1.0's floorplan from commit c2abd1a, the layout and its views, ran the sign-off command with the
release bars on ``signoff/rre.toml`` and ``signoff/rre_8000.toml``, the own checks at both grades, and then the
hand-off folder, in 49 minutes. The layout's DEF is identical to that of the closing run
:doc:`r26_closing_signoff_both_grades`, so its figures hold for the release. The sign-off ended::

    PASS  frozen       4 of 4 items passed, 89 s
    PASS  slack        39 of 39 items passed, 168 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  clocks       13 of 13 items passed, 1231 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 91 s
    PASS  slack        39 of 39 items passed, 228 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  clocks       13 of 13 items passed, 1437 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed

The record check compared each configuration's figures with its row in ``runs/signoff.csv`` from r26, and all 17
were within bounds in both. ``signoff/pending`` is empty.

Hand-off folder
---------------

``build/rre/handoff/MANIFEST`` lists 22 files, each with commit 79f4b16 and run r28 (sizes in bytes and the first
16 digits of the SHA-256):

======================  ============  ================
File                    Bytes         SHA-256
======================  ============  ================
clock_tree.rpt          5,306         3bfefd2a4cb5e4b0
hold_share.rpt          487           56301d69fba68296
liberty_check.rpt       11,034        c77babc38aa6d7f2
pins.rpt                2,034         f69d883d9256eab4
rre.gds                 110,245,602   65b63eb5524896c2
rre.lef                 501,374       622995056d3feaae
rre.v                   11,865,496    fad07605cfe3c4b5
rre_FF.spef             87,622,953    7abbd337120a5fde
rre_SS.spef             87,622,700    39b6957ac93c2524
rre_TT.spef             87,622,715    228cc5948551c1be
rre_func_6800.sdc       1,515,307     4d34d1fcc769baec
rre_func_8000.sdc       1,515,307     e0a034d55274d482
rre_func_FF.lib         8,148,329     4fae7eb5177fd82f
rre_func_SS.lib         8,096,612     f7808d4a9fc80fc0
rre_func_TT.lib         8,174,006     540c44ba8bf0c1ab
rre_shift_6800.sdc      2,688,787     aceca169288886bc
rre_shift_8000.sdc      2,688,787     aceca169288886bc
rre_shift_FF.lib        8,162,582     1d3eba7f19e1699d
rre_shift_SS.lib        8,170,412     2375aaf6acd30616
rre_shift_TT.lib        8,189,330     666b25f2420c030e
scan_chains.rpt         851           fa7c540ee47220e4
tt_hold.rpt             64,329        0334f087b5d55e97
======================  ============  ================

The two shift SDC files are the same, because mode shift uses no figure of the grade. The Liberty read-back passed
9 of 9: the three func models at each grade and the three shift models, none kinder than the flat layout by more
than 1 ps at any port. Model less layout slack at each port:

==============================  ======================  ==================
Models                          Setup                   Hold
==============================  ======================  ==================
func SS / TT / FF, DDR5-6800    -309.7 to +0.1 ps       -2.2 to +0.1 ps
func SS / TT / FF, DDR5-8000    -309.7 to +0.1 ps       -2.2 to +0.1 ps
shift SS / TT / FF              -4.6 to +0.1 ps         -4.2 to +0.5 ps
==============================  ======================  ==================

The low end of the func setup range is scan_out, which the models time without its bound, and the low ends of the
hold ranges are the guards of 2 and 4 ps. The TT hold report gives +20.6 ps in mode func at DDR5-6800, +19.4 ps at
DDR5-8000 and +20.6 ps in mode shift.

Commits after 79f4b16 change documents, run records and the own checks' bad-input cases only.
