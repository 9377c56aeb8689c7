Record run on the layout with the spare retie after routing
===========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the working folder at commit 98b0f51 (the
spare retie of commit 9ca7cac in the routing stage only) built the layout from synthesis to GDS and ran the whole
sign-off of ``rre`` and ``rre_8000``, the own checks at both grades and the bad inputs of the mask comparison and of
the spare check with a bit table. It took 59.8 minutes on 8 threads and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 11 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

Both goals of ``signoff/rre_8000.toml`` passed (``power_mw`` 85.008, ``ir_drop_pct`` 0.814 on VDD). The figures
written to ``runs/signoff.csv`` equalled r42's to the last digit but for ``setup_slack_ns`` of DDR5-8000 (0.062453).
The own checks read dfi_clk insertion 286.9 ps and skew 35.0 ps at SS, 176.5 and 25.1 ps at FF, port registers
within 17.5 ps (SS) of the mean arrival, and hold at FF on the macro pins 16.6 ps at worst (61 pins below 25 ps).

What it decided
---------------

While it ran, ``.ci/run`` on a fresh clone of commit 98b0f51 with an empty home folder failed after 686 s in the
spare check, which CI runs on the placed design::

    FAIL every spare flop is clocked by its region's clock, dfi_clk or hclk (2 off: spare_127_flop0 on hclk,
    4 of 5 nearest registers not, spare_127_flop1 on hclk, 4 of 5 nearest registers not)

The retie of commit 9ca7cac ran only in the routing stage, so the final layout passed and the placed one did not.
Commit 82bc4c2 runs the same retie at the end of placement too, after the last legalization there, which changes the
clock tree's sinks and so the layout from placement on. This run's figures were therefore not committed; run r45
wrote them again on the changed layout.
