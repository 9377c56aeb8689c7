Rebuild of release 1.1 from a fresh clone
=========================================

Releases 1.0 and 1.1 are no longer built by the main line, so their rebuild was tried as a new user would, in a
fresh clone with an empty home folder::

    git clone ... && git checkout b513d9f
    make eco THREADS=8
    make eco-handoff RUN=rebuild THREADS=8

``make eco`` built release 1.0's layout and then release 1.1's ECO layout and views in 4.4 minutes. Both final DEF
files are identical to those of the release run r24. The hand-off folder listed 20 files, and 19 of them equal r24's
byte for byte (sizes and SHA-256 in the manifests). The GDS has the same size and differs only in the BGNLIB record
and 180 BGNSTR records, which hold the time at which each library and cell was written. Its Liberty read-back passed
6 of 6.

The sign-off command's lock check at b513d9f and at c2abd1a fails against the lock of release 2.0::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 4 locked files are missing or changed: signoff/rre_8000.limits.toml, tb/rre_tb.sv

The lock now holds the DDR5-8000 limits, which those commits lack, and release 1.1's testbench, where those
commits keep release 1.0's (release 1.1's bench changes stood there as a patch). The README says so beside the
rebuild commands. The whole sign-off of the old commits was not run again here.
