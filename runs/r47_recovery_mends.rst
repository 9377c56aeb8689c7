Recovery mends on release 3.0
=============================

Release 3.0 did nine things wrong at its ports, in the recovery sequencer and the alert locator (design review cases
66 to 74). Commit 75bdeac mends them in one RTL change, and this run lays the result out anew from synthesis and signs
it off at both grades. The outline, pins, floorplan, clock-tree settings and flow are release 3.0's, and the revision
byte stays 0x10. The layout is not a release.

Tests on release 3.0's RTL
--------------------------

The bench of commit 75bdeac has a run sequencer with one case for each defect, which runs in the entry of the run
retry since commit 7ead0cd. In a copy of commit 0f0d34a (release 3.0's RTL) with ``tb/`` of that commit, the
four-state simulator ran ``+test=sequencer +case=N`` for each case. Every case failed, with the defect's own symptom
as its first or second line:

====  ==========  =============================================================================================
Case  Mismatches  First line of the defect on release 3.0's RTL
====  ==========  =============================================================================================
1     49          reopen 1 of 1 expected bank 15 row 22636 ... seen cs_n 11111111 (the alert in R - 3 started a
                  new recovery)
2     5           PRE to bank 3 only 36 clocks after its ACT
3     3           PREA to rank 1 only 493 clocks after REF, tRFC1 is 1000 clocks
4     5           PREA to bank 5 only 100 clocks after its ACT
5     2           1 refreshes sent, at least 2 owed
6     37          subchannel 0 chip select low 18 cycles after the alert
7     40          write beat 4 carries a029de20143f781a8490, not its own data
8     4           ALERTS_A parity count 0, expected 1 to 1
9     80          err_irq 0 with the fatal state 1
====  ==========  =============================================================================================

On the mended RTL every case passes, and so do the twelve entries of ``design.json`` in both simulators and
``make bench-selftest``. The failures above also show each new check of the bench failing once on a bad input: the
model's bounds on the precharge all after the last ACT and refresh (case 4 also reports ``precharge all 25 cycles
after an ACT, REOPEN_WAIT + 1 is 34``), its exact count of the refreshes owed (case 5), the fatal bound (case 9) and
the write data in the fatal state (case 7), and the DRAM model's tRAS on PRE all (case 4).

Layout and sign-off
-------------------

``make final THREADS=8`` built the layout from synthesis to GDS in 6 minutes. Global routing had no overflow and
detailed routing no violation, and the final stage timed +34.1 ps of setup at SS and +11.5 ps of hold at FF at
DDR5-8000. The worst path is a DFI output (``dfi_b_wrdata[20]``), as in release 3.0.

