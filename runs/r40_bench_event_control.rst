Sign-off with the bench's shared event control
==============================================

Run r38 found the bench's twelve entries at 46.2 and 52.4 s in sign-off's two-state simulator, over the bench's bar
of 40 s. The code that this simulator generated for the bench held 487 wait triggers. Of these, 478 came from one
line, ``wait (ahb_done > id)`` in the automatic bus task ``ahb_access``: each call of the task is inlined with a local
``id`` of its own, so each call got its own trigger, and every step evaluated all of them. Commit 438015a makes the
task wait on one event control that every call shares, ``while (ahb_done <= id) @(ahb_done);``. That leaves 10
triggers. Both statements wake the task in the same step and region, when the response count passes ``id``.

Before the sign-off, the new bench was compiled with sign-off's own command for the two-state simulator and each of
the twelve entries was run once with r38's plusargs. Each printed the same output as in r38, line for line, with the
same end time, save the path of the testbench in the ``$finish`` line. Together, one after the other on the idle
machine, they took 27.1 s against 50.0 s. ``make bench`` passed 12 of 12 in the four-state simulator.

``make signoff THREADS=8`` then ran in a fresh clone of commit 438015a, with an empty home folder and only ``PATH``,
``HOME`` and ``FLOW_HOME`` set. It took 67 minutes (4,036 s), exited 0 and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rre_8000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

In sign-off the twelve entries took 23.7 s (``rre``) and 28.1 s (``rre_8000``), and the bench check no longer notes
its time. The gate-level runs, the mutants (30 of 30 and 19 of 20, survivor 96 as before) and the coverage (99.84% of
lines, 99.06% of branches) gave r37's results. The gate-level and mutant checks took 1,146 to 1,443 s each against
1,189 to 1,690 s in r38, so the whole run took about as long as r38's. The design and the layout are r37's: the record
check passed 17 of 17 items in both configurations with every figure equal, and the own checks gave r37's clock,
port and TT hold figures. The lock check was not applicable in the clone's folder, as in r38; at commit 438015a it
passed 2 of 2 items in the working folder for both configurations.

``.ci/run`` from a fresh clone of commit 60b86e1 (this record's first commit, whose other changes are documents), with
an empty home folder and only ``PATH`` and ``HOME`` set, exited 0 in 797 s (13.3 minutes) on the same machine, with
no other run going.
