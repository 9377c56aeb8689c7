Alerts absorbed while the precharge-all waits
=============================================

The sources of run :doc:`r48_refresh_wait` armed the alert locator in the whole of the precharge state, also while
the precharge-all row waited for ALERT_n high, tRAS or tRFC and had not been formed, so an alert there, which
*Interface* absorbs into the drain, was taken as a retry (design review case 76). Commit db12ad1 arms the locator in
that state only from the cycle after the row is formed, and this run lays the result out anew from synthesis and signs
it off at both grades. The outline, pins, floorplan and clock-tree settings are release 3.0's, and the revision byte
stays 0x10. The layout is not a release.

Test on the RTL before the change
---------------------------------

Case 11 of the bench run sequencer runs with TRFC 61 and a DRAM of tRFC1 240 and tXS 280 DRAM clocks. A REF of the
scheduler to rank 0 leaves, a two-cycle alert starts 4 cycles after it, and the precharge-all, measured in a pass
without a second alert, leaves 62 cycles after the REF (TRFC + 1), in cycle P. The case then gives a second two-cycle
alert in cycle P - 8 with RETRY_LIMIT 3 and with RETRY_LIMIT 0, one-cycle alerts in cycles P - 4 to P, a two-cycle alert
12 cycles before a precharge-all that waits for tRAS of an ACT in cycle A + 1 (REOPEN_WAIT 60, tRAS 120 DRAM clocks), a
two-cycle alert 12 cycles before the precharge-all of a retry that waits for tRFC of the replayed REF, and a one-cycle
alert in cycle P - 2 with RETRY_LIMIT 0. In a copy of commit 98529ad with ``tb/`` of commit db12ad1, the four-state
simulator ran ``+test=sequencer +case=11`` and failed with 77 mismatches, the first three::

    MISMATCH A cycle 1356: RETRIES_A retries 1, expected 0 to 0
    MISMATCH A cycle 1356: LAST_ALERT_A 049d89a6, expected I 153 s 137 L 157 class 0 width 2
    MISMATCH bench cycle 1356: alert in cycle P - 8: 0 retries, precharge all 87 cycles after the REF, not 0 and 62

With RETRY_LIMIT 0 err_irq then rose with no fatal state due. On the changed RTL the case passes: the alerts in P - 8,
P - 4 and P - 3, in the wait for tRAS and in the retry's wait are absorbed, the precharge-all leaves in P, or in P + 1
after the alert in P - 3, and the alerts in P - 2, P - 1 and P are retries, the first with the precharge-all row gated.
The twelve entries of ``design.json`` pass in both simulators, and ``make bench-selftest`` passes with its two new bad
inputs (commit a044597), which show the model's new checks at the precharge all failing once.

Layout and sign-off
-------------------

The placement of the new netlist gives 147 spare islands (73 grid, 50 control, 22 channel, 2 fill), where the flow
held the layout to 142, so the first placement stopped, and commit 611a89d holds it to 147. ``make check-floorplan``
passed on this layout. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit 611a89d took 56 minutes (3,386 s)
after the layout and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 11 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

The goals of ``signoff/rre_8000.toml`` passed: ``power_mw`` 85.818 (at most 86.24) and ``ir_drop_pct`` 0.868 (at most
1.2). The run wrote its figures to ``runs/signoff.csv``. The mutant check caught 30 of 30 and 19 of 20 (the survivor is
the walk_start mutant of *Verification*, section Mutants, now at line 422 of ``rre_recovery.v``), and the coverage
check read 99.85% of lines and 99.09% of branches.

Figures
-------

Timing figures are the sign-off's, own checks as named:

