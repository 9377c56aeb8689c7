The DDR5-8000 test on release 2.1's RTL
=======================================

The patched bench of release 2.2 adds the test grade_8000 (*Verification*, section The patched bench of release 2.2).
``make eco-bench-before`` at commit 5fa5707 ran it alone at 1.000 ns with the patched bench and model on release 2.1's
RTL (``rtl/``, reset values TRP 13, TRFC 250, ACT_GAP 5, REOPEN_WAIT 28, GUARD 40), in the four-state simulator. The
run failed, as it must, with 56 mismatches (responder A 26, responder B 5, model A 16, model B 6, bench 3). The first
line of each DRAM time::

    MISMATCH A cycle 348: ACT to bank 32 9 clocks early for precharge
    MISMATCH A cycle 353: ACT to bank 33 only 20 clocks after an ACT to its bank group, tRRD_L is 24 clocks
    MISMATCH A cycle 368: ACT to bank 36 is the fifth to rank 1 in 80 clocks, tFAW is 95 clocks
    MISMATCH A cycle 402: PRE to bank 40 only 116 clocks after its ACT
    MISMATCH A cycle 3797: REF 8 clocks early for precharge
    MISMATCH A cycle 4048: ACT to rank 1 only 1003 clocks after REF, tRFC1 is 1176 clocks
    MISMATCH A cycle 4198: ACT to bank 40 1 clocks early for precharge
    MISMATCH B cycle 1300: PREA to rank 1 only 1118 clocks after its self-refresh exit, tXS is 1219 clocks
    RESULT grade_8000: 56 mismatches (bench 3, model A 16, model B 6, responder A 26, responder B 5)
    BENCH FAIL

Every line is a sequencer row against a DRAM time: tRP after precharge all (TRP 13 gives 55 DRAM clocks of 250 ps
against 64), tRRD_L and tFAW in the reopen (ACT_GAP 5), tRAS from the last reopening ACT to the replayed precharge
(REOPEN_WAIT 28), tRP ahead of the refresh, tRFC1 after it (TRFC 250), tWR + tRP from the replayed write to the
first activate after the resume (GUARD 40, short by one clock with the write in slot 2) and tXS after a self-refresh
exit (TRFC 250 + 9 cycles). No line is about tRCD, which REOPEN_WAIT 28 still covers (design review 59). The
two-state simulator gave the same lines about 5 cycles earlier. Subchannel B's rank 0 also broke tRP first, at
cycle 710.

The same test on the patched copy (``make eco-bench`` at 5fa5707, in the entry
``+test=latencies,registers,grade_8000 +period_ns=1.0``) passed with 0 mismatches in both simulators, with these
margins of the sequencer over the DRAM:

==============================  =============  ============  ==========
Time                            Sequencer      Needed        Margin
==============================  =============  ============  ==========
tRP, precharge all to ACT       67 clocks      64 clocks     0.75 ns
tRRD_L                          24 clocks      23.52 clocks  0.12 ns
tFAW                            96 clocks      94.08 clocks  0.48 ns
tRAS, reopen to precharge       136 clocks     132 clocks    1 ns
tRFC1                           1,187 clocks   1,176 clocks  2.75 ns
tXS, exit in slot 3             1,222 clocks   1,218.4       0.9 ns
tWR + tRP, guard                217 clocks     182 clocks    8.75 ns
==============================  =============  ============  ==========

Every other entry of the patched bench passed in both simulators (12 of 12 entries). With TRFC 295 in the patched
RTL, model and bench (``make eco-bench-selftest``), the test failed on tXS alone:
``MISMATCH B cycle 2030: PREA to rank 1 only 1218 clocks after its self-refresh exit, tXS is 1219 clocks``.
