Implementation plan
===================

``rre`` is the command-retry and replay engine of one DDR5 channel. It sits between the memory scheduler and the PHY's DFI port of two 40-bit subchannels (32 data and 8 ECC bits each) at DDR5-6800 or DDR5-8000 with a 1:4 DFI ratio, so dfi_clk runs at 850 MHz (1.176 ns) or 1,000 MHz (1.000 ns) and each cycle carries four command slots, 320 bits of write data and 320 bits of read data per subchannel. It records every row it sends, and when the DRAM raises ALERT_n for a CA parity or write-CRC error it stops the stream, rebuilds the bank state at the start of the suspect span, and sends the span again. What the block does at its ports and registers is specified in :doc:`interface`. This page gives the structure, the clocks, the floorplan and the sizes and margins behind them.

The block is hardened flat as one level, ``rre``, in the ASAP7 kit. It holds about 50,000 placed cells and 14 SRAM macros and is signed off in two modes, func and shift, at each of the two speed grades (section Speed grades).

Structure
---------

Each subchannel is one instance of ``rre_subch`` (``u_subch_a`` and ``u_subch_b``), and both share the AHB-Lite register block ``rre_csr`` and one crossing unit per subchannel, ``rre_cdc``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Content
   * - rre_cmd_path
     - C1 input register (east), C2 decode and record, C3 DFI output register (west), acceptance, alert register and chip-select gate, CA parity, DFI enable generation
   * - rre_slot_decode
     - Four-slot DDR5 decode with the carry of a two-cycle command and each rank's self-refresh and power-down state across rows, used at C2, at the pins and in the rebuild walk
   * - rre_cmd_window
     - One 128x64 macro, one row per cycle
   * - rre_wdata_window
     - W1 (east), W2 (window write), W3 (west) and five 128x64 macros side by side
   * - rre_open_rows
     - Live table of 64 banks (open flag and 18-bit row), four updates a cycle, the 64x28 checkpoint, the rebuild walk and the reopen list
   * - rre_alert_locator
     - Alert onset and pulse width, class, span start s, span checks
   * - rre_scoreboard
     - R1 (west), R2 decision, R3 (east), SB_DEPTH read entries, squash, discard by the parity and write reaches, reissue and credits
   * - rre_write_tracker
     - Writes of the last 52 rows, the match of each read against them, and the distance to its latest earlier write to the same address
   * - rre_recovery
     - Window index, freeze, drain, precharge all, refresh, reopen, replay, guard, retries and the fatal state
   * - rre_csr
     - AHB-Lite slave on hclk
   * - rre_cdc
     - Configuration into dfi_clk and status into hclk by request and acknowledge, the fatal level and the reset state through synchronizers
   * - rre_sram_128x64, rre_sram_64x28, rre_clock_gate, rre_sync, rre_reset_sync, rre_clock_mux
     - Wrappers. Every macro, clock gate, synchronizer and test clock mux is instantiated through them
   * - rre_metal_const
     - One bit of the revision byte, strapped to one of a pair of tie cells (section Spare cells)

Pipeline
~~~~~~~~

Each path from pin to pin is three registers deep, and the alert input register drives the chip-select gate in front of C3 directly.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency
   * - Command, scheduler to DFI
     - C1, C2, C3
     - 3 cycles
   * - Write data, scheduler to DFI
     - W1, W2, W3
     - 3 cycles
   * - Read data, DFI to scheduler
     - R1, R2, R3
     - 3 cycles
   * - Alert to chip selects
     - alert register, C3
     - 2 cycles from the pins

The open-row table and the scoreboard take their updates from C2 through their own registers, off the three-cycle path. The window index of a row is given at C2, and the W2 row of the same cycle shares it, so that a replay of index k on both windows reproduces the original spacing of command and data.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - Command window
     - fakeram7_128x64
     - 2
     - 56 CA bits and 8 chip selects of one row
   * - Write-data window
     - fakeram7_128x64
     - 10
     - 64 of the 320 bits of one row
   * - Open-row checkpoint
     - fakeram7_64x28
     - 2
     - valid, index of the activate (8 bits), open flag before it, row before it (18 bits)

All are single-port. They are written while the stream runs and read only after the drain, when nothing is written. The kit gives their Liberty at the typical corner only and no simulation model, so the project's own models stand in simulation and every timing figure through a macro is an estimate. The SDC derates the macros by 10%.

Sizes and margins
-----------------

Window depth
~~~~~~~~~~~~

A replay reaches back from the alert's pin index I by the largest programmed latency, 30 rows by default, and forward to the end of the drain, which lies L + WRLAT/4 + 4 rows after I + 3. With the defaults that is 30 + 3 + 12 + 4 = 49 rows, which the 128-row windows hold with room for a second alert during the drain.

Span limit
~~~~~~~~~~

The rebuild is exact only while no bank can see two activates after one precharge inside s to L, which needs tRP + tRC. At DDR5-6800 that is 16 ns + 48 ns = 64 ns, or 54 cycles, the reset value of SPAN_LIMIT. At DDR5-8000 the same times are 64 cycles, so the cap of 54 below decides there.

The alert locator compares L - s with the smaller of SPAN_LIMIT and 54, kept in a register of 6 flip-flops per subchannel, because the write tracker reaches back 52 rows only (section Write tracker). A larger SPAN_LIMIT would let a recovery go on whose write reach the tracker cannot see.

Scoreboard depth
~~~~~~~~~~~~~~~~

