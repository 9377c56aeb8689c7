Release run with the record, refused
====================================

In a fresh clone of commit 0ff164b under ``/work``, with an empty home folder and nothing but the system's path in
the environment, the release was started with the figures to be written in the same run::

    make signoff SIGNOFF_FLAGS="--release --record" THREADS=8 && make handoff RUN=r43 THREADS=8

The flow built the layout from synthesis to GDS in about 8 minutes, and its final DEF was identical to that of the
working folder at commit 9ca7cac. The sign-off command then refused both configurations before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` went on, as it runs every part, with the own checks (11 of 11 and 2 of 2 passed) and the bad inputs
of the mask comparison and of the spare check with a bit table (``spares_table_wired`` now passed the allowed
change, as it must, with the spare retie), and exited 2 after 595 s, so the hand-off did not
run.

The layout had changed after the closing run r42 (the spare retie of commit 9ca7cac), so ``runs/signoff.csv`` held
the baseline's figures. This run decided that the figures are written first by a run of their own in the working
folder (r44), and the release run (r45) then compares with them.
