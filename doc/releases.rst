Releases
========

Each release of ``rre`` is a commit of this repository, signed off by a release run whose record is in ``runs/``. A fresh clone has no tags, so a release is named by its commit. Every rebuild below starts from a fresh clone (``git clone``, then ``git checkout COMMIT``) and writes its products to ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Release
     - Commit
     - Release run
     - Content
   * - 3.0
     - 81f8775
     - r46
     - The second base: release 2.2's change folded into the RTL (ID 0x52524510), clock gates on the macros and on idle register banks, the tree's large drivers on their rails' via stacks and supply straps in the macro channels; workload power at most 86.24 mW and static drop at most 1.2% at DDR5-8000. Same outline and pins as release 2.1. Current release.
   * - 2.2
     - 745f39c
     - r36
     - Release 2.1 changed in its metal layers alone: revision byte 0x02 and reset values of the recovery sequence that cover the DRAM times at DDR5-8000.
   * - 2.1
     - 3d07a7c
     - r31
     - Spare-cell islands and a revision byte that a metal-only change can alter. Base layers of release 2.2.
   * - 2.0
     - 79f4b16
     - r28
     - Signed off at both speed grades, DDR5-6800 and DDR5-8000.
   * - 1.1
     - b513d9f
     - r24
     - An ECO on release 1.0.
   * - 1.0
     - c2abd1a
     - r20
     - First release.

The head of the main line may hold commits above the current release. It now holds release 3.0's sources with the recovery mends of design review cases 66 to 76, laid out anew and signed off in run r49 but not released, so release 3.0 is rebuilt from its own commit as below.

Release 3.0
-----------

To rebuild release 3.0, its sign-off at both grades and its hand-off folder, ``build/rre/handoff/``::

    git checkout 81f8775
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r46 THREADS=8

This took 120 minutes on 8 cores from a fresh clone with an empty home folder (run r46). The sign-off checks the
goals of release 3.0 and compares the figures with the record of run r45, whose figures and breakdowns run r46
repeated. The folder holds the
files of release 2.1's folder, built from the new layout: GDS, LEF, netlist, a SPEF of each corner, the SDC of each
mode at each grade, a timing model of each mode at SS, TT and FF, the hold-cell, TT hold, clock tree, pin, scan chain
and spare-cell reports, the Liberty read-back and the manifest. Its LEF and pin report equal release 2.1's byte for
byte. Its spare report lists the 141 islands and the revision straps (byte 0x10) that a metal-only change would use; no such change of release 3.0 has been made.

Release 2.2
-----------

To rebuild release 2.1's layout and release 2.2's, the sign-off of all four configurations and both hand-off folders, ``build/rre/handoff/`` (release 2.1) and ``build/rre_metal/handoff/`` (release 2.2)::

    git checkout 745f39c
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r36 THREADS=8
    make eco-handoff RUN=r36 THREADS=8

This takes about 106 minutes on 8 cores (run r36). Release 2.2's folder holds the files of release 2.1's folder, built from the changed layout, and three more: ``eco.rpt``, the report of the change (the changed bits with the nets they left and took, the 26 nets rerouted with their layers, the spares used with island and place, the masks that changed and the spares left), ``masks.rpt``, the per-layer comparison of the GDS with release 2.1's, and ``eco_hold.rpt``, the hold at FF on each rewired pin. Its LEF holds the same pins, shapes and obstructions as release 2.1's, with the supply pins listed first. Its GDS differs from release 2.1's in M2 to M7 and V1 to V6 alone.

Release 2.1
-----------

To rebuild release 2.1, its sign-off at both grades and its hand-off folder, ``build/rre/handoff/``::

    git checkout 3d07a7c
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r31 THREADS=8

The folder holds the GDS, LEF, netlist, a SPEF of each corner, the SDC of each mode at each grade, a timing model of each mode at SS, TT and FF, valid at both grades, the hold-cell, TT hold, clock tree, pin and scan chain reports, the spare-cell report (``spares.rpt``: each island's place, clock and cells, and each revision bit's tie pair and strap), the read-back of the models against the flat layout at both grades, and a manifest of every file with its commit and run.

Release 2.0
-----------

To rebuild release 2.0, its sign-off at both grades and its hand-off folder, ``build/rre/handoff/``::

    git checkout 79f4b16
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r28 THREADS=8

From a fresh clone these commands gave SIGNOFF PASS for both configurations, the own checks and the read-back as in r28, a DEF identical to r28's, and a hand-off folder whose 21 other files equal r28's byte for byte. The GDS differs only in the time stamps of its library and cell headers (run r32).

Release 1.1
-----------

To rebuild release 1.1's layout and hand-off folder, ``build/rre_eco/handoff/``::

    git checkout b513d9f
    make eco THREADS=8
    make eco-handoff RUN=r24 THREADS=8

``make eco`` builds release 1.0's layout in ``build/rre`` and then the ECO's layout in ``build/rre_eco``. From a fresh clone this gave DEF files identical to r24's for both layouts, and a hand-off folder whose 19 other files equal r24's byte for byte (run r27).

Release 1.0
-----------

To rebuild release 1.0's layout and hand-off folder, ``build/rre/handoff/``::

    git checkout c2abd1a
    make final views THREADS=8
    make handoff RUN=r20 THREADS=8

Release 1.0's layout is also the first stage of release 1.1's rebuild, which gave a DEF identical to r20's.

The lock check
--------------

The sign-off command's lock check compares the commit's limit files with the lock in force when you run it, which now holds the limits of both speed grades alone. At commit 81f8775 it passed in the release run r46. At commits 745f39c and 3d07a7c the lock check passes against it (``signoff run --only lock`` of ``rre`` at both and of ``rre_metal`` at 745f39c). Release 1.0 lacks the DDR5-8000 limits, so the lock check fails at c2abd1a (checked the same way), and b513d9f lacks the same file; the rest of the sign-off rebuilds as in r24 and r20.
