# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle and records what it sends. When the DRAM raises ALERT_n for a CA parity or write-CRC error, it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The baseline layout of run r37 (die 125.6 x 198.2 um): macros outlined, placed cells in grey and clock wires in colour. Subchannel A takes the north half and B the south, each with six 128x64 window macros in two columns facing the DFI pins on the west edge and a 64x28 checkpoint in the east centre.

## Status

Release 2.2 (commit 745f39c, run r36) is the current release, signed off at both grades. Releases are rebuilt from their commits as [Releases](doc/releases.rst) describes.

HEAD holds the sources of release 3.0, the second base, with a signed-off baseline layout that is not a release. Release 2.2's reset values are folded into the RTL (one header for the register block and the dfi_clk side's copy), and the ID reads 0x52524510. Every bench run at 1.000 ns uses DDR5-8000 counts, new runs test each reset alone and long checkpoint idles, and the pipeline model carries the read reaches. The baseline run r37 (`make signoff SIGNOFF_FLAGS=--record` at commit 1509c8a) ended "SIGNOFF PASS rre: 29 passed" and "SIGNOFF PASS rre_8000: 29 passed", with the own checks 9 of 9 at DDR5-8000 and 2 of 2 at DDR5-6800. `make signoff` from fresh clones of commits 42b1b9e (run r38) and 438015a (run r40, the bench's present state) ended the same way with the same figures, and the metal-only change's steps, driven by release 2.2's patch and table, made release 2.2's change again on release 2.1's rebuilt layout (run r39). `signoff/pending` is empty. The second part of release 3.0 (clock gates on the macros and registers, drop fixes, closure and release) is still to come.

## Targets

Figures of the baseline, run r37 at commit 1509c8a; runs r38 at 42b1b9e and r40 at 438015a gave the same.

| Target | Specification | DDR5-6800 (`rre`) | DDR5-8000 (`rre_8000`) |
|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure) | the same design |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +130.2 / +217.8 / +266.6 ps | +52.7 / +155.8 / +204.6 ps |
| Hold, func, SS / TT / FF | no negative slack | +21.3 / +22.0 / +12.7 ps | +15.3 / +16.0 / +12.7 ps |
| Setup / hold, shift, SS | no negative slack | +6.30 ns / +37.1 ps | the same |
| Hold at TT (own check), func / shift | no negative slack | +21.7 / +25.1 ps | +15.7 / +25.1 ps |
| Hold buffers and delay cells | at most 10% of cell area | 3.53% (own check) | one layout |
| dfi_clk insertion delay, skew | at most 350 ps, 80 ps | 286.5 ps, 31.8 ps at SS (own check) | the same |
| Port registers against the mean clock arrival | within 30 ps | 17.7 ps at SS (own check) | the same |
| SLVT cells | at most 25% of cells | 0% (own check); 7.8% LVT | one layout |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 0.90% | VDD 1.19%, VSS 1.05% |
| Workload power | no limit | 76.72 mW | 90.25 mW |
| Die area | at most 24,900 um2 | 24,892 um2, release 1.0's outline and pins | the same |
| Utilization | at most 62% by the floorplan check | 61.27% placed, 65.9% routed | one layout |
| Mutants, coverage | 26/30, 14/20; 90% lines and branches | 30/30, 19/20; 99.8% and 99.1% | the same bench |

The power and drop breakdowns by cell class, unit and peak, at both grades and against release 2.1, are in `runs/r37_baseline/` and [run r37](runs/r37_baseline.rst).

## Open items

- The DDR5-8000 sign-off holds under the assumption that the PHY's DFI budgets scale with the period (65% of it). The PHY's DDR5-8000 figures have not been seen.
- The baseline's drop at DDR5-8000 meets release 3.0's goal of 1.2% per rail by 0.06 mV on VDD, by placement alone. A BUFx16f still stands at a row end beside a macro halo (1.10%), so the second part must keep the large clock buffers off such places.
- Only the 1.000 ns entry (latencies, registers, grade_8000) and the power workload run at DDR5-8000 counts. The other runs keep DDR5-6800 settings and fail at 1.000 ns on their own rows, and pattern A breaks the bench's tFAW at DDR5-6800 counts, where that check is off.
- The TRFC 295 bad input fails on the model's reopen timing, not on the DRAM model's tXS check, because the reference model keeps 296.
- The pipeline model, with its one write, cannot show that the scheduler's write-after-read distance is needed; the message model and the bench do. That distance stays a rule for the scheduler.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates. Dynamic drop was not analysed.
- The block has 55,824 logic cells and 68,547 placed cells with the spares, above the first estimate of 50,000, in the frozen outline.
- One control mutant survives (19 of 20, the bar is 14), argued in [Verification](doc/verification.rst), section Mutants.
- The six flip-flops of the reset synchronizers and the 282 spare flip-flops stay off the scan chains.

## Building and testing

The test command, which CI runs on every landing, is below. `.ci/run` passed from a fresh clone of commit 60b86e1 with an empty home folder in 13.3 minutes (797 s) on the machine of runs r38 and r40 (851 s at 42b1b9e), and in 8.9 minutes at commit a12ea81 on r37's.

    make ci

Main targets: `make bench` and `make bench-verilator` run the testbench in both simulators, `make model` the protocol models, `make final views` builds the layout and its views, `make signoff` builds everything and signs off both grades with the own checks (47 minutes on 8 cores in r37, 67 on the slower machine of r40), and `make handoff RUN=NAME` fills the hand-off folder. The [user guide](doc/user_guide.rst) lists every target and variable.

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