A first ``make signoff THREADS=8`` stopped in the design group, ``bench/runs: 13 runs (at most 12)``, because the
sequencer cases then had an entry of their own. With them in the entry of the run retry (commit 7ead0cd), the second
run passed every group of ``rre`` but the record check, whose figures of run :doc:`r45_record` no longer held
(``excepted_endpoints: 16236, recorded as 16188``). The layout moves the recorded figures, so
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` then ran in the working folder at commit 7ead0cd, in 57 minutes
(3,423 s) with only short simulations beside it, and ended::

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

Commit 1e189ec, after this run, changed only a printed coverage line of the bench. The goals of
``signoff/rre_8000.toml`` passed: ``power_mw`` 85.671 (at most 86.24) and ``ir_drop_pct`` 0.841 (at most
1.2). The run wrote its figures to ``runs/signoff.csv``, committed with this record. The mutant check caught 30 of 30
and 19 of 20 (the survivor is the walk_start mutant of *Verification*, section Mutants), and the coverage check read
99.85% of lines and 99.09% of branches.

Figures
-------

Timing figures are the sign-off's, own checks as named:

==================================================  ========================  ========================
Figure                                              Release 3.0 (r45, r46)    This run
==================================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000              +143.8 / +48.5 ps         +132.9 / +53.1 ps
Setup, func, TT, DDR5-6800 / DDR5-8000              +224.6 / +162.6 ps        +216.5 / +154.5 ps
Setup, func, FF, DDR5-6800 / DDR5-8000              +261.5 / +199.5 ps        +264.5 / +202.5 ps
Hold, func, SS / TT / FF, DDR5-6800                 +17.3 / +17.8 / +10.7 ps  +23.5 / +23.0 / +10.9 ps
Hold, func, SS / TT / FF, DDR5-8000                 +11.3 / +11.8 / +10.7 ps  +17.5 / +17.9 / +10.9 ps
Setup / hold, shift, SS                             +6.34 ns / +38.6 ps       +6.32 ns / +31.3 ps
Hold at TT (own check), func 6800 / 8000, shift     +15.2 / +9.2 / +23.5 ps   +23.2 / +20.2 / +18.5 ps
dfi_clk insertion, SS / FF (own check)              290.6 / 181.8 ps          303.0 / 187.4 ps
dfi_clk skew, SS / FF (own check)                   33.2 / 29.0 ps            42.7 / 32.5 ps
Port registers from the mean arrival, SS            16.5 ps                   22.5 ps
Hold buffers, share of cell area (own check)        3.20%                     4.16%
Cells after synthesis, placed with spares           55,143, 67,177            55,844, 69,268
Standard-cell area (sign-off)                       10,759.7 um2              10,939.3 um2
Utilization, placed (floorplan check) / routed      60.82% / 65.5%            61.15% / 66.24%
Static drop, DDR5-8000, VDD / VSS                   0.844 / 0.884%            0.791 / 0.841%
Static drop, DDR5-6800, VDD / VSS                   0.713 / 0.735%            0.663 / 0.717%
Power, DDR5-6800 / DDR5-8000                        72.80 / 85.15 mW          73.21 / 85.67 mW
Scan chains 0 to 7, flops                           2093 to 2095, 547         2098 to 2104, 547
==================================================  ========================  ========================

The new registers (a 10-bit and a 7-bit timer, the refresh, idle-row and resume flags and the pulse flag, per
subchannel) and the gates around them, with the larger share of hold buffers, add 0.5 mW at DDR5-8000 and 180 um2 of
cells. The alert pin now also reaches the ready register through one gate. The placer put that register within 8 um
of the alert register, and the sign-off's timing passed with it. Chains 0 to 6 no longer invert and chain 7 does, so
release 3.0's scan patterns do not serve this layout.

Breakdowns
----------

``make power-breakdown drop-peaks BREAKDOWN_DIR=runs/r47_record`` wrote the files of ``runs/r47_record/`` from this
run, after ``scripts/power_breakdown.py`` was changed to take the slightly negative internal power that one AND3
(``u_subch_a/_44423_``, -1.4 pW) reads from its Liberty tables. Power at DDR5-8000 by class (mW): macros by Liberty
35.09, flip-flops 15.49, clock tree buffers 7.38 with 545 cells, clock gates 0.87 with 439, hold buffers 1.42, other
logic 7.10, spares 0.33, and 18.00 mW of per-macro power. The drop peaks at DDR5-8000 are 5.53 mV (0.791%) on VDD at
BUFx12f ``clkbuf_leaf_86__0001_`` at (17.87, 117.99) um and 5.89 mV (0.841%) on VSS at the write-data macro of lane 2
of subchannel A, at (64.24, 169.87) um. The layout picture ``doc/images/layout.png`` was redrawn from this run's final
DEF (``make picture``).

Left open
---------

- No release run and no hand-off folder were made for this layout, and its revision byte is still release 3.0's.
- The bench's coverage line of a retry at the end of the guard and its D of a retry after row D rest on the model's
  bounds of D (*Verification*, section Limitations).
- A REF of the scheduler in rows s to L is replayed, and the guard does not cover tRFC, so a scheduler command to that
  rank in the first rows after the resume can break tRFC after the replayed REF. This was found by reasoning about
  the replay and is not tested.
