Sign-off of release 3.0's sources from a fresh clone
====================================================

The baseline of release 3.0's sources was built and signed off as a new user would, from a fresh clone of this
repository at commit 42b1b9e, in a folder under ``/var/cache``, with an empty home folder and only ``PATH``, ``HOME``
and ``FLOW_HOME`` in the environment::

    make signoff THREADS=8

The run took 69 minutes (4,132 s) and exited 0. It ended::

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

The sign-off command reads the lock from a fixed place beside the repository's folder, which the clone's folder does
not have, so the lock check was not applicable in this run. ``signoff run signoff/rre.toml --only lock`` and the same
for ``signoff/rre_8000.toml``, run in the working folder at the same commit, passed 2 of 2 items each.

The record check passed 17 of 17 items in both configurations against the figures that r37 wrote to
``runs/signoff.csv``, and every one of them equals r37's to the last digit: setup +130.2 ps (DDR5-6800) and +52.7 ps
(DDR5-8000) at SS, hold +12.7 ps at FF, 68,547 placed cells, 547,871 um of wire, 76.72 and 90.25 mW. The own checks
gave r37's figures too (insertion 286.5 ps, skew 31.8 ps, port registers 17.7 ps, TT hold +21.7 / +15.7 / +25.1 ps).
``make power-breakdown drop-peaks`` on this run's sign-off folders wrote files identical byte for byte to those of
r37 in ``runs/r37_baseline/``.

Bench time
----------

The bench passed 17 of 17 items in both configurations, but its twelve entries took 46.2 s (``rre``) and 52.4 s
(``rre_8000``) together in sign-off's two-state simulator, against 31.6 s in r37 and the 40 s that the bench is held
to. The sign-off notes this ("over 40 s makes gatesim and mutants slow") and passes. Run alone and one after the
other on the idle machine, the same twelve commands took 50.0 s. The machine of this run is slower than r37's in
every step: the whole sign-off took 69 minutes against 47. A profile of the resets run (``perf record``) puts about
40% of its time in the simulator's scheduling of the testbench's event controls, and no single function of the
design or the testbench above 2%. The entries with the resets runs at three clock settings take about 23 s of the
50 s. The cause was found in the testbench and mended afterwards (:doc:`r40_bench_event_control`).

CI
--

``.ci/run`` from a fresh clone of 42b1b9e, with an empty home folder and only ``PATH`` and ``HOME`` set, on the same
machine after the sign-off, exited 0 in 851 s (14.2 minutes), within the 20 minutes that CI is held to. Two short
jobs ran beside it for about a minute: the breakdowns above and the lock check. The same command took 532 s at
commit a12ea81 on r37's machine.

What this run did not check
---------------------------

No hand-off folder was written (``make handoff``), since the baseline is not a release. The DEF of r37 was not kept,
so the two layouts were compared through the recorded figures and the breakdowns, not file by file.
