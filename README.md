# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle and records what it sends. When the DRAM raises ALERT_n for a CA parity or write-CRC error, it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The layout of HEAD, run r49 (die 125.6 x 198.2 um), on release 3.0's floorplan: macros outlined, placed cells in grey and clock wires in colour. Subchannel A takes the north half and B the south, each with six 128x64 window macros in two columns facing the DFI pins on the west edge and a 64x28 checkpoint in the east centre.

## Status

Release 3.0 (commit 81f8775, run r46) is the current release, signed off at both grades. Earlier releases are 2.2 (745f39c), 2.1 (3d07a7c), 2.0 (79f4b16), 1.1 (b513d9f) and 1.0 (c2abd1a); each is rebuilt from its commit as [Releases](doc/releases.rst) describes. Release 3.0 folds release 2.2's reset values into the RTL (ID 0x52524510), gates the clock of each macro and of the configuration and status copies, and keeps release 2.1's outline and pins (the same LEF). `signoff/rre_8000.toml` holds its goals: workload power at most 86.24 mW and static drop at most 1.2% at DDR5-8000.

HEAD holds release 3.0's sources with eleven mends of the recovery sequencer and the alert locator (design review cases 66 to 76): an alert from two cycles before the precharge-all leaves up to the rise of ready is a retry, and one while the precharge-all waits for ALERT_n, tRAS or tRFC is absorbed, the index records the idle rows after row D, the precharge all waits for tRAS and tRFC of the last ACT and refresh on the pins, a refresh held back by a retry's gate is sent later, a retry at the start of the replay holds it, write data passes in the fatal state, a pulse past 255 cycles is parity, ALERT_n held low ends in the fatal state, and ready at a resume waits for tRFC of the last refresh on the pins. [Interface](doc/interface.rst) states the changed behaviour, and the bench's run sequencer has a case for each mend that fails on the RTL before it. These sources were laid out anew with release 3.0's outline, pins and flow and signed off in run r49 (`make signoff SIGNOFF_FLAGS=--record THREADS=8` at commit 611a89d, 56 minutes): "SIGNOFF PASS rre: 29 passed" and "SIGNOFF PASS rre_8000: 29 passed", with the goals met (85.82 mW, drop 0.87%), the own checks 11 of 11 and 2 of 2, and the bad inputs of the mask and spare-table checks failing and passing as they must. That layout is not a release (open items). `signoff/pending` is empty.

## Targets

Figures of run r49 at commit 611a89d (HEAD's layout), with release 3.0's (run r46 at 81f8775) in brackets where they differ.

| Target | Specification | DDR5-6800 (`rre`) | DDR5-8000 (`rre_8000`) |
|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure) | the same design |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +127.2 / +208.2 / +256.2 ps (+143.8 / +224.6 / +261.5) | +45.9 / +146.2 / +194.2 ps (+48.5 / +162.6 / +199.5) |
| Hold, func, SS / TT / FF | no negative slack | +25.0 / +22.1 / +12.6 ps | +19.0 / +21.4 / +12.6 ps |
| Setup / hold, shift, SS | no negative slack | +6.34 ns / +37.7 ps | the same |
| Hold at TT (own check), func / shift | no negative slack | +19.6 / +23.5 ps | +16.8 / +23.5 ps |
| Hold buffers and delay cells | at most 10% of cell area | 3.76% (3.20%, own check) | one layout |
| dfi_clk insertion delay, skew | at most 350 ps, 80 ps | 285.4 and 39.3 ps at SS, 172.5 and 25.4 ps at FF (own check; r46 at SS: 290.6, 33.2 ps) | the same |
| Port registers against the mean clock arrival | within 30 ps | 23.6 ps at SS (own check) | the same |
| SLVT cells | at most 25% of cells | 0% (own check) | one layout |
| Static IR drop | 2% per rail | VDD 0.73%, VSS 0.72% | VDD 0.87%, VSS 0.84% (0.84, 0.88); goal 1.2% |
| Workload power | no limit; goal 86.24 mW at DDR5-8000 | 73.31 mW (72.80) | 85.82 mW (85.15) |
| Die area | at most 24,900 um2 | 24,892 um2, release 1.0's outline and pins | the same |
| Utilization | at most 62% by the floorplan check | 61.16% placed, 66.27% routed | one layout |
| Mutants, coverage | 26/30, 14/20; 90% lines and branches | 30/30, 19/20; 99.85% and 99.09% | the same bench |

The power and drop breakdowns of run r49 are in `runs/r49_record/` and [its record](runs/r49_absorbed_wait.rst), those of runs r48 and r47 in `runs/r48_record/` and `runs/r47_record/`, those of release 3.0 in `runs/r45_record/`, and the baseline's in `runs/r37_baseline/`.

## Open items

- HEAD's layout has had no release run and has no hand-off folder, and it keeps release 3.0's revision byte. A release of these sources needs the revision of a new base and its own release run.
- The DDR5-8000 sign-off holds under the assumption that the PHY's DFI budgets scale with the period (65% of it). The PHY's DDR5-8000 figures have not been seen.
- Only the 1.000 ns entry (latencies, registers, grade_8000) and the power workload run at DDR5-8000 counts. The other runs keep DDR5-6800 settings and fail at 1.000 ns on their own rows, and pattern A breaks the bench's tFAW at DDR5-6800 counts, where that check is off.
- The bench's model tells an alert two cycles before the precharge-all leaves, a retry, from an absorbed one by the CA bits of the gated row, which the specification does not define.
- The TRFC 295 bad input fails on the model's reopen timing, not on the DRAM model's tXS check, because the reference model keeps 296.
- The pipeline model, with its one write, cannot show that the scheduler's write-after-read distance is needed; the message model and the bench do. That distance stays a rule for the scheduler.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates; the macro gates' saving rests on the sign-off's per-macro power and the workload's enables. Dynamic drop was not analysed. The drop estimate before routing (`make estimate-drop`) reads other values at the macro pins than the sign-off, so it serves to compare placements, not to sign off.
- A mutant that only holds a clock gate open changes power alone and no output the bench compares; [Verification](doc/verification.rst), section Clock gates of release 3.0, names the run that sees it. One control mutant survives (19 of 20, the bar is 14).
- The block has 55,721 cells after synthesis and 69,088 placed cells with the spares (run r49), above the first estimate of 50,000, in the frozen outline.
- The six flip-flops of the reset synchronizers and the 294 spare flip-flops (282 in release 3.0) stay off the scan chains.

## Building and testing

The test command, which CI runs on every landing, is below. `.ci/run` passed from a fresh clone of commit 729af46 with an empty home folder in 14.6 minutes (874 s, 525 of them in the mutants) on the machine of run r49, and at commit beb93f0 in 19.6 minutes (1,175 s) on that of run r46.

    make ci

Main targets: `make bench` and `make bench-verilator` run the testbench in both simulators, `make model` the protocol models, `make final views` builds the layout and its views, `make signoff` builds everything and signs off both grades with the own checks (56 minutes on 8 cores with the record in r49, after 5 minutes from placement to GDS; with the release bars, synthesis and layout from a fresh clone and the hand-off folder, 120 in r46), and `make handoff RUN=NAME` fills the hand-off folder. The [user guide](doc/user_guide.rst) lists every target and variable.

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
