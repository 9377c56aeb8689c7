Closing sign-off of the metal-only change
=========================================

``make eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit f8d71df with the working tree of 4eea67e (the
hand-off report, the TRFC 295 case and the CI targets, none of which the run uses) rebuilt nothing of release 2.1's
layout in ``build/rre`` (every stage's inputs unchanged since r30), applied the patch, synthesized the patched copy,
ran the four steps of the change and the final stage, wrote the views, and ran the whole sign-off of both
configurations of the change and the own checks of the changed layout. It took 44 minutes and ended::

    SIGNOFF PASS rre_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_metal_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    PASS masks: only M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 changed, all allowed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    eco_spare_miswired: the check failed on the bad input, as it must

The record check wrote the 15 figures of each configuration to ``runs/signoff.csv``. Lines of ``rre_metal``
(``rre_metal_8000`` gave the same verdicts)::

    PASS  frozen       11 of 11 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 1089 s
            note: survivor 96 (control): .../rre_metal/src/rtl/rre_recovery.v:362: bit 0 of a constant inverted in 'if (drain_fatal) begin', in the logic of u_subch_b.u_recovery.walk_start
    PASS  goals        7 of 7 items passed, 0 s

The goals' items read cells_added 0, cells_removed 0, cells_moved 0 and cells_resized 0 (each at most 0) and
nets_rerouted 26 (at most 26), beside the locked throughput and die-area goals.

The bench, gate-level, RTL and equivalence checks ran the patched copy: its twelve entries, the test grade_8000 among
them, passed on the RTL, on the patched synthesis netlist and on the changed layout's netlist from three random
starts and from all ones. Mutant 96 is release 2.1's survivor (*Verification*, section Mutants).

Figures against release 2.1 (run r30), at the same grade:

==================================  ======================  ======================
Figure                              Release 2.1 (r30)       This change (r35)
==================================  ======================  ======================
setup, func, SS, DDR5-6800          +142.3 ps               +144.2 ps
setup, func, SS, DDR5-8000          +47.5 ps                +47.5 ps
hold, func, SS, DDR5-6800 / 8000    +26.1 / +20.1 ps        +23.9 / +17.9 ps
hold, FF                            +11.7 ps                +11.7 ps
hold at TT (own), func / shift      +16.6 / +26.0 ps        +16.6 / +26.0 ps
dfi_clk insertion, skew, SS         292.6, 39.2 ps          292.6, 39.2 ps
port registers, SS / FF             15.6 / 14.6 ps          15.6 / 14.6 ps
hold-cell share, SLVT share         3.95%, 0%               3.95%, 0%
static drop VDD / VSS, DDR5-6800    1.39% / 1.50%           1.39% / 1.50%
static drop VDD / VSS, DDR5-8000    1.64% / 1.76%           1.64% / 1.76%
power, workload, 6800 / 8000        77.07 / 90.39 mW        77.07 / 90.39 mW
worst hold on a rewired pin, FF                             +27.0 ps (trfc[6] D)
spare check, largest distance       10.57 um                10.57 um
revision byte                       0x01                    0x02
==================================  ======================  ======================

The port figures at SS moved by 2.2 ps both ways (DFI input setup and hold 2.2 ps less, output setup and hold
2.2 ps more at DDR5-6800, and the output setup at DDR5-8000 from +80.3 to +82.5 ps), while the mean dfi_clk arrival
(270.1 ps at SS) and every figure at TT and FF stayed. The sign-off command takes the port budgets from the clock
pin nearest the mean arrival, and that pin changed from ``u_subch_b/u_cmd_path.read_history[79]`` to
``u_subch_b/u_write_tracker.gen_entry[16].index[1]`` (effective SDC of the func SS timing), whose arrival differs by
about 2 ps: the extraction of the changed layout moved some arrivals by fractions of a picosecond. The hclk port
registers moved by 0.1 ps, the only clock figure that changed, from the new wires beside the register block.
