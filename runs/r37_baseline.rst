Baseline sign-off of release 3.0's sources
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit 1509c8a (a working tree whose only other changes were documents and the pipeline model) built the layout of the folded sources with release 2.1's flow, floorplan and clock tree settings, from synthesis to GDS, and ran the whole sign-off of ``rre`` and ``rre_8000``, the own checks at both grades and the bad inputs of the mask comparison and the spare check with a bit table. It took 47 minutes and ended::

    SIGNOFF PASS rre: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rre_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed
    own-checks-6800: 2 passed, 0 failed
    masks_m8_moved: the check failed on the bad input, as it must
    masks_m4_moved: the check passed the allowed change and named it, as it must
    masks_macro_moved: the check failed on the bad input, as it must
    masks_missing_gds: the check failed on the bad input, as it must
    spares_table_wired: the check passed the allowed change and named it, as it must
    spares_table_miswired: the check failed on the bad input, as it must

The record check wrote the baseline's figures to ``runs/signoff.csv``, so it reads "not applicable" in this run. The layout is new: the reset values in the RTL change the register block's netlist, so synthesis, placement, the spare islands and the clock trees all differ from release 2.1's, with the same flow, floorplan and settings. The strap check read 0x52524510, and each of the eight bits moved read back 0x52524511, 12, 14, 18, 00, 30, 50 and 90.

The bench's twelve entries, with the new runs dfi_reset_reads, hreset_reads, reset_config and long_idle joined to them and every run at 1.000 ns at DDR5-8000 counts, passed on the RTL, on the synthesis netlist and on the final netlist from three random starts and from all ones. Mutants gave 30 of 30 and 19 of 20 (survivor 96, as before), and coverage 99.84% of lines and 99.06% of branches. The twelve entries took 31.6 s together in sign-off's two-state simulator (``rtl_simulation_s``, 40 s at most), against 18.2 s before the new runs.

Figures
-------

Release 2.1's figures come from its closing run r30. Its sign-off power ran the bench's older workload, with DDR5-6800 counts at both grades.

=========================================  ========================  ========================
Figure                                     Release 2.1 (r30)         Baseline (r37)
=========================================  ========================  ========================
Setup, func, SS, DDR5-6800 / DDR5-8000     +142.3 / +47.5 ps         +130.2 / +52.7 ps
Hold, func, FF                             +11.7 ps                  +12.7 ps
Hold at TT, func (6800 / 8000) / shift     +17.8 / +16.6 / +26.0 ps  +21.7 / +15.7 / +25.1 ps
dfi_clk insertion, SS / FF                 292.6 / 181.7 ps          286.5 / 179.4 ps
dfi_clk skew, SS / FF                      39.2 / 28.4 ps            31.8 / 27.2 ps
Port registers from the mean arrival, SS   15.6 ps                   17.7 ps
Hold buffers, share of cell area           3.95%                     3.53%
LVT / SLVT cells                           6.2% / 0%                 7.8% / 0%
Utilization, floorplan check               61.22%                    61.27%
Farthest cell from a spare island          10.57 um                  10.80 um
Static drop, DDR5-6800, VDD / VSS          1.39 / 1.50%              1.02 / 0.90%
Static drop, DDR5-8000, VDD / VSS          1.64 / 1.76%              1.19 / 1.05%
Power, DDR5-6800 / DDR5-8000               77.07 / 90.39 mW          76.72 / 90.25 mW
=========================================  ========================  ========================

Power by class
--------------

``make power-breakdown BREAKDOWN_DIR=runs/r37_baseline`` summed each configuration's ``power/instances.tsv`` (``runs/r37_baseline/power_breakdown.txt``, with the table by unit). The columns of release 2.1 come from the same script on the sign-off folders of run r36, which rebuilt release 2.1's layout identical to r30's (``runs/r37_baseline/release_2_1``). The instance table holds each macro's Liberty power. The sign-off total also adds the configuration's power per macro (15.2 mW at DDR5-6800 and 18.0 mW at DDR5-8000), so the totals below are those of the table plus that figure.

==========================  ===============  ===============  ===============  ===============
Class, mW                   2.1, DDR5-6800   r37, DDR5-6800   2.1, DDR5-8000   r37, DDR5-8000
==========================  ===============  ===============  ===============  ===============
Macros, Liberty             33.86            33.86            39.51            39.49
Flip-flops                  13.34            13.41            15.66            15.87
Clock tree buffers          6.55 (463)       6.23 (359)       7.67 (463)       7.30 (359)
Clock gates                 0.53             0.53             0.62             0.61
Hold buffers                0.95             0.90             1.11             1.14
Other logic                 6.36             6.31             7.49             7.52
Spares                      0.28             0.28             0.33             0.33
Macros, per-macro figure    15.20            15.20            18.00            18.00
Total                       77.07            76.72            90.39            90.25
==========================  ===============  ===============  ===============  ===============

The two subchannels take 43% each at both grades, nearly all of it in their macros and flip-flops, and the top level 13%, most of it the clock tree. The new workload at 1.000 ns offers about two thirds as many commands per cycle as the old one, and the power at DDR5-8000 barely moves, because the macros' clock pins and the flip-flops are charged every cycle whatever the traffic.

Drop peaks
----------

``make drop-peaks BREAKDOWN_DIR=runs/r37_baseline`` listed the peaks of each rail with the cells within 3 um, and wrote 8 um tile maps. The worst peaks at DDR5-8000:

========  ==========================  =====================================================================
Rail      Release 2.1 (r36 folders)   Baseline (r37)
========  ==========================  =====================================================================
VDD       11.48 mV, 1.64%, at the     8.34 mV (1.192%) at (46.14, 130.41) um, in subchannel A's channel
          BUFx16f clkbuf_4_6__f at    between the macro columns, 2.3 um from a macro and 1.4 um from the
          (46.71, 19.98) um           BUFx16f clkbuf_leaf_2; 8.33 mV at the pin of A's checkpoint macro
VSS       12.34 mV, 1.76%, the same   7.37 mV (1.053%) at (46.85, 156.06) um, in the same channel; 7.05 mV
          buffer                      at (46.49, 59.94) um in B's channel; 6.96 mV at the BUFx16f
                                      clkbuf_leaf_171 at (118.26, 4.86) um
========  ==========================  =====================================================================

At DDR5-6800 the worst peaks are 7.12 mV on VDD, at A's checkpoint macro, and 6.30 mV on VSS, in A's channel. The DDR5-8000 tile maps read 1 to 5.5 mV over most of the core, 6 to 8.3 mV in the two channels between the macro columns (x 40 to 56 um), and up to 8.3 mV at the tiles of the checkpoint macros' pins.

The baseline's drop at DDR5-8000 is within 1.2% per rail, but by 0.06 mV on VDD, and no change was made for it. The new placement left no large clock buffer at the south end of a channel beside a halo, where release 2.1's peak stood, and the tree builder used 359 buffers against 463. The cause of that peak is still there: a BUFx16f of the tree stands at the west end of the row at y 77.49 um in B's channel, beside a macro's halo, with 7.67 mV (1.10%), and the channels carry the highest tiles of the map.

What this run did not check
---------------------------

The figures through the macros rest on their typical-only Liberty and are estimates, and dynamic drop was not analysed. The run was made in the working tree, not in a fresh clone, and ``make ci`` was measured separately.
