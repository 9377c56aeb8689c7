Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of commit b513d9f, followed by
``make eco-handoff RUN=r24``. The run built release 1.0's layout, identical DEF for DEF to that of run r20, and then
the ECO's layout from its routed database, identical to that of :doc:`r23_eco_after_review`. It signed off both
with the release bars, in 51 minutes::

    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 1118 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed

For the ECO the record check compared the run's figures with the rows of ``rre_eco`` in ``runs/signoff.csv``, which
:doc:`r23_eco_after_review` wrote, and all 17 lay within their bounds. The frozen check found no change of ports,
pins, pin order, outline or placement, and only the two new flops as new sinks of the clock tree. The goals read
8 cells added, 0 moved, removed or resized, and 16 nets rerouted. Mutation caught 30 of 30 and 19 of 20, with
survivor 96 (mutant 95 of release 1.0's draw). Coverage was 99.8% of lines and 99.1% of branches.

==========================  ===============  ===============
Figure                      Release 1.0      Release 1.1
                            (r20)            (r24)
==========================  ===============  ===============
setup, func, SS             +107.9 ps        +107.9 ps
setup, func, FF             +255.6 ps        +255.4 ps
setup, shift, SS            +6.36 ns         +6.36 ns
hold, FF                    +12.3 ps         +12.3 ps
hold, TT (own check)        +19.9 ps         +19.8 ps
dfi_clk insertion, SS, FF   295.3, 186.0 ps  295.4, 186.0 ps
dfi_clk skew, SS, FF        37.7, 29.2 ps    37.8, 29.2 ps
static drop, VDD and VSS    1.02%, 0.96%     1.02%, 0.96%
hold cells                  4.05%            4.05%
placed cells                67,624           67,632
power                       77.0 mW          77.0 mW
DRC violations              0                0
==========================  ===============  ===============

Hand-off folder
---------------

``build/rre_eco/handoff/MANIFEST`` lists 20 files, each with commit b513d9f and run r24. The read-back of the six
timing models against the flat layout passed (``liberty check: 6 passed, 0 failed``), with no port kinder than the
layout by more than 1 ps.

=====================  ============  ==================
File                   Bytes         SHA-256 (prefix)
=====================  ============  ==================
clock_tree.rpt         2,622         f0ce957132f07c7b
hold_share.rpt         457           a4367906431fd321
liberty_check.rpt      6,936         0201663a33be69a6
pins.rpt               2,038         7b460df8eb03867d
rre.gds                109,055,228   774c0f537e7a3309
rre.lef                501,374       622995056d3feaae
rre.v                  11,916,188    fdd428383ee27d6e
rre_FF.spef            87,109,303    f24c9220faf7ce06
rre_SS.spef            87,109,114    9c429083408ed010
rre_TT.spef            87,109,094    7d764a998cb11a38
rre_func.sdc           1,464,107     1b4dbbe10656d175
rre_func_FF.lib        8,108,387     1d573cc587c169a8
rre_func_SS.lib        8,077,378     6066e195fa4458b8
rre_func_TT.lib        8,139,067     cf27f4abe284df03
rre_shift.sdc          2,719,397     6b48084d59f87e51
rre_shift_FF.lib       8,223,031     c6c8495e14a1ce58
rre_shift_SS.lib       8,150,772     2edf4327f4c1d926
rre_shift_TT.lib       8,192,709     afbb0d2950775a44
scan_chains.rpt        859           21501410e4e107dd
tt_hold.rpt            33,147        4f247088594a0e0b
=====================  ============  ==================

The GDS differs in its bytes from one built in another folder at the same commit, and the other files do not.
