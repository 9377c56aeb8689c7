# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle, records what it sends, and when the DRAM raises ALERT_n for a CA parity or write-CRC error it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The picture shows the routed block of release 2.0 (run r26) (die 125.6 x 198.2 um) with its macros outlined, the placed cells in grey and the clock wires in colour, without signal and supply wires. Subchannel A takes the north half and B the south, each with its six 128x64 window macros in two columns facing the DFI pins on the west edge, and its 64x28 checkpoint in the east centre. The dfi_clk mux sits at the middle of the west edge and the hclk mux at the north edge.

## Status

Release 2.0 is the block's current layout: one new layout of release 1.1's function in release 1.1's outline, with its pins and their order, its 14 macros and SB_DEPTH 48, signed off against both speed grades. `signoff/rre.toml` holds it to the DDR5-6800 limits and `signoff/rre_8000.toml` to the DDR5-8000 limits. The release run r28 (`make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout of commit 79f4b16, records in `runs/`) ended "SIGNOFF PASS rre: 30 passed" and "SIGNOFF PASS rre_8000: 30 passed", and the project's own checks passed at both grades (7 of 7 at DDR5-8000, and the clock tree and TT hold checks again at DDR5-6800). Both grades are signed off.

### What changed in release 2.0, and why

The processor's faster part runs its channels at DDR5-8000, so dfi_clk must also run at 1,000 MHz. Release 2.0 makes one layout serve both grades.

- Release 1.1's changes now stand in the RTL and the testbench themselves. Release 1.1 was an ECO on release 1.0's routed database, with its RTL and bench changes as patches, and a new layout is built from RTL. The testbench is release 1.1's, unchanged.
- The constraints of both grades come from one set of SDC files. `constraints/rre_grades.tcl` holds the only figures in which the grades differ (the dfi_clk period and the DFI delays), and each sign-off configuration passes its grade to the modes. The layout is closed against DDR5-8000, whose budgets are the stricter ones, so it meets every budget of DDR5-6800 as well (*Implementation plan*, section Speed grades).
- Synthesis now works against 1,000 ps. Release 1.0's layout timed at 1,000 ps was 81 ps short between registers and 11 ps short out of the SRAMs (run r25). The new netlist, with LVT cells on its long chains, starts with margin on every class of paths at placement, so no RTL change and no SLVT cell was needed.
- The pins are placed from a table of release 1.0's pins (`flow/rre_pins.tsv`), and both configurations hold ports, pins, pin order and outline frozen against release 1.0's floorplan, which `make footprint` builds from its commit. The clock trees, the mean clock arrival and the timing models are new, and the [integration notes](doc/integration.rst) give them.
- The tXS wait of TRFC + 9 cycles covers tRFC1 + 10 ns only up to 850 MHz. At DDR5-8000 TRFC must be programmed to at least tRFC1 in cycles plus 1. The specification now gives, for every field that counts cycles against a DRAM time, what it must cover and what its reset value covers at each grade (*Interface*, section DRAM times of the sequence, design review cases 43 to 50).

The DDR5-8000 DFI budgets (650 ps in and out, 34 ps least input delay) are the PHY's DDR5-6800 budgets scaled with the period. They assume that the PHY's retiming stage keeps its 65% share of the period, and the PHY's own DDR5-8000 figures must confirm them before the chip uses that grade. The scheduler keeps its stated 530 ps at both grades.

### Targets

Every figure comes from the closing run r26 at commit 0355052 unless its row names another. The release run r28 at commit 79f4b16 rebuilt the same layout (identical DEF) and signed it off again.

