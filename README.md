# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle and records what it sends. When the DRAM raises ALERT_n for a CA parity or write-CRC error, it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The layout of release 3.0, runs r45 and r46 (die 125.6 x 198.2 um): macros outlined, placed cells in grey and clock wires in colour. Subchannel A takes the north half and B the south, each with six 128x64 window macros in two columns facing the DFI pins on the west edge and a 64x28 checkpoint in the east centre.

## Status

Release 3.0 (commit 81f8775, run r46) is the current release, signed off at both grades. Earlier releases are 2.2 (745f39c), 2.1 (3d07a7c), 2.0 (79f4b16), 1.1 (b513d9f) and 1.0 (c2abd1a); each is rebuilt from its commit as [Releases](doc/releases.rst) describes.

Release 3.0 folds release 2.2's reset values into the RTL; the ID reads 0x52524510. Each of the 14 macros takes its clock through its own clock gate in the place of the tree's leaf buffer, enabled in the cycles in which it is read or written; the dfi_clk side's configuration copy, the held status words and the hclk status copies have clock gates enabled by every load, clear and reset. The tree takes BUFx12f beside BUFx16f and BUFx24, the large clock drivers and leaf-driving gates stand on their rails' via stacks and away from row ends beside halos (a placement rule of the flow, checked in CI and by an own check), and the channels between the macro columns have supply straps. `signoff/rre_8000.toml` holds the goals of release 3.0: workload power at most 86.24 mW and static drop at most 1.2% at DDR5-8000. The outline and pins are release 2.1's (the same LEF).

Run r46 (`make signoff SIGNOFF_FLAGS=--release THREADS=8`, then `make handoff RUN=r46 THREADS=8`, in a fresh clone of 81f8775 with an empty home folder, 120 minutes) ended "SIGNOFF PASS rre: 30 passed" and "SIGNOFF PASS rre_8000: 30 passed", with the goals and the record check against run r45 passed, the own checks 11 of 11 at DDR5-8000 and 2 of 2 at DDR5-6800, the bad inputs of the mask and spare-table checks failing and passing as they must, and the Liberty read-back of the hand-off folder 9 of 9. Its figures and breakdowns equal those of run r45 (`make signoff SIGNOFF_FLAGS=--record THREADS=8` at 82bc4c2, the same RTL, constraints and flow). `signoff/pending` is empty and `tb/` equals the locked bench.

## Targets

Figures of the release run r46 at commit 81f8775 (equal to those of run r45 at 82bc4c2), against the baseline r37 at commit 1509c8a.

| Target | Specification | DDR5-6800 (`rre`) | DDR5-8000 (`rre_8000`) |
|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure) | the same design |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +143.8 / +224.6 / +261.5 ps | +48.5 / +162.6 / +199.5 ps |
| Hold, func, SS / TT / FF | no negative slack | +17.3 / +17.8 / +10.7 ps | +11.3 / +11.8 / +10.7 ps |
| Setup / hold, shift, SS | no negative slack | +6.34 ns / +38.6 ps | the same |
| Hold at TT (own check), func / shift | no negative slack | +15.2 / +23.5 ps | +9.2 / +23.5 ps |
| Hold buffers and delay cells | at most 10% of cell area | 3.20% (own check) | one layout |
| dfi_clk insertion delay, skew | at most 350 ps, 80 ps | 290.6 and 33.2 ps at SS, 181.8 and 29.0 ps at FF (own check; r37 at SS: 286.5, 31.8 ps) | the same |
| Port registers against the mean clock arrival | within 30 ps | 16.5 ps at SS (own check) | the same |
| SLVT cells | at most 25% of cells | 0% (own check) | one layout |
| Static IR drop | 2% per rail | VDD 0.71%, VSS 0.74% | VDD 0.84%, VSS 0.88%; goal 1.2% (r37 1.19%, 1.05%) |
| Workload power | no limit; goal 86.24 mW at DDR5-8000 | 72.80 mW (r37 76.72) | 85.15 mW (r37 90.25) |
| Die area | at most 24,900 um2 | 24,892 um2, release 1.0's outline and pins | the same |
| Utilization | at most 62% by the floorplan check | 60.82% placed (CI at 82bc4c2), 65.5% routed | one layout |
| Mutants, coverage | 26/30, 14/20; 90% lines and branches | 30/30, 19/20; 99.8% and 99.1% | the same bench |

