Rebuild of release 2.0
======================

Release 2.0 was rebuilt as a new user would, from a fresh clone of this repository checked out at its commit, with an
empty home folder and the commands that the README gives::

    git checkout 79f4b16
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r28 THREADS=8

The run took 42 minutes (the two commands chained, in the clone under ``/var/cache``) and ended as r28 did::

    SIGNOFF PASS rre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rre_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    liberty check: 9 passed, 0 failed

The lock check passed, because the lock still holds release 2.0's limits and release 1.1's testbench, and the record
check passed 17 of 17 in both configurations against release 2.0's ``runs/signoff.csv``. The final DEF is identical
to r28's. Of the 22 files of the hand-off folder 21 are identical to r28's byte for byte. The GDS has the same size,
and its 1,188 differing bytes all lie in the time stamps of its library and structure headers (records BGNLIB and
BGNSTR), as in the rebuild of release 1.1 (:doc:`r27_rebuild_release_1_1`).

Not run here: ``make ci`` at 79f4b16, which is not part of a release's rebuild.