At full read bandwidth one BL16 read leaves every two cycles. An entry lives from acceptance to the pins (3 cycles), to the start of its data (RDLAT/4 plus the PHY's return latency, about 17 cycles), to delivery (3 cycles), and then until it can no longer fall inside a span (SPAN_BACK, 34 cycles with the defaults), about 57 cycles in all. Full bandwidth therefore needs 29 entries. SB_DEPTH is 48, inside the accepted range of 32 to 64, which leaves room for longer programmed latencies. Each entry holds a tag, an index, its state and the distance to its latest earlier write, about 26 flip-flops.

Write tracker
~~~~~~~~~~~~~

At an alert the scoreboard needs, for each read in flight, the row of its latest earlier write to the same address. The first data slot of a read can arrive in cycle A+2, so the row is found when the read is accepted and kept with its entry as a distance in rows.

The tracker matters only for reads outside the parity reach, because a read inside it is discarded anyway. Such a read lies in row I - PAR_LAT_MAX - 2 or earlier, and its write reach starts in row I - CRC_LAT_MAX - 1 or later, so the tracker must reach back CRC_LAT_MAX - PAR_LAT_MAX - 1 rows. In a recovery s is I - CRC_LAT_MAX or earlier and L is I + 1 or later. L is I + 4 in normal operation and I + 1 at the earliest for an alert right after a resume, where I is D + 1. With L - s of at most 54, which the alert locator enforces whatever SPAN_LIMIT holds, CRC_LAT_MAX is at most 53 and the tracker needs at most 52 rows. A retry keeps s and L and counts both reaches from its own I, so the same bound holds. A recovery with a larger CRC_LAT_MAX is fatal with cause 2, but reads are still delivered under the drain rules until cycle F. The scoreboard therefore counts a read that lies 53 or more rows after the start of the write reach as in that reach, whether or not the tracker found a write.

DDR5 places writes at least 8 slots apart, so at most one write starts per row, and the 53 rows before a read hold at most 26 writes, because the last write before a read is at least two rows back. The tracker has 27 entries, written in turn. The extra entry makes sure that the entry a new write replaces is already too old to match, so the selection in the cycle after the compare never reads an entry that has just changed. An entry is cleared in the cycle in which it is 53 rows old, so a 6-bit index never wraps onto a recent row, and a write 53 rows back, which no reach can hold, may or may not be found.

The tracker keeps no row address. An ACT to a bank clears that rank's valid bit in every entry of the bank, and an entry that still matches therefore has the row that the read finds open. A read and a write cannot share a row under the 8-slot spacing, so each read is compared with the writes of earlier rows only.

The read in C2 is compared with every entry, and the match vector is registered. In the next cycle the newest match is chosen and its index registered, and in the cycle after that the distance is formed and written into the scoreboard entry. A vector of the entries written since the pointer last wrapped orders the matches, so no pointer compare lies on that path. The distance of a read that leaves in cycle A is in place in A+2. A read that leaves in A+1 lies in row I + 1, inside the parity reach, so its distance is not needed. The scoreboard takes the start of the write reach, the later of s and I - CRC_LAT_MAX - 1, in the cycle after the onset, and marks the entries in the cycle after that, counting as started only the reads whose first slot had arrived by A+1.

.. list-table::
   :header-rows: 1

   * - Item
     - Flip-flops per subchannel
   * - 27 entries of rank valid bits (2), bank (5), column block (7) and index (6)
     - 540
   * - Write pointer, lap vector and index copy
     - 38
   * - Match vector, read index, and the newest write with its read index
     - 46
   * - Distance to the latest earlier write in each of the 48 scoreboard entries (6 bits, 63 for none)
     - 288
   * - Scoreboard position and write flag of that distance, over two cycles
     - 14
   * - Pin index of the cycle before the onset, starts of the two reaches, start of the write reach after s, mark
     - 33
   * - Total
     - 959

Both subchannels add 1,918 scan flip-flops and 150 clock gates, one for each tracker entry and one for the distance of each scoreboard entry. Synthesis of the whole block at SS gives 15,010 registers and 12,467 um2 against 13,092 and 10,965 um2 before, so the standard-cell area grows by about 1,500 um2, or about 23%. At the fixed outline that raises the utilization at floorplan from about 52% to about 59%, and after routing from 57% to about 65%. In the synthesis estimate (ideal clocks, wires by fan-out) the new paths keep at least -38 ps of slack, where the block's worst existing path, which closes after repair in layout, is at -338 ps. With the rank power states merged and the capped span limit, synthesis gives 15,198 registers and 12,678 um2, against 15,186 and 12,701 um2 before the cap, and the path into the scoreboard's discard flags keeps +10 ps in the synthesis estimate (-24 ps before).

Write-after-read distance
~~~~~~~~~~~~~~~~~~~~~~~~~

A read in the parity reach lies in row I - PAR_LAT_MAX - 1 or later, and the rows up to I + 1 leave before the gate closes. A later write to the read's address that reaches the DRAM before the replay therefore follows the read by at most PAR_LAT_MAX + 2 rows. The scheduler keeps every write at least PAR_LAT_MAX + 3 rows after a read of its address, which is 15 rows (17.6 ns at DDR5-6800, 15 ns at DDR5-8000) with the reset values, against the 34 rows of SPAN_BACK before. The write reach needs no distance, because a read in it is always reissued after its own write.

The message model gives the same figure on its own timing. Its gate closes in the row of the alert, so the last row that leaves is the row before, and its parity reach starts PAR_SPAN + 1 rows before the alert row. It passes with writes more than PAR_SPAN rows after a read of their address and fails at PAR_SPAN rows. The engine lets two more rows leave (I and I + 1), which gives PAR_LAT_MAX + 3.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and registers on port paths are held within 30 ps of it. The DDR5-8000 figures are derived in section Speed grades.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay (max), DDR5-6800 / DDR5-8000
     - Left inside at SS, DDR5-6800 / DDR5-8000
   * - DFI inputs
     - 764 / 650 ps
     - 1176 - 764 - 35 = 377 ps and 1000 - 650 - 35 = 315 ps for the input buffer, wire, hold delay and setup
   * - DFI outputs
     - 764 / 650 ps
     - 377 / 315 ps for clock to output, wire and the output buffer
   * - Scheduler
     - 530 / 530 ps
     - 611 / 435 ps each way
   * - AHB-Lite and err_irq
     - 1250 ps
     - 1175 ps each way

About 650 DFI inputs per subchannel pair land on R1 and the alert register. The PHY may launch 40 ps after its edge (34 ps at DDR5-8000) and a register may see its clock 30 ps late, so each input needs hold delay at FF that still fits in the 377 ps at SS (315 ps at DDR5-8000). Those hold buffers are placed in the DFI band. Placement marks the one buffer behind each input port dont_touch, so that the setup repairs of the later stages cannot take it out and leave the port on logic. The alert pin also reaches the ready register of its subchannel through one gate, so that an alert sampled in the last cycle of the guard keeps sch_x_ready low at the resume. In run r47 the placer put that register within 8 um of the alert register, about 50 um from the west edge, and both paths, from the alert pin and to the scheduler pins, meet timing at DDR5-8000. Since the wait for tRFC at the resume, the register also takes the compare of the refresh age. In run r49 the path from dfi_a_alert_n to it has +166.0 ps at SS at DDR5-6800, where the worst setup path of that grade, an output path to dfi_b_wrdata, has +127.2 ps.

Pins
~~~~

The west edge carries 792 + 650 + 2 = 1,444 pins over about 192 um, 7.5 per um, which alternate between M4 (pitch 48 nm) and M6 (pitch 64 nm) at 3.75 per um each. The east edge carries 784 + 724 = 1,508 pins, 3.9 per um on each layer. Each count holds both subchannels. The north edge carries the 97 AHB-Lite and interrupt pins and the 19 test pins on M5 and M7.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide, with the long west edge facing the PHY and the long east edge facing the scheduler. The first estimate, 4,510 um2 of macros and about 7,500 um2 of cells at 52% utilization, gives a core near 120 x 192 um. The outline is fixed from the first synthesis with scan.

The RTL was frozen at 52.2% utilization with a core of 121.284 x 193.860 um and a die of 125.604 x 198.180 um, and that outline stays fixed. The write tracker, the read reaches and the rank power states added after the freeze (design review 21 to 32) bring the core to 60.2% at floorplan and 65.7% after routing (run r16). That layout routed with no overflow and no DRC violation, and the floorplan check holds the placed design to the frozen outline and to at most 62% at floorplan, which leaves about 2 points, some 500 um2 of cells, for later fixes before the placer's density of 0.62 is reached.

Subchannel A takes the north half and B the south half, mirrored about the horizontal centre line. In each half a DFI band about 15 um deep along the west edge holds R1, C3, W3, the alert register and the input hold delays, and a scheduler band about 12 um deep along the east edge holds C1, W1 and R3. The six 128x64 macros of a half stand in two columns of three in the west-centre, in R0 (MX in the south half), so that their pins, which all lie on the left edge on M4, face the DFI band. A placement channel of at least 8 um lies in front of each column's pins for the window registers and their hold buffers. The 64x28 sits beside the open-row table in the centre, and the scoreboard, locator and sequencer fill the centre between the columns and the scheduler band. The register block, crossings and test ports sit at the middle of the north edge.

Signals use M1 to M7. The power grid has M1 and M2 rails, stripes on M5 to M7 and straps on M8 and M9, with straps of their own over the macro columns, which draw about twice the block's average power density. Static drop is analysed with the block fed at bump sites 50 um apart per rail, VDD and VSS offset by half a pitch, each site a set of points on the M9 straps under a 16 um pad, and must stay within 2% of 0.7 V on each rail. Each 128x64 macro is taken as 1.2 mW and each 64x28 as 0.4 mW at DDR5-6800, and as 1.42 and 0.48 mW at DDR5-8000, scaled with the frequency.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Modes
   * - dfi_clk
     - PHY PLL, west edge
     - 1.176 ns at DDR5-6800, 1.000 ns at DDR5-8000
     - 35 / 8 ps
     - func
   * - hclk
     - fabric, north edge
     - 2.5 ns
     - 75 / 8 ps
     - func
   * - scan_clk
     - test controller, north edge
     - 10 ns
     - 75 / 8 ps
     - shift

dfi_clk and hclk are asynchronous. Each domain's root passes an ``rre_clock_mux`` that selects scan_clk when test_mode is 1, so scan_clk drives both trees in shift mode. Mode func holds test_mode and scan_en at 0, mode shift holds both at 1.

The dfi_clk tree must reach every register and macro clock pin within 350 ps of insertion delay and 80 ps of skew. The farthest sink lies about 210 um from the root at the middle of the west edge. The macros' clock pins are left off the tree while it is built and joined to the register tree afterwards. Registers on port paths stay within 30 ps of the mean arrival at SS and FF, so no useful skew is spent there.

dfi_rst_n and hresetn are asserted asynchronously and released through ``rre_reset_sync``, whose flip-flops (DFFASRHQNx1) are the only ones with an asynchronous reset and the only ones outside the scan chains. In test mode they are bypassed from the reset ports. Every other flip-flop has a synchronous reset or none. In release 1.1 a third ``rre_reset_sync`` on hclk (u_dfi_reset_hclk) is set asynchronously by the synchronized dfi_clk reset and released by hclk. Its output passes the existing two-flip-flop synchronizer into the register block, so that every reset of the dfi_clk domain reaches the register block at any ratio of the clocks. Its set path from u_dfi_reset_sync is a crossing, bounded like the others to one dfi_clk period (1,176 ps at DDR5-6800, 1,000 ps at DDR5-8000).

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop but the reset synchronizers' is a scan flip-flop. There are eight chains: scan_in[0] to scan_in[6] through the dfi_clk domain and scan_in[7] through the hclk domain, each stitched by location after the first global placement. No chain crosses between domains or ends on a flop that captures from the other clock: where the snake through a band would end on one, the nearest flop before it that does not moves to the chain's end (in run r48 the hclk chain ends on u_csr/held[31] in place of 55 status-copy flops). ICGx1 cells with their SE pin on scan_en gate the open-row banks, the scoreboard entries, the register block and the write-data stages. The clock tree stage sizes them up to ICGx8DC, so that each drives its leaf buffers without a buffer of the tree in between.

Mode shift times the scan path alone. With scan_en at 1 no scan flip-flop takes D, so the D pins have no timing checks in that mode, and the functional inputs, which reach only D pins, are timed in mode func alone.

Speed grades
------------

The processor's faster part runs its channels at DDR5-8000, so dfi_clk also runs at 1,000 MHz. Release 2.0 is one new layout with the function, outline, pins and macros of release 1.1, signed off at both grades: ``signoff/rre.toml`` holds it to the DDR5-6800 budgets and ``signoff/rre_8000.toml`` to the DDR5-8000 ones. The func constraints take the period and the DFI delays of the grade from one table, ``constraints/rre_grades.tcl``, and the layout flow closes the block against DDR5-8000, whose budgets are the stricter ones. The RTL does not change for the faster grade unless a path that cells cannot close needs it (section Paths to close).

.. list-table::
   :header-rows: 1

   * - Item
     - DDR5-6800
     - DDR5-8000
   * - dfi_clk
     - 850 MHz, 1.176 ns
     - 1,000 MHz, 1.000 ns
   * - dfi_clk uncertainty, setup / hold
     - 35 / 8 ps
     - 35 / 8 ps
   * - DFI input delay, min / max
     - 40 / 764 ps
     - 34 / 650 ps
   * - DFI output delay, min / max
     - -30 / 764 ps
     - -30 / 650 ps
   * - Scheduler input and output delay, max
     - 530 ps
     - 530 ps
   * - Crossing and reset bound
     - 1,176 ps
     - 1,000 ps
   * - Macro power for the drop, 128x64 / 64x28
     - 1.2 / 0.4 mW
     - 1.42 / 0.48 mW

hclk, scan_clk, the AHB-Lite and scan budgets, the outline, the clock targets, the hold-cell share and the 2% static drop are the same at both grades. The new clock trees move the mean clock arrival that the chip balances its own trees to, so the integration notes give it at each corner for the new layout, with its timing models and its drop per rail at each grade.

DFI budgets at DDR5-8000
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the PHY's DFI budgets at DDR5-6800 only: clock to output 764 ps at most and 40 ps at least, setup 764 ps and hold 30 ps. The PHY's retiming stage launches and captures on fixed phases of its clock, so the plan takes its setup and clock-to-output budgets to keep their share of the period. That share is 764 of 1,176 ps (65%), which becomes 650 ps at 1,000 ps. This is an assumption of the plan, which rests on the retiming stage keeping its 65% share at DDR5-8000. The PHY's own DDR5-8000 figures must confirm it before the chip uses the faster grade, and until then the block's DDR5-8000 sign-off holds only under it. The stated 764 ps would leave 1,000 - 764 - 35 = 201 ps inside the block, while release 1.0's layout uses 298 ps of its DFI output window (377 ps less +79.0 ps, run r19).

Each minimum takes the stricter of the stated and the scaled figure. The PHY's least launch scales from 40 to 34 ps, which is the stricter, so the DFI inputs take 34 ps. The PHY's hold scales from 30 to 25.5 ps, which is kinder, so the DFI outputs keep -30 ps. The scheduler's 530 ps is a figure of the scheduler and not a share of the PHY's period, so it stays at both grades.

Windows
~~~~~~~

A DFI input keeps 1,000 - 650 - 35 = 315 ps at SS for its input buffer, wire, hold delay and setup, against 1,176 - 764 - 35 = 377 ps at DDR5-6800, and a DFI output keeps the same 315 ps for clock to output, wire and the output buffer. The hold need at FF grows by about 6 ps, because the PHY may launch 34 ps after its edge in place of 40 ps. Each input's hold delay therefore grows by that much while the window that must hold it shrinks by 62 ps. The scheduler ports keep 1,000 - 530 - 35 = 435 ps each way, against 611 ps.

One layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades are timed on the same layout, clock trees, corners and derates, so a layout that meets DDR5-8000 meets every port and register budget of DDR5-6800:

- Every setup window is wider at DDR5-6800. Register paths and the crossing, reset and scan_out bounds have 1,176 against 1,000 ps, the DFI ports 412 against 350 ps (the period less the outside delay), and the scheduler ports 646 against 470 ps. hclk and scan_clk do not change.
- No minimum is looser at DDR5-8000. The DFI inputs' least delay is 34 ps there against 40 ps, and every other minimum and the hold uncertainty are the same, so every hold check of DDR5-6800 is as kind or kinder.
- The static drop is the larger at DDR5-8000, where the macros draw 1.42 and 0.48 mW and the cells switch 1.176 times as often.

Both configurations are still run in full, and each holds the outline, the pins and their order frozen against the floorplan of release 1.0, which ``make footprint`` builds from its commit c2abd1a. The floorplan places the pins from the pin table ``flow/rre_pins.tsv``, which is taken from that floorplan, so that the new layout takes release 1.1's place in the chip floorplan.

Paths to close
~~~~~~~~~~~~~~

Release 1.0's worst path of each class (run r19, ``make report-paths``) gives a first estimate of the faster grade. A path between registers loses the 176 ps of period, a DFI path the 62 ps of its window and a scheduler path 176 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at 1.176 ns (r19)
     - At 1.000 ns, estimate
   * - DFI in
     - +150.6 ps
     - +88.6 ps
   * - DFI out
     - +79.0 ps
     - +17.0 ps
   * - Scheduler in
     - +301.2 ps
     - +125.2 ps
   * - Scheduler out
     - +277.3 ps
     - +101.3 ps
   * - Register to register (the scoreboard's free pointer into its head update)
     - +94.6 ps
     - -81.4 ps
   * - Into the SRAMs
     - +624.7 ps
     - +448.7 ps
   * - Out of the SRAMs (the command window's read into the tXS counter of the rank state)
     - +165.1 ps
     - -10.9 ps

The register paths and the paths out of the SRAMs must close in the new layout. Cells and the clock tree come first: low-VT cells where they help, SLVT within 25% of cells, sizing, and the DFI port registers at the mean clock arrival. Low-VT cells do not speed up a macro's own access, so the paths out of the SRAMs close by the logic that follows the macro. A path that cells cannot close gets an RTL change, with the report that shows it and the same review as any change of the architecture. The hold-cell share, the clock targets and the static drop apply to the new layout as they did to release 1.0, with the power of the faster clock and of the low-VT cells.

That estimate holds for release 1.0's netlist, which synthesis built against 1,176 ps, and it matched the timing of release 1.0's routed layout with the DDR5-8000 constraints to the picosecond. Built against 1,000 ps, the new netlist maps the open-row table's pending chain and the logic after the command window's macro in LVT, and the first look at placement (run r25) found every setup class with margin: +51.4 ps between registers and +85.8 ps out of the SRAMs. The routed layout kept +37.6 and +52.0 ps there (run r26), with 5.7% of its cells in LVT and none in SLVT, so no RTL change and no ECO stage was needed.

Sizes at DDR5-8000
~~~~~~~~~~~~~~~~~~

The sizes of section Sizes and margins count cycles. The latencies of the DRAM and the PHY are times, so at DDR5-8000 each takes up to 1.176 times as many cycles. Taken that way, the defaults become PAR_LAT_MAX 15 (from 12), CRC_LAT_MAX 36 (from 30), WRLAT 57 DRAM clocks (from 48, so WRLAT/4 is 14), a read return of about 20 cycles (from about 17) and SPAN_BACK 40 (from 34).

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Size
     - DDR5-6800
     - DDR5-8000
     - Outcome
   * - Window depth
     - 30 + 3 + 12 + 4 = 49 rows of 128
     - 36 + 3 + 14 + 4 = 57 rows of 128
     - Holds, with room for a second alert during the drain
   * - Scoreboard depth
     - 3 + 17 + 3 + 34 = 57 cycles, 29 entries
     - 3 + 20 + 3 + 40 = 66 cycles, 33 entries
     - Holds with SB_DEPTH 48, which covers entries that live up to 96 cycles
   * - Longest span at the defaults (CRC_LAT_MAX + 4, an extra row and s moved back)
     - 36 rows
     - 42 rows
     - Holds, within the 54 that the alert locator allows
   * - Write tracker reach
     - 52 rows
     - 52 rows
     - Holds. The bound follows from L - s of at most 54 and counts rows only, and the tracker needs CRC_LAT_MAX - PAR_LAT_MAX - 1 = 20 rows of it at the DDR5-8000 defaults. Writes stay at least 8 slots apart, a BL16 burst, so 53 rows hold at most 26 writes and 27 entries suffice
   * - Span limit
     - 54 rows, 63.5 ns, below tRP + tRC (64 ns)
     - 54 rows, 54 ns
     - Holds. tRP + tRC is 64 cycles for the same times, and the cap of 54 decides
   * - Write-after-read distance
     - PAR_LAT_MAX + 3 = 15 rows, 17.6 ns
     - 18 rows, 18 ns
     - Holds, counted in rows

The rules of the specification that count cycles against a DRAM time in ns are checked at 1.000 ns there, and it gives for each field the value to program at DDR5-8000 (*Interface*, sections Self-refresh and power-down and DRAM times of the sequence). tXS alone needed a new programming rule in place of an RTL change, because the engine waits TRFC + 9 cycles after a self-refresh exit and 9 cycles are 10.6 ns at 850 MHz but 9 ns at 1,000 MHz.

Spare cells
-----------

After the masks are made, a change to the block is made in metal only, so the base layers must already hold the cells that it needs. The layout therefore carries islands of spare cells spread over the core, and the revision byte of the ID register comes from tie cells whose straps a metal change can move (section Revision ties).

Island
~~~~~~

Each island contains 14 RVT cells in two abutting rows. Island NNN (three digits from 000) names its cells ``spare_NNN_<instance>`` and its tie nets ``spare_NNN_high`` and ``spare_NNN_low``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 12 24

   * - Cell
     - Count
     - Instances
     - Row
     - Inputs on
   * - SDFHx1 (scan flip-flop)
     - 2
     - flop0, flop1
     - lower
     - low net
   * - INVx1
     - 2
     - inv0, inv1
     - lower
     - low net
   * - TIEHIx1
     - 1
     - tiehi
     - lower
     - drives the high net
   * - NAND2x1
     - 2
     - nand0, nand1
     - upper
     - high net
   * - NOR2x1
     - 2
     - nor0, nor1
     - upper
     - high net
   * - AOI22x1
     - 1
     - aoi22
     - upper
     - high net
   * - OAI22x1
     - 1
     - oai22
     - upper
     - high net
   * - XOR2x1
     - 1
     - xor
     - upper
     - low net
   * - BUFx4
     - 1
     - buf
     - upper
     - low net
   * - TIELOx1
     - 1
     - tielo
     - upper
     - drives the low net

The lower row is 3.186 um long and the upper row 3.564 um, which gives 1.8225 um2 per island. The inverters, NAND2, NOR2, AOI22 and OAI22 gates can build any small gate or a 2:1 multiplexer, the XOR2 a compare or parity bit and the BUFx4 a repeater. The flip-flops give a state or pipeline bit, and they are scan flip-flops because a change may have to stitch them into a chain. The ties give new constants. Every cell is x1 and RVT, the block's main threshold voltage, to keep the leakage of cells that mostly wait low.

The low net holds the D, SI and SE pins of both flip-flops and the inputs of the inverters, the buffer and the XOR2 (11 pins). The high net holds the 16 inputs of the NAND2, NOR2, AOI22 and OAI22 gates. Every output is left open. Each spare therefore drives a fixed level, and a spare flip-flop loads 0 on every clock edge because its SE is low.

Placement
~~~~~~~~~

The flow creates the islands after global placement, when the registers stand within a few microns of their final places. It finds the core, the rows, the macros with their halos and the registers by query of the database, and holds no coordinates of its own. The islands are set out in this order:

#. A grid of about 15 um is stretched to divide the core evenly, into 8 x 13 tiles of 15.16 x 14.91 um, and each tile gets one island at its centre.
#. A tile that holds 120 or more registers of the control units gets four islands in place of one, at the centres of its quarters (a pitch of 7.5 um). The control units are the recovery sequencer, the alert locator, the register block and crossings, the scoreboard and the open-row table. Their data arrays (the scoreboard entries, the read-data stages and the open-row table's bank store) are not counted.
#. A column of islands, one every 15 um, runs down the middle of each channel between two macro columns where macros stand on both sides, and down the middle of the strip in front of the first column. Grid points that fall in these channels are dropped, because the grid alone would put its islands into the macro halos and leave the 8 um channels bare (design review 53).
#. Each island is placed at the free place nearest its point within 7.5 um. Where there is none (over a macro), it is dropped.
#. Last, fill islands are added at the cells farthest from any island until every standard cell at global placement lies within 10.7 um of an island's centre.

An island's centre is the mean of its cells' centres. After legalization every standard cell must lie within 11 um of one, and the 0.3 um between the two figures leaves room for the cells that legalization moves.

Clocks
~~~~~~

A spare flip-flop's CLK is joined to the root net of its region's clock before the clock tree is built. The tree builder then takes it as a sink, and a later change needs no clock wire. The region's clock is hclk where most of the five registers nearest the island's centre are hclk registers, which is the case over the register block, and dfi_clk elsewhere. The spare flip-flops are on no scan chain.

The tree builder accepts sinks that are set dont_touch. In run r29 all 282 spare flip-flops ended on 121 leaf nets of the two trees with their mark in place, so the mark stays on through the whole flow.

Keeping the spares
~~~~~~~~~~~~~~~~~~

The repairs of placement, the clock tree and routing size, remove and rebuild cells that nothing reads. Every spare cell and both tie nets of its island are therefore set dont_touch when the island is created, and the cells are placed FIXED. The flow counts the spares by master at the end of placement and of the clock tree, after the repair on the global routes, which is the last step of the flow that changes cells, and in the final layout after fill, and it stops when a spare is lost, a new master appears, a spare has moved or a mark has been released.

Figures at placement
~~~~~~~~~~~~~~~~~~~~

The first look at placement with the spares (run r29) gave the figures below. The channel columns and the stretch of the grid account for the islands above the estimate. Utilization is the floorplan check's count, which takes the synthesized cells, the tap cells, the macros and the spares against the core.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Estimate
     - Run r29
   * - Islands
     - about 110
     - 141 (75 grid, 42 control, 22 channel, 2 fill)
   * - Islands on dfi_clk / hclk
     - 
     - 133 / 8
   * - Spare cells
     - 
     - 1,974
   * - Spare area
     - about 200 um2
     - 257.0 um2, 2.5% of the 10,291 um2 of standard cells at placement
   * - Utilization of the placed layout
     - 61.1%
     - 61.22% (at most 62%)
   * - Largest distance from a standard cell to an island's centre
     - 
     - 10.59 um (at most 11 um)

Revision ties
~~~~~~~~~~~~~

Each of the eight bits of the revision byte comes from its own pair of tie cells in the register block (``u_csr/u_revision_<b>/u_tie_high`` and ``u_tie_low``), of which the bit's strap selects one. Synthesis keeps both ties of every pair and keeps their wrapper, ``rre_metal_const``, as a module of its own, so that no constant passes its ports (design review 51). The flow places the 16 ties FIXED, each pair abutting in one row at the centre of the read logic that its bit reaches, and sets the ties and the bit nets dont_touch. To change a bit after masks, you move its strap in metal to the other tie of the pair. The *Interface* specification, section Revision, gives the byte of each release.

Metal-only change of release 2.2
--------------------------------

Release 2.2 is release 2.1 changed in its metal layers alone. The revision byte became 0x02, and five fields of the recovery sequence got reset values that cover at DDR5-8000 the DRAM times that release 2.1's values cover at DDR5-6800 (the *Interface* specification, section History of the reset values). No cell was added, removed, moved or resized. The change ran on release 2.1's final layout, and its RTL, model and testbench changes were one patch applied to a copy of release 2.1's sources. The copy was synthesized with release 2.1's synthesis script, and its netlist was the reference for equivalence. The patch (``eco/release_2_2.patch``), the bit table and the two sign-off configurations of the change are kept at release 2.2's commit, 745f39c, from which the release is rebuilt.

The main line has since taken release 2.2's reset values into its RTL as the second base, revision 0x10. Its steps below serve every later metal-only change, and section Making a metal-only change tells how you run one.

Bit table
~~~~~~~~~

The configuration registers sit in the register block on hclk, each behind its own clock gate, which opens during reset, and load either hwdata or the reset value. Synthesis shares one D net among all registers with the same reset value in the same hwdata bit: an AND2 of the hclk reset and the bit for a reset value 0, an OR2 of the bit and the active-high reset r for 1. A flipped bit therefore moves its flip-flop's D pin onto the existing net of the other value in the same bit. The flip-flops are scan flip-flops whose scan input is a pin of its own, so the chains are untouched. The bit table lists each changed bit with its old and new reset value, the D net that it leaves and the net that it takes. ``scripts/eco_table.py`` writes it from the base's final netlist (``make eco-table``), and each build of a change first checks that the rebuilt base still gives the same table. Release 2.2's table is below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 30 32

   * - Field
     - Reset value
     - Bits
     - Bits that become 1
     - Bits that become 0
   * - GUARD
     - 40 to 49
     - 3
     - 0, 4
     - 3
   * - TRP
     - 13 to 16
     - 4
     - 4
     - 0, 2, 3
   * - TRFC
     - 250 to 296
     - 5
     - 8 (spare gates)
     - 1, 4, 6, 7
   * - ACT_GAP
     - 5 to 6
     - 2
     - 1
     - 0
   * - REOPEN_WAIT
     - 28 to 33
     - 5
     - 0, 5
     - 2, 3, 4

No register resets to 1 in hwdata bit 8, so TRFC bit 8 has no net to take. It takes a NOR2 and an inverter of the nearest island with both free, spare_071, 2.9 um from the flip-flop: the NOR2 of the old D net (u_csr/_0672_) and r (_0884_, the output of the reset's inverter ahead of its buffers), and the inverter behind it, give D | r. The two revision straps move their loads: bit 0 from its TIEHI to its TIELO, bit 1 from its TIELO to its TIEHI.

The steps
~~~~~~~~~

A change is four steps of the flow (``scripts/eco.mk``), each a stage whose outputs are kept while the content of its inputs is unchanged. They take the place of routing and fill, and the stages of the base's flow build the views after them.

#. ``flow/eco_patch.tcl`` reads the base's final database and the bit table. It lists the base's dont_touch marks and lifts the mark on a cell or net that a row uses only while its pin moves, because the database refuses to rewire a marked pin. It moves the D pins and the revision straps, wires a NOR2 and an inverter of the nearest island with both free for each row that takes spare gates, and marks their two new nets. Last it drops the wiring of every net whose pins changed and writes the patched DEF, the touched nets, the rewired pins, the spares used and the base's marks.
#. ``flow/eco_route.tcl`` reads the patched DEF in a scratch session, because the router can't hold wiring taken from the database. It makes every other net special, with its shapes as special wiring, and routes the touched nets on M2 to M7 with the global and detailed routers. Held as special wiring, no other net moves, which the router would otherwise do on a routed layout with its neighbours and clock trunks.
#. ``flow/splice_def.py`` replaces each touched net's entry of the patched DEF by its routed entry of the scratch DEF, after checking that both connect the same pins. ``flow/eco_load.tcl`` reads the spliced DEF and sets the base's marks again on the same objects, since a DEF carries none.
#. ``flow/eco_final.tcl`` takes the place of the final stage. The database, the DEF, the netlist and the parasitics are written from the spliced layout without new fill, since the base already holds its fill, and the reports of the final stage follow. Hold is read at FF in mode func on every rewired pin. A pin that fails needs a spare buffer of its island.

The flow's spare count runs after the first and third steps and at the end, and every spare must stand fixed and dont_touch. The spare check takes the bit table, finds the NOR2 and inverter that feed each row that takes spare gates and their inputs, and holds every other spare to its ties and open outputs. In release 2.2 all 1,974 spares stood, and no rewired pin failed hold.

Nets, spares and masks
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Change
   * - Nets rerouted
     - 26: the 17 D nets of the register block that lose or gain a flip-flop, the reset r, the island's two tie nets and the two new nets of its NOR2 and inverter, and the two nets of each moved strap
   * - Spares used
     - spare_071_nor0 (NOR2x1) and spare_071_inv0 (INVx1); 1,972 spares are left, 281 of them NOR2 and 281 inverters
   * - Masks changed
     - M2 to M7 and V1 to V6, all of the signal routing. Several touched nets already ran on M5 to M7 in release 2.1 (hwdata bit 8's reset-0 net has a trunk on M5 to M7), and the router lays each touched net again whole. M1, V7, M8, V8, M9 and the base layers are release 2.1's
   * - Worst hold at FF on a rewired pin
     - +27.0 ps (trfc bit 6's D pin), against the block's worst +11.7 ps
   * - Cost at DDR5-6800
     - about 125 cycles, or 150 ns, more for a recovery with one owed refresh and 64 reopened banks (TRP 3, TRFC 46, ACT_GAP 63, REOPEN_WAIT 5 and GUARD 9 cycles), in a recovery of over 1 us

The per-layer comparison of the two GDS (``make check-masks``) gives the changed masks, and fails on a change of any layer outside V1 to M7 or on any moved, added or removed cell.

``make signoff`` runs the bad inputs of the mask comparison and of the spare check with a bit table on the main line's own layout, which has no change to compare. ``make check-masks-selftest`` plants changes in copies of its GDS. A moved M8 stripe, a moved macro and a missing file must fail, and a moved M4 shape must pass and be named. ``make check-spares-table-selftest`` writes a one-row table from the layout's DEF, because the nets of a row carry synthesis names that change with every layout. The row gives the lowest reset-0 bit of TRFC a NOR2 and an inverter of the nearest island. A copy of the DEF wired as the row plans must pass, and a copy with the NOR2's input B on the hwrite net must fail. CI runs the second on the placed layout.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change starts from the base's final layout, built from the base release's commit into a build folder of its own (the *Releases* page gives the commands). You name the base, the patch and the table to make, and every target of the change stops with a list of the settings that are missing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Variable
     - Value
   * - ``ECO_BASE``
     - Build folder of the base, whose ``final/rre.odb``, ``final/rre.v`` and ``final/rre.gds`` the change reads
   * - ``ECO_PATCH``
     - Patch of the base's RTL, model and testbench, applied with ``patch -p1`` to a copy of ``rtl/``, ``tb/``, ``models/`` and ``design.json``
   * - ``ECO_TABLE``
     - Bit table, which ``make eco-table`` writes
   * - ``ECO_FIELDS``
     - Registers of the register block whose reset value changes, each as ``NAME:WIDTH:OLD:NEW`` (for example ``trfc:10:296:300``)
   * - ``ECO_REVISION``
     - Revision byte as ``OLD:NEW`` in hex (``10:11`` for the first change of the second base)
   * - ``ECO_COMMIT``
     - Commit whose sources the patch changes, the working tree when it is not given
   * - ``ECO_BUILD``
     - Folder of the change, ``build/rre_metal`` when it is not given
   * - ``ECO_TEST``, ``ECO_JOIN``
     - New test of the patched bench and the bench run that it joins after a reset of its own, because sign-off allows the bench twelve runs
   * - ``ECO_SIGNOFF``
     - Sign-off configurations of the change

You make a change in this order:

#. Write the bit table with ``make eco-table`` and review it.
#. Run ``make eco``. It applies the patch to a copy in ``ECO_BUILD/src`` (``make eco-src``), synthesizes the copy as the reference netlist, checks that the base still gives the table, runs the four steps and builds the views. ``make eco-bench`` and ``make eco-bench-verilator`` run the patched bench.
#. Run ``make eco-own-checks``, which runs the own checks of the changed layout at both grades with the change's revision and bit table and compares its masks with the base's.
#. Write the sign-off configurations and run ``make eco-signoff``, then ``make eco-handoff RUN=NAME`` for the hand-off folder with the report of the change, the mask comparison and the hold of the rewired pins.

The ID of the change is the block identifier with the new revision byte. A run of the new test on the base's RTL must fail, and it joins the bench's bad inputs as a case that puts the base's values back (*Verification*, section Bad inputs).

Write the change's sign-off configuration when you make the change. Copy ``signoff/rre.toml``, and ``signoff/rre_8000.toml`` for DDR5-8000, and point ``design`` at the patched copy's description, ``$build/design.json``. Declare ``build`` and ``base`` under ``[vars]``, which ``make eco-signoff`` sets to ``ECO_BUILD`` and ``ECO_BASE``. The ``[frozen]`` table holds the layout to the base. It starts from ``$base/final/rre.def``, keeps ``ports``, ``placement``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``, and keeps the layers V7, M8, V8 and M9, with the reason. Release 2.2's configurations also set goals of no cell added, removed, moved or resized and no more nets rerouted than its table touched.

Release 3.0, the second base
----------------------------

Release 3.0 is the next full mask set. It keeps the function, outline, pins, macros, modes, grades and limits of release 2.2, takes release 2.2's change into its sources, and gives the chip back static drop and workload power at DDR5-8000. It is made in two parts. The first holds the sources, the testbench that the second part is held to, and a baseline layout of those sources. The second adds clock gates to the macros and the configuration and status registers, moves the large clock buffers off the drop peaks, and closes and releases the block.

Sources
~~~~~~~

The reset values of release 2.2 (TRP 16, TRFC 296, ACT_GAP 6, REOPEN_WAIT 33, GUARD 49, with TREFI 3316) stand in one header, ``rtl/rre_config_reset.vh``. The register block takes each field's reset value from it, and each subchannel's dfi_clk side takes its configuration constant from the same header, so the RTL holds one set of values. The revision byte is 0x10 (ID 0x52524510), from the same strap ties as in release 2.1 (*Interface*, section Revision). The testbench and the reference model expect these values and this ID.

The testbench runs every run at 1.000 ns at DDR5-8000 counts: the traffic generator, the responder, the directed rows and the rules take every DDR5-6800 count times 1.176, rounded up, and the DRAM model checks tRFC1, tXS, tRRD_L and tFAW there (*Verification*, section Runs at DDR5-8000). Four new runs hold what the second part's clock gates must not break: each reset alone in mid-traffic with the status words read from the first cycle that the specification serves them, a configuration written across a dfi_clk reset and used by a recovery, and recoveries that reopen banks from the checkpoint after long stretches without a write (*Verification*, section Resets alone and long idles, and design review 61). The pipeline model carries the read reaches of the discard rule (*Protocol models*).

Release 2.2's patch, bit table and sign-off configurations stay at its commit, because the patch no longer applies to these sources and their frozen check names release 2.1's layout (design review 65). The steps of a metal-only change stay for the next change on this base (section Making a metal-only change).

Baseline
~~~~~~~~

The baseline layout of the folded sources is built with release 2.1's flow, floorplan and clock tree settings unchanged: release 1.0's outline and pins, the spare islands placed again for the new placement, and the tree built by the same stage. It is signed off at both grades with every own check (run r37). The change of the reset values changes the register block's netlist, so placement, islands and trees differ from release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (r30)
     - Baseline (r37)
   * - Setup, func, SS, DDR5-6800 / DDR5-8000
     - +142.3 / +47.5 ps
     - +130.2 / +52.7 ps
   * - Hold, func, FF
     - +11.7 ps
     - +12.7 ps
   * - dfi_clk insertion and skew, SS
     - 292.6 and 39.2 ps
     - 286.5 and 31.8 ps
   * - Clock tree buffers
     - 463
     - 359
   * - Static drop, DDR5-8000, VDD / VSS
     - 1.64 / 1.76%
     - 1.19 / 1.05%
   * - Workload power, DDR5-6800 / DDR5-8000
     - 77.07 / 90.39 mW (older workload)
     - 76.72 / 90.25 mW

At DDR5-8000 the workload's 90.25 mW splits into the macros' Liberty power (39.49 mW) and the sign-off's power per macro (18.0 mW), flip-flops 15.87 mW, clock tree buffers 7.30 mW, other logic 7.52 mW, hold buffers 1.14 mW, clock gates 0.61 mW and spares 0.33 mW (``scripts/power_breakdown.py``, run r37). The two subchannels take 43% each and the top level, mostly the clock tree, 13%. The second part's goal of at least 4.0 mW less at DDR5-8000 counts from 90.25 mW.

The baseline's drop at DDR5-8000 already lies within the second part's 1.2% per rail, on VDD by 0.06 mV, because the new placement left no large clock buffer at the south end of a channel beside a halo. The cause of release 2.1's peak remains: a BUFx16f of the tree stands at the west end of a row beside a macro's halo in subchannel B's channel with 1.10%, and the channels between the macro columns carry the highest tiles of the map, 6 to 8.3 mV, with the pins of the checkpoint macros at 8.3 mV (``scripts/drop_peaks.py``, run r37). The second part must therefore still place the large clock buffers and any leaf-driving gate near via stacks and off the row ends beside halos, and judge the whole map, since a clock gate in front of a macro moves current onto the rows beside it.

Clock gates
~~~~~~~~~~~

Each macro takes its clock through a clock gate of its own in its wrapper (``rtl/rre_sram_128x64.v``,
``rtl/rre_sram_64x28.v``), enabled by the macro's chip enable ``ce_in``, which the window and checkpoint logic
register in the cycle before the access. The gate passes every edge at which the macro reads or writes and drops only
edges at which it would do nothing, so the macro's read data holds until its next read as before (*Verification*,
section Clock gates of release 3.0). The scan enable holds each gate open.

The crossings of each subchannel (``rtl/rre_cdc.v``) gate three register banks, each with the OR of every condition
that changes it (design review 61):

- the dfi_clk configuration copy (117 flops): in dfi_clk reset, when it takes its reset constant, and at a load;
- the held status words on dfi_clk (128 flops): in the cycles that take them (``status_refresh``);
- the status copy on hclk (128 flops): in hclk reset, while the dfi_clk domain is held in reset, and at a load.

The registers have no hold multiplexer of their own; the gate is their enable. Every gate is the wrapper's
(``rtl/rre_clock_gate.v``), and the flow finds them by query. Scan ordering counts a gate's enable cone, so that a
gated register loaded from the other clock under a qualifier of its own clock is not taken for a synchronizer. No
other register bank was gated: the banks that the breakdown shows idle in most cycles (the open-row table's change and
pending flags, the alert locator's straddle words, the queue) each have several clears, and the goal was met without
them.

Clock tree and placement rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage takes the macro gates' clock pins off the root while it builds the register tree, then hangs
each gate on the input net of the nearest leaf buffer of that tree, in the place of a leaf buffer rather than behind
one (design review 62). The gate's output net is the macro's clock net. The tree's buffers are BUFx12f, BUFx16f and
BUFx24; with BUFx12f the tree builder used 434 buffers, most of them BUFx12f leaves, against 359 BUFx16f and BUFx24
before.

A placement rule holds the cells that draw the largest currents (design review 63). Every clock-network buffer of
BUFx12 and up, and every clock gate whose output reaches a register or macro clock pin, stands with its centre within
1.0 um of a via stack from M2 to M5 on each rail of its row, and 1.0 um or more from a row end beside a macro halo
(``flow/clock_drivers.tcl``, settings ``CLOCK_DRIVER_*``). The flow finds the cells by tracing the clock network from
its sinks and the via stacks from the supply nets' special wiring, moves each cell that breaks the rule to the
nearest free place that keeps it, fixes them all and legalizes the rest around them: at placement for the clock gates
(439 held, 267 moved), and after the tree for the tree's buffers and the gates that still drive leaves (819 held, 482
moved, none more than 5 um). The floorplan check in CI and the own check ``check-clock-drivers`` on the final layout
fail when such a cell stands elsewhere, each seen on a gate moved to a row end beside a halo.

The first layout with the rule (run r41) still had its drop peaks at the west row ends of the channel between the
first two macro columns, among flip-flops and logic rather than at a clock buffer, with the rows above and below
within 1.7 mV: the channel's rows had one via stack a rail, 5.2 um from their west end. The channels between the
macro columns therefore got M5 strap pairs of their own, 1.0 um inside each channel edge (``CHANNEL_STRAP_INSET``),
which the core grid's connections take down to the rails and up to M6. The drop estimate before routing (``make
estimate-drop``, which writes the sign-off's power and voltage files from a placed stage with the last sign-off's pin
activity, and reads the peaks and tiles with ``scripts/drop_peaks.py``) then read the channel rows below 5.5 mV and a
VDD map of 1 to 5.7 mV, and the layout was routed.

Measured savings
~~~~~~~~~~~~~~~~

At DDR5-8000 in the workload (runs r42 and r45; r45's figures are in ``runs/r45_record/``), against the baseline
r37:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - r37, mW
     - Release 3.0, mW
     - Change
   * - Macros, Liberty
     - 39.49
     - 35.09
     - -4.41
   * - Flip-flops
     - 15.87
     - 15.43
     - -0.44
   * - Clock tree buffers
     - 7.30 (359)
     - 7.17 (491)
     - -0.13
   * - Clock gates
     - 0.61 (419)
     - 0.89 (439)
     - +0.28
   * - Hold buffers
     - 1.14
     - 1.09
     - -0.05
   * - Other logic
     - 7.52
     - 7.15
     - -0.38
   * - Spares
     - 0.33
     - 0.33
     - 0.00
   * - Macros, per-macro figure
     - 18.00
     - 18.00
     - 0.00
   * - Total
     - 90.25
     - 85.15
     - -5.10

Each checkpoint macro fell from 2.83 to 0.91 mW, since its gate passes 28.5% of the workload's edges; each window
macro, whose gate passes 98.3%, from 2.82 to 2.77 mW. The gated configuration copies, held status words and status
copies fell from 1.21 uW a flop to 0.01, 0.54 and 0.07 uW. The gates cost 0.28 mW more, most of it the fourteen macro
gates, each about as much as the leaf buffer that it replaces. At DDR5-6800 the total is 72.80 mW (76.72 in r37). Run r42's layout, before the spare retie at placement, read 85.01 mW with 434 tree buffers.

The static drop at DDR5-8000 is 0.844% on VDD (5.91 mV at the BUFx16f ``clkbuf_leaf_23_`` at (23.27, 128.25) um, which
stands on a via stack by the rule, with the rows above and below at 4.0 mV) and 0.884% on VSS (6.19 mV at the BUFx12f
``clkbuf_leaf_196_`` at (116.86, 5.94) um, in the core's south-east corner), against 1.192% and 1.053% in r37. At
DDR5-6800 it is 0.713% and 0.735%, at the same cells (run r45).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured by
   * - Setup and hold, both modes, SS and FF with 5% OCV, hold at TT
     - no negative slack
     - sign-off
   * - Hold buffers and delay cells
     - at most 10% of standard-cell area
     - own script
   * - dfi_clk skew and insertion delay
     - 80 ps and 350 ps
     - own script
   * - SLVT cells
     - at most 25% of cells
     - own script
   * - Static IR drop
     - 2% per rail
     - sign-off
   * - Utilization at floorplan
     - 52% at RTL freeze, which fixes the outline, and at most 62% after it
     - own script
   * - Throughput
     - four slots and 320 + 320 bits per subchannel every cycle
     - bench figure throughput_pct
   * - Placed timing at SS before RTL freeze
     - within 59 ps (5%) of the period
     - placement report

The paths expected to be long are the four-slot decode into the open-row banks, the scoreboard head update, the window write from W2 to the macros' pins, and the macro read to the output registers. At DDR5-8000 the register paths and the paths out of the SRAMs are the ones to close (section Speed grades).

RTL freeze
----------

The RTL was frozen at commit 89c47f3, after the first whole sign-off run had passed the checks of function, logic, timing and routing on the layout built from it. From then on an RTL change needs a reason from a report, a review or a failing test, and it is recorded with that reason in the commit that makes it.