| Target | Specification | DDR5-6800 (`rre`) | DDR5-8000 (`rre_8000`) | Run, commit |
|---|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure throughput_pct) | the same design, cycle for cycle | r26, 0355052 |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +136.3 / +219.5 / +264.8 ps | +42.7 / +157.5 / +202.8 ps | r26, 0355052 |
| Hold, func, SS / TT / FF | no negative slack | +25.0 / +20.4 / +13.2 ps | +19.0 / +16.4 / +13.2 ps | r26, 0355052 |
| Setup, shift, SS / TT / FF | no negative slack | +6.32 / +6.53 / +6.64 ns | the same | r26, 0355052 |
| Hold, shift, SS / TT / FF | no negative slack | +28.4 / +20.4 / +13.2 ps | the same | r26, 0355052 |
| Hold at TT (own check), func / shift | no negative slack | +20.6 / +20.6 ps | +19.4 / +20.6 ps | r26, 0355052 |
| Hold buffers and delay cells | at most 10% of standard-cell area | 3.50% (own check) | one layout | r26, 0355052 |
| dfi_clk insertion delay | at most 350 ps | 298.4 ps at SS, 186.3 ps at FF (own check) | the same | r26, 0355052 |
| dfi_clk skew | at most 80 ps | 39.7 ps at SS, 28.4 ps at FF (own check) | the same | r26, 0355052 |
| Port registers against the mean clock arrival | within 30 ps | 24.8 ps at SS, 18.3 ps at FF (own check) | the same | r26, 0355052 |
| SLVT cells | at most 25% of cells | 0% (own check); 5.7% LVT | one layout | r26, 0355052 |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 0.93% | VDD 1.19%, VSS 1.10% | r26, 0355052 |
| Power in the workload run | no limit; the workload's activity at the grade's period, with the layout's VT mix | 76.3 mW, of which leakage 1.8 mW and macros 49.1 mW | 89.5 mW, of which leakage 1.8 mW and macros 57.5 mW | r26, 0355052 |
| Die area (die_area_um2) | at most 24,900 um2 | 24,892 um2 (125.604 x 198.180 um), release 1.1's outline and pins (frozen check) | the same | r26, 0355052 |
| Utilization | 52% at RTL freeze, which fixed the outline | 60.2% at floorplan, 64.8% after routing | one layout | r26, 0355052 |
| Placed cells | about 50,000 | 66,767 with SB_DEPTH 48 | one layout | r26, 0355052 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% of lines and branches | 30 of 30, 19 of 20; 99.8% and 99.1% | the same bench | r26, 0355052 |

The static drop is highest at the 64x28 checkpoint macros' supply pins and in the channel between the two macro columns of each half; `doc/images/drop_VDD_8000.png` and `drop_VSS_8000.png` map it at DDR5-8000 (`make drop-maps`, from r26). The integration notes give the drop per rail and the mean clock arrival at each corner beside release 1.1's.

Closed: the specification, the plan and the review table (design review cases 1 to 50), the protocol models, the reference model and the self-checking bench of release 1.1, folded into the sources, synthesis with scan, the floorplan with release 1.0's pins, the clock trees, routing, the power grid, the GDS, the hand-off folder with the SDC of each mode at each grade and timing models read back at both grades, every check of the sign-off command in both configurations, and the own checks of hold share, SLVT share, clock tree, TT hold, scan shift, reset and the scan flops' function, with the clock tree and TT hold checks at both grades. `signoff/pending` is empty.

Open:

- The DDR5-8000 sign-off holds only under the assumption that the PHY's DFI budgets scale with the period (above). The PHY's DDR5-8000 figures have not been seen.
- The testbench's DRAM model counts its times in DRAM clocks, which are the same at both grades, so the rules that count cycles against DRAM times at DDR5-8000 (TRFC for tXS, TRP, ACT_GAP, REOPEN_WAIT, GUARD) rest on the specification's arithmetic alone. GUARD and ACT_GAP had no DRAM rule before (design review cases 48 and 49). Only the latencies and registers runs and the power workload run at 1.000 ns.
- The write-after-read distance of PAR_LAT_MAX + 3 rows stays a rule for the scheduler (design review 23). The pipeline model still carries the older discard rule, so the read reaches rest on the message model and the bench.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates. Dynamic drop was not analysed.
- The block has 66,767 placed cells, above the 50,000 of the first estimate, in the frozen outline.
- One control mutant survives (19 of 20, the bar is 14); its argument is in [verification](doc/verification.rst), section Mutants. The other limits of the bench are listed there, section Limitations.
- The three reset synchronizers' six flip-flops have an asynchronous set or reset, which no scan flop of the kit has, so they stay off the scan chains.
- At the commits of releases 1.0 and 1.1 the sign-off's lock check now fails against the lock of release 2.0 (section Releases).

