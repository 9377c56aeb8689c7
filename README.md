# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 (1:4, dfi_clk 850 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle, records what it sends, and when the DRAM raises ALERT_n for a CA parity or write-CRC error it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift.

![Layout of rre](doc/images/layout.png)

The picture shows the routed block of release 1.1 (run r24) (die 125.6 x 198.2 um) with its macros outlined, the placed cells in grey and the clock wires in colour, without signal and supply wires. Subchannel A takes the north half and B the south, each with its six 128x64 window macros in two columns facing the DFI pins on the west edge, and its 64x28 checkpoint in the east centre. The dfi_clk mux sits at the middle of the west edge and the hclk mux at the north edge.

## Status

Release 1.1 is the block's current layout. It is release 1.0 changed by an ECO on release 1.0's routed database, so that the register block sees every reset of the dfi_clk domain. Release 1.0 (commit c2abd1a) stays buildable from the same checkout, because the ECO leaves its RTL, testbench and scripts as they are. Release 1.1 is signed off at commit b513d9f: the release run r24 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, records in `runs/`) ended SIGNOFF PASS for both sign-off configurations, release 1.0's `rre` and the ECO's `rre_eco`, and the project's seven own checks passed on both layouts. Every figure below comes from that run unless its row names another.

### What changed in release 1.1, and why

In release 1.0 the register block learned of a dfi_clk reset only through a two-flip-flop synchronizer of the synchronized reset. A dfi_rst_n pulse whose synchronized reset stayed low for less than an hclk cycle could pass unseen, so the hclk side neither refused status accesses nor cleared the copies, and served a status word from before the reset. Whether a pulse was seen depended on the ratio of the clocks (run r21, design review case 34).

- The synchronized dfi_clk reset now also sets an hclk reset synchronizer asynchronously, whose release takes two hclk edges, ahead of the existing synchronizer. Every reset of the dfi_clk domain, however short, opens a window in which status accesses end with ERROR and the copies clear, at any ratio of the clocks (*Interface*, section Resets).
- A review of the change found that after a long hresetn the first status copy could be a word taken before hresetn. The dfi_clk side now takes the status word in every cycle until its request is acknowledged (design review case 37). Release 1.0 has that fault too.
- The specification states which dfi_rst_n assertion counts (low across a rising edge of dfi_clk), what a shorter glitch may do, and both ends of the window. The integration notes drop the least width of dfi_rst_n.

The change is two patches in `eco/` (the bench first, then the RTL), which `make eco-src` applies to a copy, and `flow/eco.tcl`, which changes release 1.0's routed database: 8 cells added in the place of fillers, none moved, removed or resized, 16 nets routed again. Its sign-off configuration `signoff/rre_eco.toml` holds the same locked limits, keeps ports, pins, pin order, outline, placement and clock tree frozen against release 1.0's layout, and has the ECO's goals. Equivalence compares the ECO's layout with the resynthesized patched RTL.

| Target | Specification | Measured, release 1.1 | Run, commit |
|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure throughput_pct) | r24, b513d9f |
| Setup, func and shift, SS and FF with 5% OCV | no negative slack | func +107.9 ps at SS, +255.4 ps at FF; shift +6.36 ns at SS | r24, b513d9f |
| Hold, func and shift, SS and FF | no negative slack | worst +12.3 ps (FF, both modes) | r24, b513d9f |
| Hold at TT | no negative slack | +19.8 ps func, +22.8 ps shift (own check) | r24, b513d9f |
| Hold buffers and delay cells | at most 10% of standard-cell area | 4.05% (own check) | r24, b513d9f |
| dfi_clk insertion delay | at most 350 ps | 295.4 ps at SS, 186.0 ps at FF (own check) | r24, b513d9f |
| dfi_clk skew | at most 80 ps | 37.8 ps at SS, 29.2 ps at FF (own check) | r24, b513d9f |
| Port registers against the mean clock arrival | within 30 ps | 15.5 ps at SS, 12.7 ps at FF (own check) | r24, b513d9f |
| SLVT cells | at most 25% of cells | 0% (own check) | r24, b513d9f |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 0.96% | r24, b513d9f |
| Die area (die_area_um2) | at most 24,900 um2 | 24,892 um2 (125.604 x 198.180 um), unchanged by the ECO | r24, b513d9f |
| Utilization | 52% at RTL freeze, which fixed the outline | 52.2% at freeze (r09); 60.2% at floorplan (r16) and 65.2% after routing | r24, b513d9f |
| Placed cells | about 50,000 | 67,632 with SB_DEPTH 48 | r24, b513d9f |
| Mutants, coverage | 26 of 30, 14 of 20; 90% of lines and branches | 30 of 30, 19 of 20; 99.8% and 99.1% | r24, b513d9f |
| ECO goals | cells added at most 10; moved, removed and resized 0; nets rerouted at most 18 | 8; 0, 0, 0; 16 | r24, b513d9f |