The power and drop breakdowns by cell class, unit and peak, at both grades, are in `runs/r45_record/` and [run r45](runs/r45_record.rst), and those of the release run [r46](runs/r46_release_3_0.rst) equal them byte for byte; the baseline's are in `runs/r37_baseline/`.

## Open items

- The DDR5-8000 sign-off holds under the assumption that the PHY's DFI budgets scale with the period (65% of it). The PHY's DDR5-8000 figures have not been seen.
- Only the 1.000 ns entry (latencies, registers, grade_8000) and the power workload run at DDR5-8000 counts. The other runs keep DDR5-6800 settings and fail at 1.000 ns on their own rows, and pattern A breaks the bench's tFAW at DDR5-6800 counts, where that check is off.
- The TRFC 295 bad input fails on the model's reopen timing, not on the DRAM model's tXS check, because the reference model keeps 296.
- The pipeline model, with its one write, cannot show that the scheduler's write-after-read distance is needed; the message model and the bench do. That distance stays a rule for the scheduler.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates; the macro gates' saving rests on the sign-off's per-macro power and the workload's enables. Dynamic drop was not analysed. The drop estimate before routing (`make estimate-drop`) reads other values at the macro pins than the sign-off, so it serves to compare placements, not to sign off.
- A mutant that only holds a clock gate open changes power alone and no output the bench compares; [Verification](doc/verification.rst), section Clock gates of release 3.0, names the run that sees it. One control mutant survives (19 of 20, the bar is 14).
- The block has 55,143 cells after synthesis and 67,177 placed cells with the spares (run r45), above the first estimate of 50,000, in the frozen outline.
- The six flip-flops of the reset synchronizers and the 282 spare flip-flops stay off the scan chains.

## Building and testing

The test command, which CI runs on every landing, is below. `.ci/run` passed from a fresh clone of commit beb93f0 with an empty home folder in 19.6 minutes (1,175 s, 677 of them in the mutants) alone on the machine of run r46; at commit 8908248 it took 12.0 minutes (719 s) alone on the machine of runs r44 and r45, and at 60b86e1 13.3 minutes on that of r38 and r40.

    make ci

Main targets: `make bench` and `make bench-verilator` run the testbench in both simulators, `make model` the protocol models, `make final views` builds the layout and its views, `make signoff` builds everything and signs off both grades with the own checks (47 minutes on 8 cores in r37, 60 in r44; with the release bars, synthesis and layout from a fresh clone and the hand-off folder, 120 in r46), and `make handoff RUN=NAME` fills the hand-off folder. The [user guide](doc/user_guide.rst) lists every target and variable.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, Verilator, git, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Build products go to `build/`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | [plan](doc/plan.rst), [interface specification](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [protocol models](doc/models.rst), [integration notes](doc/integration.rst), [releases](doc/releases.rst), [user guide](doc/user_guide.rst) |
| `rtl/`, `models/` | RTL, one module per file, the reset values' header, and simulation models of the macros and kit cells |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the replay protocol |
| `constraints/` | SDC of modes func and shift, and the table of the speed grades |
| `flow/`, `scripts/` | layout flow in OpenROAD commands, pin table, own checks, metal-only change steps, breakdowns |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of both grades, locked limits, open items |
| `runs/` | table and records of the runs, the baseline's breakdowns |
| `tests/cases/` | bad inputs of the bench and of the own checks |
