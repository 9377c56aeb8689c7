# rre: DDR5 command-retry and replay engine

`rre` sits between a DDR5 memory scheduler and the PHY's DFI port of two 40-bit subchannels at DDR5-6800 or DDR5-8000 (1:4, dfi_clk 850 or 1,000 MHz). It passes four command slots and 320 bits of write and read data per subchannel every cycle, records what it sends, and when the DRAM raises ALERT_n for a CA parity or write-CRC error it stops the stream, restores the banks, replays the suspect span and resumes, with a retry limit and a fatal error. It is one flat hard block in the ASAP7 kit with 14 SRAM macros, signed off in modes func and shift at both speed grades.

![Layout of rre](doc/images/layout.png)

The picture shows the routed block of release 2.1 (run r30) (die 125.6 x 198.2 um) with its macros outlined, the placed cells in grey and the clock wires in colour, without signal and supply wires. Release 2.2 has the same cells in the same places and the same clock wires; it changed the signal wiring of 26 nets in the register block. Subchannel A takes the north half and B the south, each with its six 128x64 window macros in two columns facing the DFI pins on the west edge, and its 64x28 checkpoint in the east centre. The dfi_clk mux sits at the middle of the west edge and the hclk mux at the north edge. `doc/images/spares.png` shows the spare islands alone with the macros (`make spare-picture`, from r30), and `doc/images/eco.png` the 26 nets that release 2.2 rerouted, coloured by layer, around the register block between the first macro column and the core (`make eco-picture`, from r35).

## Status

Release 2.2 is the block's current layout: release 2.1 changed in its metal layers alone, with the ID revision byte 0x02 (ID 0x52524502) and reset values of five fields of the recovery sequence that cover at DDR5-8000 the DRAM times that release 2.1's cover at DDR5-6800. It is signed off against both speed grades: `signoff/rre_metal.toml` holds it to the DDR5-6800 limits and `signoff/rre_metal_8000.toml` to the DDR5-8000 limits, each with a frozen check against release 2.1's final DEF and the goals of the change. Release 2.1, its base, stays signed off by `signoff/rre.toml` and `signoff/rre_8000.toml`, and `make signoff` builds and signs off both. The release run r36 (`make signoff SIGNOFF_FLAGS=--release`, `make handoff` and `make eco-handoff` from a clean checkout of commit 745f39c, records in `runs/`) ended "SIGNOFF PASS rre: 30 passed", "SIGNOFF PASS rre_8000: 30 passed", "SIGNOFF PASS rre_metal: 30 passed" and "SIGNOFF PASS rre_metal_8000: 30 passed", with the frozen check and the goals of the change in both of its configurations, and the own checks passed on both layouts at both grades (9 of 9 at DDR5-8000 and 2 of 2 again at DDR5-6800 on each), with the mask comparison. Both releases are signed off at both grades.

### What changed in release 2.2, and why

Release 2.1 reset TRP, TRFC, ACT_GAP, REOPEN_WAIT and GUARD to cycle counts chosen with the testbench's DRAM at DDR5-6800. At DDR5-8000 a cycle is 15% shorter, so a system that programs only the latencies gets a recovery that breaks tRP, tRAS, tRRD_L, tFAW, tWR + tRP, tRFC1 and tXS. Release 2.0's review had fixed this finding in the specification alone (design review case 50); the new bench test grade_8000 shows it on release 2.1's RTL (run r33). Release 2.1 is the base that goes to masks, so the fix is a metal-only change on it.

- New reset values TRP 16, TRFC 296, ACT_GAP 6, REOPEN_WAIT 33 and GUARD 49 (TREFI keeps 3316), each covering at DDR5-8000 what the old one covers at DDR5-6800 (*Interface*, section Reset values of release 2.2). At DDR5-6800 they make a recovery with one owed refresh and 64 reopened banks about 125 cycles (150 ns) longer. The dfi_clk side's copy of the configuration keeps its reset constant, because it is loaded only by a complete transfer with cfg_valid.
- Revision 0x02: the straps of revision bits 0 and 1 moved to their other ties.
- Nineteen register bits flip. Eighteen D pins move onto the existing net of the other reset value in the same hwdata bit, and TRFC bit 8, which has no such net, takes a NOR2 and an inverter of spare island spare_071. `eco/bits.tsv` lists every bit and strap (*Implementation plan*, section Metal-only change of release 2.2).
- The change is a script on release 2.1's final layout (`scripts/eco.mk`, `flow/eco_*.tcl`): it lifts dont_touch only where the table acts, routes the 26 touched nets whole in a scratch session with every other net held as special wiring, splices them into the patched DEF and sets every mark again. The RTL, model and bench changes are one patch, `eco/release_2_2.patch`, applied to a copy under `build/`, whose synthesis is the reference for equivalence. The bench's new test grade_8000 runs at 1.000 ns with the DRAM's DDR5-6800 times in ns and checks tRFC1, tXS, tRRD_L and tFAW too: it fails on release 2.1's RTL (r33) and passes on the patch and on the changed layout's netlist.
- `make check-masks` compares the two GDS layer by layer and lists the masks that changed. Design review cases 55 to 60 cover the faults found in the plan of the change and its reason.