## Releases

A fresh clone has no tags, so each release is named by its commit. Each rebuild below starts from a fresh clone (`git clone`, then `git checkout`).

Release 2.0 is commit 79f4b16. To rebuild it, its sign-off at both grades and its hand-off folder, `build/rre/handoff/`:

    git checkout 79f4b16
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r28 THREADS=8

The folder holds the GDS, LEF, netlist, a SPEF of each corner, the SDC of each mode at each grade (`rre_func_6800.sdc`, `rre_func_8000.sdc`, `rre_shift_6800.sdc`, `rre_shift_8000.sdc`), a timing model of each mode at SS, TT and FF, valid at both grades, the hold-cell, TT hold, clock tree, pin and scan chain reports, the read-back of the models against the flat layout at both grades, and a manifest of every file with its commit and run (runs/r28_release_2_0.rst lists it).

Release 1.1 is commit b513d9f, signed off by run r24. To rebuild its layout and hand-off folder, `build/rre_eco/handoff/`:

    git checkout b513d9f
    make eco THREADS=8
    make eco-handoff RUN=r24 THREADS=8

`make eco` builds release 1.0's layout in `build/rre` and then the ECO's layout in `build/rre_eco`. From a fresh clone this gave DEF files identical to r24's for both layouts, and a hand-off folder whose 19 other files equal r24's byte for byte; the GDS differs only in the time stamps of its library and cell headers (run r27).

Release 1.0 is commit c2abd1a, signed off by run r20. To rebuild its layout and hand-off folder, `build/rre/handoff/`:

    git checkout c2abd1a
    make final views THREADS=8
    make handoff RUN=r20 THREADS=8

Release 1.0's layout is also the first stage of release 1.1's rebuild, which gave a DEF identical to r20's. `make signoff` at b513d9f or c2abd1a rebuilds and signs off as in r24 and r20, except that the sign-off's lock check now fails there: the locked files are now release 2.0's limits and testbench (`signoff/rre_8000.limits.toml`, which those commits lack, and release 1.1's `tb/rre_tb.sv`).

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks of `rre` and the lock and design checks of `rre_8000`, the bench on its bad inputs in `tests/cases`, all of which it must fail, then synthesis, the floorplan and placement with their checks, the equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed design, and the floorplan check with its failing case. Other targets: `make bench` and `make bench-verilator` run the testbench in the four-state and two-state simulators, `make bench-selftest` runs it on the bad inputs, `make model` runs the protocol models (not in CI, about 5 minutes and 12 GB), `make final views` builds the layout to GDS and the hand-off views, `make own-checks` runs the own checks at DDR5-8000 and `make own-checks-6800` those whose figures depend on the grade at DDR5-6800, `make report-paths` lists the worst setup and hold path of each class of paths in both modes, `make picture` draws the layout above, `make drop-maps` draws the drop maps of the last sign-off of `rre_8000`, `make footprint` builds release 1.0's floorplan from its commit and `make pin-table` writes the pin table from it, and `make signoff` builds release 1.0's footprint, the layout and the views, and runs the whole sign-off of both configurations and the own checks at both grades (45 minutes on 8 cores in run r26). `make handoff RUN=NAME` adds the hand-off reports, the read-back of the timing models and the manifest to the folder of the views, `build/rre/handoff`. The make variable `RRE_GRADE` (default 8000) sets the grade that the flow closes and the own checks time.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, Verilator, git (for `make footprint`), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Build products go to `build/`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | [plan](doc/plan.rst), [interface specification](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [integration notes](doc/integration.rst) |
| `rtl/`, `models/` | RTL, one module per file, and simulation models of the macros and the kit cells that the RTL instantiates |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the replay protocol |
| `constraints/` | SDC of modes func and shift, and the table of the speed grades |
| `flow/`, `scripts/` | layout flow in OpenROAD commands, pin table, own checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of both grades, locked limits, open items |
| `runs/` | table and records of the runs |
| `tests/cases/` | bad inputs of the bench and of the own checks |