Closed: the specification and review table (design review cases 1 to 42), the protocol models, the reference model and the self-checking bench with the patch of release 1.1, synthesis with scan, the floorplan, clock trees, routing, the power grid, the GDS, the ECO, the hand-off folders of both releases with their timing models and their read-back, and every check of the sign-off command and the own checks of hold share, SLVT share, clock tree, TT hold, scan shift, reset and the scan flops' function on both layouts. `signoff/pending` is empty.

Open: the write-after-read distance of PAR_LAT_MAX + 3 rows stays a rule for the scheduler (design review 23), because no rule in the engine can cover a discarded read whose later write already reached the DRAM. The pipeline model still carries the older discard rule, so the read reaches rest on the message model and the bench. Figures through the fakeram macros rest on their typical-only Liberty and are estimates. Dynamic drop was not analysed. The write tracker took the block to 67,624 placed cells in release 1.0, above the 50,000 of the first estimate, in the frozen outline. The two new flip-flops of release 1.1 are reset synchronizer flops with an asynchronous set, which have no scan twin in the kit, so they stay off the scan chains like the two reset synchronizers of release 1.0. The other limits of the bench are listed in [verification](doc/verification.rst), section Limitations.

## Releases

A fresh clone has no tags, so each release is named by its commit.

Release 1.1 is commit b513d9f. To rebuild it, its sign-off and its hand-off folder:

    git checkout b513d9f
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make eco-handoff RUN=r24 THREADS=8

`make signoff` builds release 1.0's layout in `build/rre`, then the ECO's layout in `build/rre_eco`, and signs off both. `build/rre_eco/handoff/` then holds release 1.1's GDS, LEF, netlist, a SPEF of each corner, the SDC of each mode, a timing model of each mode at SS, TT and FF, the hold-cell and TT hold reports, the clock tree, pin and scan chain reports, the read-back of the timing models against the flat layout and a manifest of every file with its commit and run. The [integration notes](doc/integration.rst) tell you how to use them, and runs/r24_release_1_1.rst lists the manifest.

Release 1.0 is commit c2abd1a, signed off by run r20 (`SIGNOFF PASS rre: 29 passed`). To rebuild it and its hand-off folder, `build/rre/handoff/`:

    git checkout c2abd1a
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r20 THREADS=8

At any later commit, `make final views` and `make handoff` still build release 1.0's layout and views in `build/rre`, unchanged, and runs/r20_release_1_0.rst lists its manifest.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on release 1.0, applies the ECO's patches to a copy and runs the lock, design and bench checks of the ECO's configuration on it, runs the ECO's bench on release 1.0's RTL and on three bad inputs of the patched RTL, all of which it must fail, then synthesis, the floorplan and placement with their checks, the equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed design, and the floorplan check with its failing case. Other targets: `make bench` and `make bench-verilator` run the testbench in the four-state and two-state simulators, `make bench-selftest` runs it on the bad inputs in `tests/cases`, which it must fail, `make model` runs the protocol models (not in CI, about 5 minutes and 12 GB), `make final views` builds the layout to GDS and the hand-off views, `make own-checks` runs the own checks, `make report-paths` lists the worst setup and hold path of each class of paths in both modes, `make picture` draws the layout above, and `make signoff` does all of that and runs the whole sign-off of both releases (51 minutes on 8 cores in run r24). For the ECO: `make eco-bench` runs the patched bench, `make eco-bench-selftest` runs the bench patch on release 1.0's RTL and on the bad inputs, which it must fail, `make eco` builds the ECO's layout and views, `make eco-own-checks` runs the own checks on it, and `make eco-handoff RUN=NAME` builds its hand-off folder. `make handoff RUN=NAME` adds the hand-off reports, the read-back of the timing models and the manifest to the folder of the views, `build/rre/handoff`.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Build products go to `build/`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | [plan](doc/plan.rst), [interface specification](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [integration notes](doc/integration.rst) |
| `eco/` | patches of release 1.1 to the testbench and the RTL of release 1.0 |
| `rtl/`, `models/` | RTL, one module per file, and simulation models of the macros and the kit cells that the RTL instantiates |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the replay protocol |
| `constraints/` | SDC of modes func and shift |
| `flow/`, `scripts/` | layout flow and the ECO script in OpenROAD commands, own checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table and records of the runs |
