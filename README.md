# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle, records what it sends, and when the DRAM raises ALERT_n for a CA parity or write-CRC error it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The picture shows the routed block of release 2.1 (run r30) (die 125.6 x 198.2 um) with its macros outlined, the placed cells in grey and the clock wires in colour, without signal and supply wires. Subchannel A takes the north half and B the south, each with its six 128x64 window macros in two columns facing the DFI pins on the west edge, and its 64x28 checkpoint in the east centre. The dfi_clk mux sits at the middle of the west edge and the hclk mux at the north edge. `doc/images/spares.png` shows the spare islands alone with the macros (`make spare-picture`, from r30).

## Status

Release 2.1 is the block's current layout: release 2.0's function, outline, pins and pin order, 14 macros, SB_DEPTH 48, testbench and limits, with 141 islands of spare cells and an ID revision byte that a metal-only change can alter, signed off against both speed grades. `signoff/rre.toml` holds it to the DDR5-6800 limits and `signoff/rre_8000.toml` to the DDR5-8000 limits. The release run r31 (`make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout of commit 3d07a7c, records in `runs/`) ended "SIGNOFF PASS rre: 30 passed" and "SIGNOFF PASS rre_8000: 30 passed", and the project's own checks passed at both grades (9 of 9 at DDR5-8000, the spare and revision strap checks among them, and the clock tree and TT hold checks again at DDR5-6800). Both grades are signed off.

### What changed in release 2.1, and why

Once the block has gone to masks it can only be changed in its metal layers, and release 2.0 had no cells that such a change could use. Release 2.1 is an ECO-ready base.

- Islands of spare cells stand over the whole standard-cell area. Each holds two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a BUFx4, two scan flip-flops and a TIEHI and TIELO that tie every input, all RVT, with every output open. They stand on a grid of about 15 um, at half that pitch over the control units, down each channel between the macro columns and the strip in front of the first column, and where a cell would otherwise be far from one. The flow finds all of these by query after global placement, places the islands fixed and sets them dont_touch, and counts them by master after every stage that changes cells (*Implementation plan*, section Spare cells).
- The spare flip-flops are sinks of their region's clock tree (hclk over the register block, dfi_clk elsewhere), so a later change needs no clock wire. They stay off the scan chains. The tree builder accepted them with their dont_touch mark, so the mark is never lifted.
- The ID register's low byte is the revision, 0x01 in release 2.1 (the ID still reads 0x52524501). Each bit comes from its own TIEHI and TIELO pair in a wrapper that synthesis keeps, strapped to one of them, so that moving the strap in metal changes the bit (*Interface*, section Registers).
- `make check-spares` checks the islands, their ties, open outputs and clocks, the revision pairs and the largest distance from a cell to an island, on the placed layout in CI and on the final one in `make signoff`. `make check-revision-strap` reads the ID from the layout's netlist and from eight copies, each with one strap moved. The hold-cell and SLVT shares and the cell figures leave the spares out. Design review cases 51 to 54 cover the faults found in the plan and in a review of the revision change.

The DDR5-8000 DFI budgets (650 ps in and out, 34 ps least input delay) are the PHY's DDR5-6800 budgets scaled with the period. They assume that the PHY's retiming stage keeps its 65% share of the period, and the PHY's own DDR5-8000 figures must confirm them before the chip uses that grade. The scheduler keeps its stated 530 ps at both grades.

### Targets

Every figure comes from the closing run r30 at commit aa8bc1d unless its row names another. The release run r31 at commit 3d07a7c rebuilt the same layout (identical DEF) and signed it off again.

| Target | Specification | DDR5-6800 (`rre`) | DDR5-8000 (`rre_8000`) | Run, commit |
|---|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure throughput_pct) | the same design, cycle for cycle | r30, aa8bc1d |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +142.3 / +225.4 / +263.8 ps | +47.5 / +163.4 / +201.8 ps | r30, aa8bc1d |
| Hold, func, SS / TT / FF | no negative slack | +26.1 / +20.3 / +11.7 ps | +20.1 / +18.8 / +11.7 ps | r30, aa8bc1d |
| Setup, shift, SS / TT / FF | no negative slack | +6.30 / +6.51 / +6.63 ns | the same | r30, aa8bc1d |
| Hold, shift, SS / TT / FF | no negative slack | +42.9 / +25.4 / +11.7 ps | the same | r30, aa8bc1d |
| Hold at TT (own check), func / shift | no negative slack | +17.8 / +26.0 ps | +16.6 / +26.0 ps | r30, aa8bc1d |
| Hold buffers and delay cells | at most 10% of standard-cell area | 3.95% (own check), spares left out | one layout | r30, aa8bc1d |
| dfi_clk insertion delay | at most 350 ps | 292.5 ps at SS, 181.7 ps at FF (own check) | the same | r30, aa8bc1d |
| dfi_clk skew | at most 80 ps | 39.2 ps at SS, 28.4 ps at FF (own check) | the same | r30, aa8bc1d |
| Port registers against the mean clock arrival | within 30 ps | 15.6 ps at SS, 14.6 ps at FF (own check) | the same | r30, aa8bc1d |
| SLVT cells | at most 25% of cells | 0% (own check), spares left out; 6.2% LVT | one layout | r30, aa8bc1d |
| Static IR drop | 2% per rail | VDD 1.39%, VSS 1.50% | VDD 1.64%, VSS 1.76% | r30, aa8bc1d |
| Power in the workload run | no limit; the workload's activity at the grade's period, with the layout's VT mix | 77.1 mW, of which leakage 1.8 mW and macros 49.1 mW | 90.4 mW, of which leakage 1.8 mW and macros 57.5 mW | r30, aa8bc1d |
| Die area (die_area_um2) | at most 24,900 um2 | 24,892 um2 (125.604 x 198.180 um), release 1.0's outline and pins (frozen check) | the same | r30, aa8bc1d |
| Utilization | 52% at RTL freeze, which fixed the outline; at most 62% by the floorplan check | 61.2% on the placed layout with the spares (60.2% in release 2.0), 66.3% after routing | one layout | r29 (fe8f8a3) and r30 (aa8bc1d) |
| Placed cells | about 50,000 | 67,599 and 1,974 spare cells | one layout | r30, aa8bc1d |
| Mutants, coverage | 26 of 30, 14 of 20; 90% of lines and branches | 30 of 30, 19 of 20; 99.8% and 99.1% | the same bench | r30, aa8bc1d |

Spare cells, which no limit covers:

| Figure | Plan | Release 2.1 | Run, commit |
|---|---|---|---|
| Islands | about 110 | 141 (75 grid, 42 over the control units, 22 in the channels, 2 fill), 133 on dfi_clk and 8 on hclk | r30, aa8bc1d |
| Cells | about 1,500 | 1,974 (282 scan flip-flops) | r30, aa8bc1d |
| Area | about 200 um2 | 257.0 um2, 2.4% of the standard-cell area | r30, aa8bc1d |
| Largest distance from a standard cell to an island | about 11 um | 10.57 um (spare check, limit 11 um) | r30, aa8bc1d |
| Utilization | about 61.1% at floorplan | 61.22% on the placed layout (floorplan check) | r29, fe8f8a3 |
| Revision byte | 0x01 | 0x01, each of its 8 bits movable (strap check) | r30, aa8bc1d |

The static drop now peaks at one BUFx16f of the dfi_clk tree in the south end of the channel between subchannel B's macro columns, where three more large clock buffers stand within 4 um. It stays within 2% per rail, but leaves the chip less of the shared budget than release 2.0 did (run r30). `doc/images/drop_VDD_8000.png` and `drop_VSS_8000.png` map it at DDR5-8000 (`make drop-maps`, from r30). The integration notes give the drop per rail and the mean clock arrival at each corner beside release 2.0's.

Closed: the specification, the plan and the review table (design review cases 1 to 54), the protocol models, the reference model and the self-checking bench of release 1.1, synthesis with scan and the revision tie pairs, the floorplan with release 1.0's pins, the spare islands, the clock trees, routing, the power grid, the GDS, the hand-off folder with the SDC of each mode at each grade, timing models read back at both grades and the spare-cell report, every check of the sign-off command in both configurations, and the own checks of hold share, SLVT share, clock tree, TT hold, scan shift, reset, the scan flops' function, the spare cells and the revision straps, with the clock tree and TT hold checks at both grades. `signoff/pending` is empty.

Open:

- The DDR5-8000 sign-off holds only under the assumption that the PHY's DFI budgets scale with the period (above). The PHY's DDR5-8000 figures have not been seen.
- The static drop left to the chip at DDR5-8000 fell to 0.24% on VSS (from 0.90% in release 2.0), at a cluster of large clock buffers in a macro channel (run r30). No change was made because the block's 2% holds.
- The testbench's DRAM model counts its times in DRAM clocks, which are the same at both grades, so the rules that count cycles against DRAM times at DDR5-8000 (TRFC for tXS, TRP, ACT_GAP, REOPEN_WAIT, GUARD) rest on the specification's arithmetic alone. GUARD and ACT_GAP had no DRAM rule before (design review cases 48 and 49). Only the latencies and registers runs and the power workload run at 1.000 ns.
- The write-after-read distance of PAR_LAT_MAX + 3 rows stays a rule for the scheduler (design review 23). The pipeline model still carries the older discard rule, so the read reaches rest on the message model and the bench.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates. Dynamic drop was not analysed.
- The block has 67,599 placed cells besides its spares, above the 50,000 of the first estimate, in the frozen outline.
- One control mutant survives (19 of 20, the bar is 14); its argument is in [verification](doc/verification.rst), section Mutants. The other limits of the bench are listed there, section Limitations.
- The three reset synchronizers' six flip-flops have an asynchronous set or reset, which no scan flop of the kit has, so they stay off the scan chains. The 282 spare flip-flops stay off them too, tied, until a metal-only change uses them.
- No metal-only change has yet been made on this base: the spares were checked for their wiring, ties and places, and the revision straps by moving them in a netlist copy, not by rerouting the layout.
- At the commits of releases 1.0 and 1.1 the sign-off's lock check fails against the lock of release 2.0, which releases 2.0 and 2.1 share (section Releases).

## Releases

A fresh clone has no tags, so each release is named by its commit. Each rebuild below starts from a fresh clone (`git clone`, then `git checkout`).

Release 2.1 is commit 3d07a7c. To rebuild it, its sign-off at both grades and its hand-off folder, `build/rre/handoff/`:

    git checkout 3d07a7c
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r31 THREADS=8

The folder holds the GDS, LEF, netlist, a SPEF of each corner, the SDC of each mode at each grade, a timing model of each mode at SS, TT and FF, valid at both grades, the hold-cell, TT hold, clock tree, pin and scan chain reports, the spare-cell report (`spares.rpt`: each island's place, clock and cells, and each revision bit's tie pair and strap), the read-back of the models against the flat layout at both grades, and a manifest of every file with its commit and run (runs/r31_release_2_1.rst lists it).

Release 2.0 is commit 79f4b16. To rebuild it, its sign-off at both grades and its hand-off folder, `build/rre/handoff/`:

    git checkout 79f4b16
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r28 THREADS=8

The folder holds the GDS, LEF, netlist, a SPEF of each corner, the SDC of each mode at each grade (`rre_func_6800.sdc`, `rre_func_8000.sdc`, `rre_shift_6800.sdc`, `rre_shift_8000.sdc`), a timing model of each mode at SS, TT and FF, valid at both grades, the hold-cell, TT hold, clock tree, pin and scan chain reports, the read-back of the models against the flat layout at both grades, and a manifest of every file with its commit and run (runs/r28_release_2_0.rst lists it).

From a fresh clone these commands gave SIGNOFF PASS for both configurations, the own checks and the read-back as in r28, a DEF identical to r28's, and a hand-off folder whose 21 other files equal r28's byte for byte; the GDS differs only in the time stamps of its library and cell headers (run r32).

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

It runs the sign-off command's lock, design, bench, mutant and coverage checks of `rre` and the lock and design checks of `rre_8000`, the bench on its bad inputs in `tests/cases`, all of which it must fail, then synthesis, the floorplan and placement with their checks, the equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed design, the floorplan check, the spare check and the revision strap check on the placed design, each with its failing cases. Other targets: `make bench` and `make bench-verilator` run the testbench in the four-state and two-state simulators, `make bench-selftest` runs it on the bad inputs, `make model` runs the protocol models (not in CI, about 5 minutes and 12 GB), `make final views` builds the layout to GDS and the hand-off views, `make own-checks` runs the own checks at DDR5-8000 and `make own-checks-6800` those whose figures depend on the grade at DDR5-6800, `make report-paths` lists the worst setup and hold path of each class of paths in both modes, `make picture` draws the layout above and `make spare-picture` the spare islands, `make check-spares` and `make check-revision-strap` check the spare cells and the revision straps of the latest layout, `make drop-maps` draws the drop maps of the last sign-off of `rre_8000`, `make footprint` builds release 1.0's floorplan from its commit and `make pin-table` writes the pin table from it, and `make signoff` builds release 1.0's footprint, the layout and the views, and runs the whole sign-off of both configurations and the own checks at both grades (50 minutes on 8 cores in run r30). `make handoff RUN=NAME` adds the hand-off reports, the spare-cell report, the read-back of the timing models and the manifest to the folder of the views, `build/rre/handoff`. The make variable `RRE_GRADE` (default 8000) sets the grade that the flow closes and the own checks time.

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
