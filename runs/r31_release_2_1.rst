Release 2.1
===========

Release 2.1 is commit 3d07a7c. In a fresh clone of it, with an empty home folder::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 && make handoff RUN=r31 THREADS=8

built release 1.0's floorplan from commit c2abd1a, the layout with its spare islands and its views, ran the sign-off
command with the release bars on ``signoff/rre.toml`` and ``signoff/rre_8000.toml``, the own checks at both grades,
and then the hand-off folder, in 44 minutes. The layout's DEF is identical to that of the closing run
:doc:`r30_closing_signoff_spares`, so its figures hold for the release. The sign-off ended::

    PASS  frozen       4 of 4 items passed, 74 s
    PASS  slack        39 of 39 items passed, 161 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  clocks       13 of 13 items passed, 1202 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 83 s
    PASS  slack        39 of 39 items passed, 250 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  clocks       13 of 13 items passed, 1152 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed

The record check compared each configuration's figures with its row in ``runs/signoff.csv`` from r30, and all 17
were within bounds in both. The own checks include the spare check and the revision strap check on the final layout
and its netlist. ``signoff/pending`` is empty.

First attempt
-------------

The same commands had run once before in a fresh clone of commit 853ad7e, which differs from 3d07a7c only in the
shift models' hold guard. Sign-off and the own checks passed there as above, on the same DEF, but the hand-off
stopped at the Liberty read-back::

    FAIL rre_shift_SS.lib at DDR5-8000: 1 port checks kinder than the layout, worst hold at scan_in[6] (-212.5 ps in the layout, -211.4 in the model)
    FAIL rre_shift_TT.lib at DDR5-8000: 1 port checks kinder than the layout, worst hold at scan_in[6] (-170.0 ps in the layout, -168.5 in the model)
    liberty check: 7 passed, 2 failed

The shift models raise their hold checks by a guard of 4 ps, which release 2.0 set for scan_in[5] at 3.0 ps. On the
new layout scan_in[6] reads 5.5 ps kinder without the guard, the same kind of gap at a scan input whose port drives a
long net, which the model's arc does not carry. Commit 3d07a7c raises the guard to 6 ps. The models are then harsher
by up to 6.1 ps in hold and kinder nowhere by more than 0.1 ps.

Hand-off folder
---------------

``build/rre/handoff/MANIFEST`` lists 23 files, each with commit 3d07a7c and run r31 (sizes in bytes and the first
16 digits of the SHA-256):

======================  ============  ================
File                    Bytes         SHA-256
======================  ============  ================
clock_tree.rpt          5,256         eec93e4d3ed43c17
hold_share.rpt          490           716876a2a4681d53
liberty_check.rpt       11,034        71959a77ef8aa937
pins.rpt                2,034         f69d883d9256eab4
rre.gds                 109,861,802   dac3942c56b51dd1
rre.lef                 501,374       622995056d3feaae
rre.v                   12,114,197    ac447283e71a4790
rre_FF.spef             87,145,467    96e3ae56db0e2f35
rre_SS.spef             87,145,376    0ebdb57971e0edba
rre_TT.spef             87,145,366    669d9a01f81a6cf9
rre_func_6800.sdc       1,463,347     5a0c89c153061bc5
rre_func_8000.sdc       1,463,347     6f1fbdeaec1a50c5
rre_func_FF.lib         8,166,291     b572ba06260d6c25
rre_func_SS.lib         8,163,724     1c7b1ba600fd785d
rre_func_TT.lib         8,175,400     365d73800e813dc1
rre_shift_6800.sdc      2,621,445     c5add6205ce455e5
rre_shift_8000.sdc      2,621,445     c5add6205ce455e5
rre_shift_FF.lib        8,266,800     86d99417b1d0b26a
rre_shift_SS.lib        8,189,116     2f80938d64b6eef0
rre_shift_TT.lib        8,251,590     25477aa5a25c2f0a
scan_chains.rpt         932           7ad8a954a0e586c3
spares.rpt              159,772       433ff9df2715fa76
tt_hold.rpt             63,415        61b0f831ed6c71a5
======================  ============  ================

The two shift SDC files are the same, because mode shift uses no figure of the grade. ``spares.rpt`` lists the 141
islands, each with its box, its clock (133 on dfi_clk, 8 on hclk) and its 14 cells with their places, and the eight
revision tie pairs with the tie that each bit is strapped to, which read 0x01. The Liberty read-back passed 9 of 9.
Model less layout slack at each port:

==============================  ======================  ==================
Models                          Setup                   Hold
==============================  ======================  ==================
func SS / TT / FF, DDR5-6800    -299.3 to +0.1 ps       -2.2 to +0.1 ps
func SS / TT / FF, DDR5-8000    -299.3 to +0.1 ps       -2.2 to +0.1 ps
shift SS / TT / FF              -5.7 to +0.0 ps         -6.1 to +0.1 ps
==============================  ======================  ==================

The low end of the func setup range is scan_out, which the models time without its bound, and the low ends of the
hold ranges are the guards of 2 and 6 ps. The TT hold report gives +17.8 ps in mode func at DDR5-6800, +16.6 ps at
DDR5-8000 and +26.0 ps in mode shift.

CI (``.ci/run``) passed on a clean clone of 853ad7e in 8.9 minutes, with the spare and revision strap checks and
their bad inputs on the placed design. Commits after 3d07a7c change documents and run records only.