The DDR5-8000 DFI budgets (650 ps in and out, 34 ps least input delay) are the PHY's DDR5-6800 budgets scaled with the period. They assume that the PHY's retiming stage keeps its 65% share of the period, and the PHY's own DDR5-8000 figures must confirm them before the chip uses that grade. The scheduler keeps its stated 530 ps at both grades.

### Targets

Every figure of release 2.2 comes from the closing run r35 at commit f8d71df unless its row names another. The release run r36 at commit 745f39c rebuilt the same two layouts (DEF files identical to r30's and r35's) and signed them off again, every figure within the record check's 2%. Release 2.1's figures, from r30 at aa8bc1d, are the same unless the last column says otherwise.

| Target | Specification | DDR5-6800 (`rre_metal`) | DDR5-8000 (`rre_metal_8000`) | Run, commit; release 2.1 (r30) where it differs |
|---|---|---|---|---|
| Throughput | 4 slots and 320 + 320 bits per subchannel every cycle | 100% (bench figure throughput_pct) | the same design, cycle for cycle | r35, f8d71df |
| Setup, func, SS / TT / FF, 5% OCV | no negative slack | +144.2 / +225.4 / +263.8 ps | +47.5 / +163.4 / +201.8 ps | r35, f8d71df; 6800 SS +142.3 ps |
| Hold, func, SS / TT / FF | no negative slack | +23.9 / +20.3 / +11.7 ps | +17.9 / +18.8 / +11.7 ps | r35, f8d71df; SS +26.1 / +20.1 ps |
| Setup, shift, SS / TT / FF | no negative slack | +6.30 / +6.51 / +6.63 ns | the same | r35, f8d71df |
| Hold, shift, SS / TT / FF | no negative slack | +42.9 / +25.4 / +11.7 ps | the same | r35, f8d71df |
| Hold at TT (own check), func / shift | no negative slack | +17.8 / +26.0 ps | +16.6 / +26.0 ps | r35, f8d71df |
| Hold buffers and delay cells | at most 10% of standard-cell area | 3.95% (own check), spares left out | one layout | r35, f8d71df |
| dfi_clk insertion delay | at most 350 ps | 292.6 ps at SS, 181.7 ps at FF (own check) | the same | r35, f8d71df |
| dfi_clk skew | at most 80 ps | 39.2 ps at SS, 28.4 ps at FF (own check) | the same | r35, f8d71df |
| Port registers against the mean clock arrival | within 30 ps | 15.6 ps at SS, 14.6 ps at FF (own check) | the same | r35, f8d71df |
| SLVT cells | at most 25% of cells | 0% (own check), spares left out; 6.2% LVT | one layout | r35, f8d71df |
| Static IR drop | 2% per rail | VDD 1.39%, VSS 1.50% | VDD 1.64%, VSS 1.76% | r35, f8d71df |
| Power in the workload run | no limit; the workload's activity at the grade's period, with the layout's VT mix | 77.07 mW | 90.39 mW | r35, f8d71df |
| Die area (die_area_um2) | at most 24,900 um2 | 24,892 um2 (125.604 x 198.180 um), release 1.0's outline and pins | the same | r35, f8d71df |
| Utilization | 52% at RTL freeze, which fixed the outline; at most 62% by the floorplan check | 61.2% on the placed layout with the spares, 66.3% after routing | one layout | r29 (fe8f8a3) and r30 (aa8bc1d) |
| Placed cells | about 50,000 | 67,599 and 1,974 spare cells, 2 of them used | one layout | r35, f8d71df |
| Mutants, coverage | 26 of 30, 14 of 20; 90% of lines and branches | 30 of 30, 19 of 20; 99.8% and 99.1% | the same bench | r35, f8d71df |

The port figures at SS moved by 2.2 ps both ways against release 2.1, although the mean clock arrival did not: the sign-off command takes the port budgets from the clock pin nearest the mean arrival, and the changed extraction made another pin the nearest (run r35).

The metal-only change, which the goals and the frozen check of both configurations hold:

| Figure | Plan | Release 2.2 | Run, commit |
|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 (frozen check: placement, base layers and clock tree unchanged) | r35, f8d71df |
| Nets rerouted | 26, from the bit table | 26 | r35, f8d71df |
| Spare cells used | an inverter and a NOR2 of the nearest island | spare_071_nor0 and spare_071_inv0, 2.9 um from TRFC bit 8's flip-flop | r35, f8d71df |
| Spare cells left | | 1,972 of 1,974 (281 inverters and 281 NOR2 of 282) | r35, f8d71df |
| Masks changed | the signal layers at most | M2 to M7 and V1 to V6; M1, V7 to M9 and the base layers unchanged (`make check-masks`) | r35, f8d71df |
| Worst hold at FF on a rewired pin | no negative slack | +27.0 ps | r35, f8d71df |
| Revision byte | 0x02 | 0x02, each of its 8 bits movable again (strap check) | r35, f8d71df |

Spare cells of release 2.1, which no limit covers: 141 islands (75 grid, 42 over the control units, 22 in the channels, 2 fill) against about 110 planned, 133 on dfi_clk and 8 on hclk, 1,974 cells (282 scan flip-flops) and 257.0 um2, 2.4% of the standard-cell area, every standard cell within 10.57 um of an island (limit 11 um), and 61.22% utilization on the placed layout against about 61.1% planned (runs r29 and r30).

The static drop peaks at one BUFx16f of the dfi_clk tree in the south end of the channel between subchannel B's macro columns, where three more large clock buffers stand within 4 um. It stays within 2% per rail, but leaves the chip less of the shared budget than release 2.0 did (run r30; unchanged in r35). `doc/images/drop_VDD_8000.png` and `drop_VSS_8000.png` map it at DDR5-8000 (`make drop-maps`, from r30). The integration notes give the drop per rail and the mean clock arrival at each corner.

Closed: the specification, the plan and the review table (design review cases 1 to 60), the protocol models, the reference model and the self-checking bench of release 1.1, and the patched bench of release 2.2 with its test at DDR5-8000 times, synthesis with scan and the revision tie pairs, the floorplan with release 1.0's pins, the spare islands, the clock trees, routing, the power grid, the GDS, the metal-only change with its bit table, its steps, its frozen check and goals and its mask comparison, the hand-off folders of release 2.1 and 2.2 with the SDC of each mode at each grade, timing models read back at both grades, the spare-cell report and the report of the change, every check of the sign-off command in all four configurations, and the own checks of hold share, SLVT share, clock tree, TT hold, scan shift, reset, the scan flops' function, the spare cells and the revision straps on both layouts, with the clock tree and TT hold checks at both grades. `signoff/pending` is empty.

Open:

- The DDR5-8000 sign-off holds only under the assumption that the PHY's DFI budgets scale with the period (above). The PHY's DDR5-8000 figures have not been seen.
- The static drop left to the chip at DDR5-8000 is 0.24% on VSS (0.90% in release 2.0), at a cluster of large clock buffers in a macro channel (run r30). No change was made because the block's 2% holds.
- The bench's test grade_8000 runs directed rows; the bench's traffic patterns A to D keep their DDR5-6800 counts, so the other runs at 1.000 ns (latencies, registers, the power workload) still time the DRAM in DRAM clocks. tWR + tRP is broken by release 2.1's GUARD 40 only for a write in slot 2 with the shortest drain (by one DRAM clock), and the owed refresh is reached with an alert held for TREFI cycles, longer than a DRAM's alert pulse. The GUARD + 9 rule for tRAS is not reached by the test.
- Release 2.1's reset values stay in the dfi_clk side's configuration constant, which is never used (above); a reader of the RTL sees two sets of values.
- The changed layout's flip-flop names still carry release 2.1's reset values in their suffix (`$_SDFF_PP0_`, `$_SDFF_PP1_`).
- The write-after-read distance of PAR_LAT_MAX + 3 rows stays a rule for the scheduler (design review 23). The pipeline model still carries the older discard rule, so the read reaches rest on the message model and the bench.
- Figures through the fakeram macros rest on their typical-only Liberty and are estimates. Dynamic drop was not analysed.
- The block has 67,599 placed cells besides its spares, above the 50,000 of the first estimate, in the frozen outline.
- One control mutant survives (19 of 20, the bar is 14); its argument is in [verification](doc/verification.rst), section Mutants. The other limits of the bench are listed there, section Limitations.
- The three reset synchronizers' six flip-flops have an asynchronous set or reset, which no scan flop of the kit has, so they stay off the scan chains. The 282 spare flip-flops stay off them too, tied, until a metal-only change uses them.
- The scratch session holds every other net as special wiring with its exact shapes but without its non-default rule, so a touched net may pass a clock wire at the kit's minimum spacing rather than the clock's double spacing. This was not measured; DRC passed, and the clock figures moved by 0.1 ps at most (run r35).
- At the commits of releases 1.0 and 1.1 the sign-off's lock check fails against the lock of release 2.0, which releases 2.0, 2.1 and 2.2 share (section Releases).