==================================================  ========================  ========================
Figure                                              Run r48                   This run
==================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000              +122.2 / +55.5 ps         +127.2 / +45.9 ps
Setup, func, TT, DDR5-6800 / DDR5-8000              +207.3 / +145.3 ps        +208.2 / +146.2 ps
Setup, func, FF, DDR5-6800 / DDR5-8000              +250.1 / +188.1 ps        +256.2 / +194.2 ps
Hold, func, SS / TT / FF, DDR5-6800                 +20.7 / +20.1 / +10.8 ps  +25.0 / +22.1 / +12.6 ps
Hold, func, SS / TT / FF, DDR5-8000                 +14.7 / +14.8 / +10.8 ps  +19.0 / +21.4 / +12.6 ps
Setup / hold, shift, SS                             +6.32 ns / +38.9 ps       +6.34 ns / +37.7 ps
Hold at TT (own check), func 6800 / 8000, shift     +16.2 / +10.2 / +22.9 ps  +19.6 / +16.8 / +23.5 ps
dfi_clk insertion, SS / FF (own check)              287.9 / 177.5 ps          285.4 / 172.5 ps
dfi_clk skew, SS / FF (own check)                   31.3 / 26.8 ps            39.3 / 25.4 ps
Port registers from the mean arrival, SS            12.4 ps                   23.6 ps
Hold buffers, share of cell area (own check)        3.81%                     3.76%
Cells after synthesis, placed with spares           55,822, 69,113            55,721, 69,088
Standard-cell area (sign-off)                       10,956.6 um2              10,946.6 um2
Utilization, placed (floorplan check) / routed      61.12% / 66.31%           61.16% / 66.27%
Static drop, DDR5-8000, VDD / VSS                   0.702 / 0.846%            0.868 / 0.841%
Static drop, DDR5-6800, VDD / VSS                   0.593 / 0.719%            0.733 / 0.716%
Power, DDR5-6800 / DDR5-8000                        73.47 / 85.97 mW          73.31 / 85.82 mW
Spare islands, cells, flip-flops                    142, 1,988, 284           147, 2,058, 294
Scan chains 0 to 7, flops                           2098 to 2104, 547         2098 to 2104, 547
==================================================  ========================  ========================

The worst setup path at SS at DDR5-8000 runs inside the open-row table (``pending[61]`` to ``pending[28]``), and at
DDR5-6800 the worst is the output path from the write-data stage to ``dfi_b_wrdata[232]``; the path from
``dfi_a_alert_n`` to the ready register has +166.0 ps at SS at DDR5-6800. The placed cells of this run are the components of
the final DEF less its fill and tap cells, with the spares, ties and macros. Chain 7 inverts and chains 0 to 6 do not, as in run r48. The power at DDR5-8000 is 0.42 mW below its goal, and
the VDD drop peak moved to a clock buffer of the tree's fifth level in the north-west, ``clkbuf_5_5__f__0001_``.

Breakdowns
----------

``make power-breakdown drop-peaks BREAKDOWN_DIR=runs/r49_record`` wrote the files of ``runs/r49_record/`` from this
run. Power at DDR5-8000 by class (mW): macros by Liberty 35.09, flip-flops 15.45, clock tree buffers 7.30 with 487
cells, clock gates 0.84 with 439, hold buffers 1.25, other logic 7.55, spares 0.34, and 18.00 mW of per-macro power.
The drop peaks at DDR5-8000 are 6.08 mV (0.868%) on VDD at ``clkbuf_5_5__f__0001_`` at (17.87, 156.33) um and 5.89 mV
(0.841%) on VSS at the write-data macro of lane 2 of subchannel A at (64.24, 169.87) um. The layout picture
``doc/images/layout.png`` was redrawn from this run's final DEF (``make picture``).

Left open
---------

- No release run and no hand-off folder were made for this layout, and its revision byte is still release 3.0's.
- Where a replayed refresh sets the rise of ready, the bench's model takes the largest D within its bounds that gives
  that cycle (*Verification*, section Limitations).
- The model tells an alert in cycle P - 2, a retry, from an absorbed one by the CA bits of the gated row in cycle P,
  which the specification does not define (*Verification*, section Limitations).
- No ECO or metal-only change was made for this layout, so no such scripts are left outside the build.