## Releases

A fresh clone has no tags, so each release is named by its commit. Each rebuild below starts from a fresh clone (`git clone`, then `git checkout`).

Release 2.2 is commit 745f39c. To rebuild release 2.1's layout and release 2.2's, the sign-off of all four configurations and both hand-off folders, `build/rre/handoff/` (release 2.1) and `build/rre_metal/handoff/` (release 2.2):

    git checkout 745f39c
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=r36 THREADS=8
    make eco-handoff RUN=r36 THREADS=8

Release 2.2's folder holds the files of release 2.1's folder, built from the changed layout, and three more: `eco.rpt`, the report of the change for the mask shop and for the next change (the changed bits with the nets they left and took, the 26 nets rerouted with their layers, the spares used with island and place, the masks that changed and the spares left), `masks.rpt`, the per-layer comparison of the GDS with release 2.1's, and `eco_hold.rpt`, the hold at FF on each rewired pin. Its LEF holds the same pins, shapes and obstructions as release 2.1's, with the supply pins listed first (`eco.rpt` says so); its GDS differs from release 2.1's in M2 to M7 and V1 to V6 alone (runs/r36_release_2_2.rst lists the folder).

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

It runs the sign-off command's lock, design, bench, mutant and coverage checks of `rre` and the lock and design checks of `rre_8000`, the bench on its bad inputs in `tests/cases`, all of which it must fail, then synthesis, the floorplan and placement with their checks, the equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed design, the floorplan check, the spare check and the revision strap check on the placed design, each with its failing cases. Last it applies release 2.2's patch to a copy, runs the sign-off command's lock, design and bench checks of `rre_metal` (the patched bench's twelve entries) and the lock and design checks of `rre_metal_8000`, runs the new test grade_8000 on release 2.1's RTL, where it must fail (`make eco-bench-before`), and on the patched copy with TRFC 295, where it must fail on tXS (`make eco-bench-selftest`). Other targets: `make bench` and `make bench-verilator` run the testbench in the four-state and two-state simulators, `make bench-selftest` runs it on the bad inputs, `make model` runs the protocol models (not in CI, about 5 minutes and 12 GB), `make final views` builds the layout to GDS and the hand-off views, `make own-checks` runs the own checks at DDR5-8000 and `make own-checks-6800` those whose figures depend on the grade at DDR5-6800, `make report-paths` lists the worst setup and hold path of each class of paths in both modes, `make picture` draws the layout above and `make spare-picture` the spare islands, `make check-spares` and `make check-revision-strap` check the spare cells and the revision straps of the latest layout, `make drop-maps` draws the drop maps of the last sign-off of `rre_8000`, `make footprint` builds release 1.0's floorplan from its commit and `make pin-table` writes the pin table from it, and `make signoff` builds release 1.0's footprint, release 2.1's layout and views, runs the whole sign-off of `rre` and `rre_8000` and the own checks at both grades, then builds release 2.2 (`make eco`: the patched copy, its synthesis, the steps of the change and the views, in `build/rre_metal`) and runs the whole sign-off of `rre_metal` and `rre_metal_8000`, the own checks of the changed layout at both grades, the mask comparison and the bad inputs of the change's checks (`make eco-signoff`, 44 minutes on 8 cores in run r35). `make handoff RUN=NAME` adds the hand-off reports, the spare-cell report, the read-back of the timing models and the manifest to the folder of the views, `build/rre/handoff`, and `make eco-handoff RUN=NAME` does the same for release 2.2 in `build/rre_metal/handoff`, with the report of the change (`eco.rpt`), the mask comparison and the hold of the rewired pins. `make eco-table` writes the bit table from release 2.1's final netlist, `make check-masks` compares the masks of the two layouts, and `make eco-bench` and `make eco-bench-verilator` run the patched bench. The make variable `RRE_GRADE` (default 8000) sets the grade that the flow closes and the own checks time.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, Verilator, git (for `make footprint`), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Build products go to `build/`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | [plan](doc/plan.rst), [interface specification](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [integration notes](doc/integration.rst) |
| `rtl/`, `models/` | RTL, one module per file, and simulation models of the macros and the kit cells that the RTL instantiates |
| `tb/` | testbench and reference model |
| `eco/` | release 2.2's patch of the RTL, model and testbench, and its bit table |
| `model/` | Murphi models of the replay protocol |
| `constraints/` | SDC of modes func and shift, and the table of the speed grades |
| `flow/`, `scripts/` | layout flow in OpenROAD commands, pin table, own checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of both grades for release 2.1 and for release 2.2, locked limits, open items |
| `runs/` | table and records of the runs |
| `tests/cases/` | bad inputs of the bench and of the own checks |
