Integration
===========

``rre`` is one flat hard block in the ASAP7 kit that sits between the memory scheduler and the DFI port of one DDR5 PHY with two 40-bit subchannels. The chip places twelve copies, each beside its PHY, with the DFI pins on the block's west edge facing the PHY and the scheduler pins on its east edge facing the scheduler. Its behaviour at the pins and in the registers is given in the specification *Interface*, and its structure, clocks and budgets in the *Implementation plan*.

Release 3.0 is the current release (commit 81f8775, release run r46), a new base layout with release 2.2's function, outline, pins and macros. Its RTL holds release 2.2's reset values and revision byte 0x10, so the ID reads 0x52524510. Each of the 14 macros takes its clock through its own clock gate, enabled in the cycles in which it is read or written, and the configuration copy on the dfi_clk side, the held status words and the status copies on the hclk side have clock gates enabled by each load, clear and reset. At DDR5-8000 the block draws 85.15 mW in the workload run, against 90.4 mW in release 2.1, and its static drop peaks at 0.88%, against 1.76%. The abstract (``rre.lef``) and ``pins.rpt`` equal release 2.1's byte for byte, so the chip's floorplan and routing around the block stand. The layout is new, so its clock trees, clock arrival, drop, scan chains, spare places and timing models differ from release 2.2's: a chip that placed release 2.2 takes release 3.0 by all its masks and views, balances its trees again to the figures of section Figures and builds its scan patterns again (section Scan).

The figures of release 3.0 on this page come from the release run r46, which rebuilt the layout of run r45 (commit 82bc4c2) from a fresh clone with the same sign-off figures and breakdowns, and are collected in the table of section Figures with release 2.1's (runs r30 and r31) beside them. Release 2.2 kept release 2.1's cells, trees and timing figures within the rounding of the reports, so release 2.1's column stands for both. A figure from another run or from the testbench is marked with its source.

Earlier releases: release 2.2 changed release 2.1 in its metal layers alone (M2 to M7 and V1 to V6; revision byte 0x02 and the reset values above; runs r34 to r36), release 2.1 added 141 islands of spare cells and the revision byte (runs r30 and r31), release 2.0 added the DDR5-8000 grade in a new layout (runs r26 and r28), and release 1.1 was release 1.0 with an ECO of eight cells in the place of fillers (run r24). Each is rebuilt from its commit (*Releases*).

Hand-off folder
---------------

``make handoff RUN=NAME`` writes every view and report into one folder, from the final layout of the build. The folder holds 24 files. The manifest lists the other 23, each with its size, SHA-256, the commit and the run that built it. Check the files you receive against it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``rre.gds``
     - Layout
   * - ``rre.lef``
     - Abstract: outline, pins, supply straps and obstructions
   * - ``rre.v``
     - Netlist without fill and taps, with the scan chains
   * - ``rre_SS.spef``, ``rre_TT.spef``, ``rre_FF.spef``
     - Parasitics of the routed block, one file a corner. The kit has one set of extraction rules, so the three hold the same values.
   * - ``rre_func_6800.sdc``, ``rre_shift_6800.sdc``, ``rre_func_8000.sdc``, ``rre_shift_8000.sdc``
     - Constraints of each mode at each grade as timed on the routed block, for flat timing with the netlist and SPEF. The two shift files are the same, because mode shift uses no figure of the grade.
   * - ``rre_func_SS.lib`` and the other five ``.lib`` files
     - Timing model of each mode (func, shift) at each corner (SS, TT, FF)
   * - ``pins.rpt``
     - Pins by interface, side and layer, supply straps and obstructions of the abstract
   * - ``clock_tree.rpt``
     - dfi_clk insertion delay and skew, and the dfi_clk and hclk port registers against the mean arrival, at SS, TT and FF at both grades
   * - ``hold_share.rpt``
     - Hold buffers and delay cells, their area and share of standard-cell area against the 10% limit
   * - ``tt_hold.rpt``
     - Hold at TT in both modes at both grades, with the worst paths and slack
   * - ``scan_chains.rpt``
     - The eight scan chains of the netlist with their lengths and polarity
   * - ``spares.rpt``
     - Each spare island's box, clock and cells with their places, and each revision bit's tie pair with the tie that the bit is strapped to (section Spare cells and the revision byte)
   * - ``liberty_check.rpt``
     - Each timing model against the flat layout, port by port
   * - ``MANIFEST``
     - Size, checksum, commit and run of every other file

The build fails, and writes no manifest, when the hold share, the TT hold, the clock tree or the Liberty read-back fails, or when the spare report finds no spare cell or a revision bit that is not strapped to exactly one of its ties.

Release 3.0's folder is ``build/rre/handoff`` of its commit. Release 2.2's folder (``make eco-handoff RUN=NAME`` at its commit, in ``build/rre_metal/handoff``) held the same files from the changed layout and three more: ``eco.rpt``, the report of the change for the mask shop and for the next change (each changed bit with the net it left and the net it took, the 26 nets rerouted with their layers, the two spares used with their island and place, the masks that changed, the spares left by master, and whether the abstract equals release 2.1's), ``masks.rpt``, the per-layer comparison of the GDS with release 2.1's, and ``eco_hold.rpt``, the hold at FF on every pin that the change rewired.

Outline and pins
----------------

The block is a rectangle of 125.604 x 198.180 um with its core 2.16 um inside the die edge. Signal pins lie on the die edge, alternating between two layers on each edge, and adjacent pins on one layer are at least 0.096 um apart on M4 and M5 and 0.128 um apart on M6 and M7. Subchannel A uses the north half of the west and east edges and subchannel B the south half.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 10 10 30

   * - Interface
     - Side
     - Layers
     - Inputs
     - Outputs
     - Span along the edge (um, r19, unchanged since)
   * - DFI, subchannel A
     - west
     - M4, M6
     - 325
     - 396
     - 101.10 to 195.73
   * - DFI, subchannel B
     - west
     - M4, M6
     - 325
     - 396
     - 1.55 to 97.07
   * - dfi_clk, dfi_rst_n
     - west
     - M6, M4
     - 2
     - 
     - 101.0
   * - Scheduler, subchannel A
     - east
     - M4, M6
     - 392
     - 362
     - 99.34 to 195.76
   * - Scheduler, subchannel B
     - east
     - M4, M6
     - 392
     - 362
     - 1.55 to 98.22
   * - AHB-Lite, hclk, hresetn, err_irq
     - north
     - M5, M7
     - 62
     - 35
     - 69.61 to 83.73
   * - Test: scan_clk, scan_en, test_mode, scan_in, scan_out
     - north
     - M5, M7
     - 11
     - 8
     - 41.87 to 77.39

Signals are routed on M2 to M7 inside the block. The abstract obstructs every layer from M1 to M9 over the whole outline, so no routing layer is left free above the block and chip signals must go around it. M8 and M9 carry only the block's supply grid, and its M9 straps are the supply pins.

Supply
------

The block has one supply, VDD at 0.7 V, with VSS. Its top straps run north to south on M9, 2 um wide at a 3 um pitch, in columns of seven under each bump column. VDD has three columns, centred at x = 12.80, 62.80 and 112.80 um, and VSS has two, centred at x = 37.80 and 87.80 um. Under them, M8 straps of both nets run east to west at a 6 um pitch, and the macros have M7 straps of their own.

The drop analysis fed the block at bumps 50 um apart on each rail, with VSS offset from VDD by half a pitch in both directions, each bump a 16 um pad over the M9 straps. That gives 12 VDD bumps, at x = 12.80, 62.80 and 112.80 um and y = 11.59, 61.59, 111.59 and 161.59 um, and 8 VSS bumps, at x = 37.80 and 87.80 um and y = 36.59, 86.59, 136.59 and 186.59 um, all in the block's own coordinates. Place each copy so that the chip's bumps land on these sites. A copy placed otherwise needs a new drop analysis before its figures hold.

The static drop allowed on each rail, 2% of 0.7 V (14 mV), is shared between the chip and the block. The block takes the drop that it showed from its bump sites, so the chip must keep its own drop, from the supply to the bumps, within the rest. Both shares are given in the table of section Figures. Dynamic drop was not analysed.

The block's drop depends on the speed grade, because at DDR5-8000 the macros draw 1.42 and 0.48 mW in place of 1.2 and 0.4 mW and the cells switch 1.176 times as often. As in releases 2.0 and 2.1, release 3.0's drop per rail is measured at each grade, and your chip must keep its own drop within the rest at the grade that it runs. The block's limit stays 2% per rail at both grades.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Pin
     - Frequency
     - Source
   * - dfi_clk
     - west edge, M6, y = 101.0 um
     - 850 MHz at DDR5-6800, 1,000 MHz at DDR5-8000
     - the PHY's PLL
   * - hclk
     - north edge, M5, x = 70.96 um
     - 400 MHz
     - the fabric, asynchronous to dfi_clk
   * - scan_clk
     - north edge, M5, x = 70.57 um
     - 100 MHz
     - the test controller, in mode shift only

dfi_clk and hclk each pass a test clock mux, placed at their pin, before their own tree. In mode shift, scan_clk drives both trees through the muxes. The tree of dfi_clk also clocks the 14 macros.

The port budgets of the DFI and scheduler interfaces count from the mean arrival of dfi_clk at the block's registers, not from the clock pin (*Implementation plan*, section Port budgets). Your clock tree must therefore deliver the clock to the PHY's DFI registers and to the scheduler's registers at the block's mean register arrival, measured from the block's dfi_clk pin. That arrival and the latest one are given at SS, TT and FF in the table of section Figures. Release 3.0 has new clock trees again, with a clock gate in the place of each macro's leaf buffer, so its mean arrival differs from release 2.2's and is measured at each corner for that layout, with its own timing models. Balance your trees to the figures of the release that you place. The timing models also carry the early and late delays of each tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its clock pin, which a clock tree tool can take as the pin's insertion delay. The AHB-Lite budgets count from the mean arrival of hclk in the same way.

Speed grades
------------

Release 3.0 runs at DDR5-6800 or at DDR5-8000 as releases 2.0 to 2.2 did, both at a 1:4 ratio, with the same function, pins and registers. Time the block with the constraints and the figures of the grade that your chip runs. The constraint files take the dfi_clk period, the DFI delays and the crossing bound from one table (``constraints/rre_grades.tcl``), and every other budget is the same at both grades. The delays count from the block's mean register arrival (*Interface*, section Port timing).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - DDR5-6800
     - DDR5-8000
   * - dfi_clk
     - 850 MHz, 1.176 ns
     - 1,000 MHz, 1.000 ns
   * - DFI input delay, min / max
     - 40 / 764 ps
     - 34 / 650 ps
   * - DFI output delay, min / max
     - -30 / 764 ps
     - -30 / 650 ps
   * - Scheduler input and output delay, min / max
     - 0 / 530 ps
     - 0 / 530 ps
   * - AHB-Lite and err_irq delay, min / max
     - 0 / 1,250 ps
     - 0 / 1,250 ps
   * - Crossings and reset inputs, bound
     - 1,176 ps
     - 1,000 ps
   * - Sign-off configuration
     - ``signoff/rre.toml``
     - ``signoff/rre_8000.toml``
   * - Constraints in the hand-off folder
     - ``rre_func_6800.sdc``, ``rre_shift_6800.sdc``
     - ``rre_func_8000.sdc``, ``rre_shift_8000.sdc``

The DFI budgets of DDR5-8000 are the PHY's DDR5-6800 budgets scaled with the period, 764 of 1,176 ps (65%) becoming 650 ps. They assume that the PHY's retiming stage, which launches and captures on fixed phases of its clock, keeps its 65% share of the period at DDR5-8000. Confirm them against the PHY's own DDR5-8000 figures before your chip uses that grade. If the PHY needs more than 650 ps of setup or clock to output, or a launch earlier than 34 ps or a hold above 30 ps, the block is not signed off for it. Each minimum is the stricter of the stated and the scaled figure, so the least input delay is 34 ps and the least output delay stays -30 ps.

The registers count cycles, and a cycle is 15% shorter at DDR5-8000. TRFC needs a rule of its own at that grade, and several reset values must be programmed from the DRAM's data sheet there (section Programming rules).

Resets and bring-up
-------------------

dfi_rst_n resets the dfi_clk domain and hresetn the hclk domain. Both are low active, are asserted asynchronously and are released through two flip-flops on their own clock, so each clock must run for the release to take effect. hresetn can be asserted alone at any time, and traffic continues with the last configuration. The outcomes of either reset alone are given in *Interface*, sections Resets and Where requests meet.

After dfi_rst_n is released, the hclk side sends the configuration to the dfi_clk domain by itself, and sch_x_ready rises once the transfer is complete. The transfer carries the values that the registers hold when it starts. To bring the block up with a configuration of your own:

#. Assert both resets, and start dfi_clk and hclk.
#. Release hresetn just after a rising edge of hclk, and program the configuration registers while dfi_rst_n is still asserted.
#. Release dfi_rst_n. The automatic transfer then carries your values.
#. Wait for sch_a_ready and sch_b_ready, or poll STATUS until bits 4 and 5 (configured A and B) are set.

The scheduler port accepts its first row in the first cycle in which sch_x_ready is high, and that row has index 0. In the testbench, with hresetn released 3.1 ns before dfi_rst_n, sch_x_ready rose 34 dfi_clk cycles after the release of dfi_rst_n. Do not count on that figure, because it follows the phase between the two clocks.

The AHB-Lite port has wait states only in the first cycles after hresetn. Your master must drive IDLE while hresetn is asserted, because a transfer presented then is dropped. It may start a transfer on the first rising edge of hclk after the release. A transfer whose address phase falls on edge 1, 2, 3 or 4 after the release waits with hreadyout low and ends on edge 6 with OKAY, or on edge 7 with an ERROR response. From edge 5 on there are no wait states. The block tells a transfer on edge 1 from one during reset only by its synchronizer, so hresetn must rise at least the synchronizer's recovery time before edge 1, as it does when it is released just after a rising edge of hclk. Otherwise a transfer on edge 1 can be dropped (*Interface*, Resets).

The hclk side sees every reset of the dfi_clk domain, however short and at any ratio of the two clocks, because the synchronized dfi_clk reset sets an hclk reset synchronizer asynchronously (release 1.1). A dfi_rst_n held low across one rising edge of dfi_clk is enough to reset the domain, and no least width applies. From a few hclk edges after the reset until hclk edge 4 after the second rising dfi_clk edge that follows the release (edge D2), STATUS bit 1 reads 1 and an access to a dfi_clk status register (0x100 to 0x2FC) ends with an ERROR response, while the configuration registers answer normally. From hclk edge 5 after D2 a status access is served, and the status registers read as cleared until the first status copy is loaded, which the dfi_clk side takes 16 dfi_clk cycles after D2 at the earliest. Poll STATUS bit 1 before you read status words after a reset. From then on a status word is at most 24 hclk plus 24 dfi_clk cycles old at any ratio of the two clocks, which also holds when dfi_clk runs slower than hclk for a slower speed grade (*Interface*, Registers).

Release 1.0 brought the dfi_clk reset into hclk through a two-flip-flop synchronizer alone. There, a pulse whose synchronized reset stayed low for less than an hclk cycle could pass unseen, and a status word from before the reset could be served. If you integrate release 1.0, hold dfi_rst_n low for longer than one hclk cycle plus two dfi_clk cycles.

To change the configuration later, write the registers and then 1 to CTRL.APPLY. An APPLY written while a transfer is under way (STATUS bit 0) is ignored, so write it again once that bit has fallen.

Reset with a rank asleep
~~~~~~~~~~~~~~~~~~~~~~~~

dfi_rst_n alone restarts the dfi_clk domain with both ranks awake and no tXS wait running. While it is asserted every chip select is high, which starts the exit of a rank in self-refresh. The DRAM matches the restarted engine only when both ranks of the subchannel were awake, and past tXS of any self-refresh exit, when dfi_rst_n was asserted. Otherwise the system must initialize the DRAM of that subchannel again after dfi_rst_n and before traffic restarts, and your scheduler must restart with every rank awake (*Interface*, Resets).

The same applies to the fatal state with cause 4 (a power state change in the span, *Interface*, Fatal state). The DRAM's power state is unknown after it, so initialize the DRAM again after the dfi_rst_n that ends it.

Programming rules
-----------------

The reset values meet the rules below with the DRAM timing and PHY delay of the testbench (*Verification*, sections Traffic and Programming rules), which count DRAM clocks. With a real DRAM, take its times in ns from its data sheet at the grade that your chip runs and count them in cycles of that grade. In releases 2.2 and 3.0 the reset values of TRP, TRFC, ACT_GAP, REOPEN_WAIT and GUARD (16, 296, 6, 33 and 49) cover at DDR5-8000 the times that release 2.1's values cover at DDR5-6800 (tRP 16.2, tRFC1 294, tXS 304.6, tRRD_L 5.88, tFAW 23.52, tRAS 32.9 and tWR + tRP 51.7 ns), and with them the testbench's DRAM times in ns, which the bench's test grade_8000 checks at 1.000 ns (run r33); program them from the data sheet where its times are longer. In release 2.1 these reset values (13, 250, 5, 28 and 40) cover those times only at DDR5-6800, so a chip with release 2.1 at DDR5-8000 must program all five. *Interface*, sections DRAM times of the sequence and Reset values of release 2.2, gives each value's time at both grades. When you change a field, keep to the rule that governs it. *Verification*, section Programming rules, also gives the numeric form of each rule that the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fields
     - Rule, and where it is given
   * - WRLAT, RDLAT
     - Each at least 8 DRAM clocks (*Interface*, Normal operation).
   * - RDLAT with the PHY's read latency
     - The first data slot of a read reaches dfi_x_rddata at least PAR_LAT_MAX + 2 cycles after the row in which the read's second half leaves, and a read after a write to the same address gets its data at least 2 cycles after that write's latest CRC alert (*Interface*, Drain). Data that arrives by the cycle after the alert is delivered whole, so the parity and write reaches, which decide the reads that an alert discards, work only when these latencies hold.
   * - PAR_LAT, CRC_LAT, CRC_PULSE_MAX
     - The DRAM's alert latencies and the longest CRC alert pulse, in cycles (*Interface*, Suspect span). They set SPAN_BACK, the larger of PAR_LAT_MAX and CRC_LAT_MAX plus 4 (*Interface*, Normal operation). PAR_LAT_MAX also sets the scheduler's write-after-read distance (section Rules for the scheduler and the PHY).
   * - SPAN_LIMIT
     - Below tRP + tRC in cycles (*Interface*, Suspect span), so at most 54 at DDR5-6800 (*Implementation plan*, Span limit). At DDR5-8000, 54 holds while tRP + tRC is longer than 54 ns. A larger value acts as 54, because the engine compares each read with the writes of the 52 rows before it only, so an alert whose span is longer than 54 rows is fatal with cause 2.
   * - SPAN_BACK and WRLAT
     - SPAN_BACK + WRLAT/4 rows cover a write's burst and tWR (*Interface*, Rules for the scheduler and PHY). The reset values cover a tWR of up to 32 ns at DDR5-8000.
   * - TRP, ACT_GAP, REOPEN_WAIT, TREFI, GUARD
     - TRP + 0.75 cycles cover tRP, ACT_GAP cycles cover tRRD_L and four of them tFAW, REOPEN_WAIT cycles cover tRAS and tRCD, TREFI cycles are at most tREFI, GUARD + 4 cycles cover tWR + tRP and GUARD + 9 cycles tRAS. *Interface*, section DRAM times of the sequence, gives each reset value's time at both grades and what to program at DDR5-8000. ACT_GAP is also at least 1 (*Interface*, Registers).
   * - TRFC
     - TRFC cycles cover tRFC1, and TRFC + 9 cycles cover tXS, which is tRFC1 + 10 ns (*Interface*, Self-refresh and power-down). TRFC gives the idle cycles after each refresh of a recovery, and for TRFC + 9 cycles after a rank's self-refresh exit a recovery leaves the rank out. At DDR5-6800 this is TRFC at least tRFC1 in cycles, because 9 cycles are 10.6 ns. At DDR5-8000 it is TRFC at least tRFC1 in cycles plus 1, because 9 cycles are only 9 ns. A larger TRFC is safe.

Rules for the scheduler and the PHY
-----------------------------------

The scheduler and the PHY must keep the rules of *Interface*, section Rules for the scheduler and PHY. Of the DDR5 timings that the scheduler meets, the engine relies in particular on a write starting at least 8 slots after the previous write and at least 8 slots before the next read. The rules that go beyond DDR5 and DFI practice are these:

- A write must follow a read of the same address by at least PAR_LAT_MAX + 3 rows, counted between the rows of their first halves, which read-modify-write traffic meets without waiting.
- The scheduler must take read data by its tag, because after an alert a read that is delivered whole can arrive ahead of an earlier read that waits for its reissue (*Interface*, Drain).
- The scheduler holds a rank's chip select low in every slot while the rank is in self-refresh and high while it is in power-down, sends it only NOPs and deselects until tXS after its self-refresh exit, and counts the time from a freeze to the resume against the refresh postponement of a rank in power-down or within tXS, because a recovery sends no refresh to it (*Interface*, Self-refresh and power-down).
- The scheduler may hold the other rank's chip select low in the second half of a read or write as that rank's non-target ODT signal, which the engine does not take as a command and keeps when the gate closes (*Interface*, Commands and Freeze).
- After dfi_rst_n the scheduler restarts with every rank awake, and unless both ranks were awake and past tXS when the reset came, the DRAM must be initialized again first (section Reset with a rank asleep).

Some rules for the scheduler stand in other sections. It keeps sending the write data of every accepted write, including those that never left (*Interface*, Freeze), and it owns SB_DEPTH (48) read credits after each dfi_rst_n (*Interface*, Normal operation).

When a recovery turns fatal, sch_x_rddata_valid is low from cycle F + 1, so a read burst can end part way. *Interface*, section Fatal state, gives cycle F for each cause.

Scan
----

Every flip-flop but the six of the three reset synchronizers and the 282 spare flip-flops (section Spare cells and the revision byte) is a scan flip-flop on one of eight chains, 15,201 in all. Each chain starts at scan_in[n] and ends at scan_out[n]. Chains 0 to 5 and 7 invert, and a bit shifted into one of them leaves at its scan_out as the complement. Chain 6 does not invert. Chains 2 and 3 did not invert in releases 2.1 and 2.2, and the chains' lengths and order changed with the new layout, so patterns built for release 2.2 do not serve release 3.0. Take the polarity of each chain from ``scan_chains.rpt`` when you build the patterns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - Chains
     - Clock domain
     - Flip-flops (r46)
     - Inverting
   * - 0, 1, 4, 5
     - dfi_clk
     - 2,093 on each
     - yes
   * - 2, 3
     - dfi_clk
     - 2,095 on each
     - yes
   * - 6
     - dfi_clk
     - 2,092
     - no
   * - 7
     - hclk
     - 547
     - yes

To shift, hold test_mode and scan_en at 1, hold dfi_clk, hclk, dfi_rst_n and hresetn inactive (clocks low, resets high), and clock scan_clk at up to 100 MHz, the only frequency signed off. test_mode selects scan_clk in both clock muxes and bypasses the reset synchronizers, and scan_en opens every clock gate. A full load takes 2,095 scan_clk cycles. In functional use hold test_mode, scan_en, scan_clk and scan_in at 0.

Spare cells and the revision byte
---------------------------------

Once the block has gone to masks, it can be changed in its metal layers only. Releases 2.1 and 3.0 therefore carry 141 islands of spare cells over the standard-cell area, so that a metal-only change can add gates, a repeater, a state or pipeline bit or new constants without a change to the base layers. Each island holds 14 RVT cells: two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a BUFx4, two scan flip-flops, and a TIEHI and a TIELO. ``spares.rpt`` in the hand-off folder gives each island's box, clock and cells with their places, and ``doc/images/spares.png`` in the repository shows the islands with the macros.

In release 3.0 every spare input is tied to its island's TIEHI or TIELO and every spare output is open, so all 1,974 spares are free; the islands stand where release 3.0's layout put them, which ``spares.rpt`` gives. In release 2.2 the NOR2 and the inverter of island spare_071 were wired to give TRFC bit 8 its new reset value (``eco.rpt``). The spare flip-flops are sinks of their region's clock tree (in release 3.0, hclk in 4 islands and dfi_clk in the other 137; in release 2.1, hclk in the 8 islands over the register block and dfi_clk in 133), so a change needs no clock wire, but they draw clock power while they wait. They load 0 on every clock edge and are on no scan chain.

Bits 7:0 of the ID register are the revision: 0x01 in release 2.1, whose ID reads 0x52524501, 0x02 in release 2.2, whose ID reads 0x52524502 after the straps of bits 0 and 1 were moved, and 0x10 in release 3.0, whose ID reads 0x52524510, set in its RTL. Each revision bit is strapped in metal to one of its own pair of tie cells, and ``spares.rpt`` lists each pair with the tie that its bit is strapped to. A metal-only change inverts a bit by moving its strap to the other tie of the pair, and bits 31:8 stay 0x525245. Software must read a revision changed this way from the ID register.

Timing models
-------------

Use the model of the mode and corner that you time: ``rre_func_SS.lib`` for setup and hold at SS in functional use, ``rre_func_TT.lib`` for hold at TT, ``rre_func_FF.lib`` for setup and hold at FF, and the three ``rre_shift`` models likewise while shifting. Each model was written in a session with its corner alone, from the constraints of its mode without driving cells, and holds that mode's constant inputs. A func model therefore assumes test_mode, scan_en, scan_clk and scan_in at 0, and a shift model assumes the shift settings above.

Apply the block's cell-delay derates (0.95 early, 1.05 late) to the model's instance. The models' setup and hold checks already include them, but their clock-to-output arcs do not. Read back with these derates on its cell and with the hold guards below, no model of release 3.0 read more than 0.2 ps kinder than the flat layout at any port (run r46). Without them, the outputs read up to 47 ps kinder at SS in run r10.

A model leaves out the paths inside the block, which the block's own sign-off covers, and the exceptions with -through or -to, which in mode func are the bound and the hold exception on scan_out. The reset inputs carry a setup check only. The SRAM macros have a Liberty view at the typical corner only, which stands in every corner with a 10% derate, so every figure through a macro, in the block's sign-off and in the models, is an estimate.

Liberty read-back
-----------------

``make liberty-check`` times the interface ports of each model and of the flat routed layout with its SPEF, at the same corner and from the same constraints of the mode, and compares them port by port. The func models are compared at both grades, from the constraints of each, and the shift models at one, because mode shift uses no figure of the grade. A model holds no port budget and no period, so the same six models serve both grades. Port delays there count from the block's clock pin, because a model has no register to take the mean arrival from, so the slack differs from the sign-off figure by about the mean register arrival.

Each mode is checked on its own interfaces. In mode func these are the DFI, scheduler and AHB-Lite ports, and in mode shift the scan ports. The layout must time both setup and hold at every one of them, or the check fails. Functional inputs are not timed in mode shift, because they reach only the D pins that the shift constraints cut, and mode func holds scan_in constant. Any other port that both sides time, such as a functional output in mode shift, is compared as well.

The check fails when a model's setup or hold slack at any port exceeds the layout's by more than 1 ps, or when a model lacks a check that the layout has. The models' hold checks are raised when they are written, by 6 ps in the shift models and 2 ps in the func models. With the earlier shift guard of 4 ps, scan_in[6] read 1.1 and 1.5 ps kinder in hold in the SS and TT shift models of release 2.1, so 5.5 ps without a guard, in the first hand-off of its release run (r31). In earlier releases scan_in[5], whose port drives 11.7 fF of net, read 3.0 ps kinder without the guard, and dfi_b_rddata_valid[2] read 1.0 ps kinder in the func TT model of release 2.0.

The table gives the range of the model's slack less the layout's over all ports, taken from the port tables that the read-back of run r46 wrote (``build/rre/ports_model_*`` and ``ports_flat_*``), and ``liberty_check.rpt`` has the worst slack of each interface. The low end of the func models' setup range is scan_out, which they time without its bound and therefore up to 310 ps harsher than the layout. The low ends of the hold ranges are the guards.

.. list-table:: Model less layout slack at each port, in ps (r46)
   :header-rows: 1

   * - Model
     - Setup
     - Hold
     - Kinder by more than 1 ps
   * - rre_func_SS, DDR5-6800 and DDR5-8000
     - -307.4 to +0.2
     - -2.2 to +0.1
     - none
   * - rre_func_TT, DDR5-6800 and DDR5-8000
     - -229.9 to +0.1
     - -2.2 to +0.1
     - none
   * - rre_func_FF, DDR5-6800 and DDR5-8000
     - -186.6 to +0.1
     - -2.1 to +0.1
     - none
   * - rre_shift_SS
     - -6.4 to +0.1
     - -6.2 to +0.1
     - none
   * - rre_shift_TT
     - -6.5 to +0.1
     - -6.1 to +0.1
     - none
   * - rre_shift_FF
     - -5.2 to +0.0
     - -6.1 to +0.1
     - none

A model written with ideal clocks, as before the clock tree, fails the check by up to 207 ps of hold at the inputs and 210 ps of setup at the scheduler outputs on release 2.0's layout, which ``make liberty-check-selftest`` requires.

Figures
-------

The figures of release 3.0 come from its release run r46, and those of release 2.1, which release 2.2 keeps, from its closing run r30. They hold at both grades unless the row gives one for each. The counts and shares of cells and area leave the spare cells out; release 3.0's also leave out taps and fill, and release 2.1's are as run r30 recorded them.

.. list-table::
   :header-rows: 1
   :widths: 40 24 24 12

   * - Figure
     - Release 3.0
     - Release 2.1
     - Runs
   * - Die outline, core
     - 125.604 x 198.180 um, 121.284 x 193.860 um
     - 125.604 x 198.180 um, 121.284 x 193.860 um
     - r46, r30
   * - Placed cells, standard-cell area
     - 65,203 cells, 10,502.7 um2 (taps and fill left out), and 1,974 spare cells, 257.0 um2
     - 67,599 cells, 10,694.5 um2, and 1,974 spare cells, 257.0 um2
     - r46, r30
   * - Spare islands
     - 141, of which 137 on dfi_clk and 4 on hclk
     - 141, of which 133 on dfi_clk and 8 on hclk
     - r46, r30
   * - Utilization after routing
     - 65.5% with the spares
     - 66.3% with the spares
     - r46, r30
   * - Power in the workload run, DDR5-6800 / DDR5-8000
     - 72.8 / 85.15 mW (leakage 1.8 mW, macros 45.7 / 53.1 mW)
     - 77.1 / 90.4 mW (leakage 1.8 mW, macros 49.1 / 57.5 mW)
     - r46, r30
   * - Static drop, VDD, DDR5-6800 / DDR5-8000
     - 0.713% (4.99 mV) / 0.844% (5.91 mV)
     - 1.39% (9.76 mV) / 1.64% (11.5 mV)
     - r46, r30
   * - Static drop, VSS, DDR5-6800 / DDR5-8000
     - 0.735% (5.15 mV) / 0.884% (6.19 mV)
     - 1.50% (10.5 mV) / 1.76% (12.3 mV)
     - r46, r30
   * - Drop left to the chip at DDR5-8000, VDD / VSS
     - 1.16% (8.09 mV) / 1.12% (7.81 mV)
     - 0.36% (2.5 mV) / 0.24% (1.7 mV)
     - r46, r30
   * - Drop left to the chip at DDR5-6800, VDD / VSS
     - 1.29% (9.01 mV) / 1.26% (8.85 mV)
     - 0.61% (4.24 mV) / 0.50% (3.5 mV)
     - r46, r30
   * - dfi_clk mean register arrival, SS / TT / FF
     - 273.8 / 204.8 / 166.7 ps
     - 270.1 / 203.8 / 167.2 ps
     - r46, r30
   * - dfi_clk insertion delay (latest sink), SS / FF
     - 290.6 / 181.8 ps
     - 292.5 / 181.7 ps
     - r46, r30
   * - dfi_clk skew, SS / FF
     - 33.2 / 29.0 ps
     - 39.2 / 28.4 ps
     - r46, r30
   * - DFI and scheduler port registers from the mean arrival, SS / FF
     - 16.5 / 15.1 ps
     - 15.6 / 14.6 ps
     - r46, r30
   * - hclk mean register arrival, SS / TT / FF
     - 285.8 / 214.3 / 173.0 ps
     - 283.3 / 213.1 / 172.6 ps
     - r46, r30
   * - Setup slack, func at SS, DDR5-6800 / DDR5-8000
     - +143.8 / +48.5 ps
     - +142.3 / +47.5 ps
     - r46, r30
   * - Setup slack, func at FF, DDR5-6800 / DDR5-8000
     - +261.5 / +199.5 ps
     - +263.8 / +201.8 ps
     - r46, r30
   * - Setup slack, shift at SS
     - +6,335 ps
     - +6,298 ps
     - r46, r30
   * - Hold slack, worst (FF, both modes, both grades)
     - +10.7 ps
     - +11.7 ps
     - r46, r30
   * - Hold slack at TT, func at DDR5-6800 / DDR5-8000, shift
     - +15.2 / +9.2 ps, +23.5 ps
     - +17.8 / +16.6 ps, +26.0 ps
     - r46, r30
   * - Hold buffers and delay cells
     - 3.20% of standard-cell area
     - 3.95% of standard-cell area
     - r46, r30
   * - LVT and SLVT cells
     - 3,374 LVT (5.2%), no SLVT
     - 4,195 LVT (6.2%), no SLVT
     - r46, r30
   * - Scan flip-flops on the chains
     - 15,201, and 282 spare flip-flops off the chains
     - 15,201, and 282 spare flip-flops off the chains
     - r46, r30
   * - sch_x_ready after the release of dfi_rst_n
     - 34 dfi_clk cycles in release 2.1's testbench; not measured again
     - 34 dfi_clk cycles
     - testbench

Against release 2.1 and 2.2, the mean register arrival is 0.5 ps earlier to 3.7 ps later on dfi_clk and 0.4 to 2.5 ps later on hclk, depending on the corner. If your chip balanced its trees to release 2.2, balance them again to the figures of release 3.0. The macros' clock arrives through their clock gates from 267.6 to 290.6 ps at SS (``clock_tree.rpt``). The drop peaks on VDD at a BUFx16f leaf buffer of the dfi_clk tree at (23.27, 128.25) um and on VSS at a BUFx12f at (116.86, 5.94) um, in the core's south-east corner, and leaves the chip at least 1.12% (7.81 mV) per rail at DDR5-8000, against 0.24% in release 2.1. The drop maps ``doc/images/drop_VDD_8000.png`` and ``drop_VSS_8000.png`` in the repository show release 2.1 (run r30); release 3.0's drop by tile and its peak lists are in ``runs/r45_record/``, which run r46 reproduced byte for byte.

Known limitations
-----------------

These remain open after the release run r46.

- Every figure through the SRAM macros rests on their typical-only Liberty.
- No layer above the block is free for chip routing.
- Dynamic drop has not been analysed.
- A release of hresetn inside the synchronizer's recovery time before edge 1, where a transfer on that edge can be dropped, has not been simulated.
- The status copies and the reset synchronizers were simulated with dfi_clk periods of 1.176, 2.0 and 2.6 ns against hclk at 2.5 ns, and at 1.176 ns against hclk at 9.408 ns. At the DDR5-8000 period of 1.000 ns only the latencies and registers runs and the power workload ran, not the resets runs.
- The testbench checks tXS after a self-refresh exit, but not the DRAM timing after a power-down exit. It counts tXS in rows as TRFC + 9 cycles, so it cannot see the TRFC rule of DDR5-8000, and its DRAM model counts every DRAM time in DRAM clocks, the same at both grades.
- Where the specification leaves a choice, expect either outcome. A read whose burst was partly delivered before an alert may be delivered again in full from its reissue, and the data of a read that found no free scoreboard entry may or may not be delivered.
- The pipeline model of the protocol carries the read reaches and the write-after-read distance, but with its one write it cannot show that the distance is needed. The message model and the testbench show it.
- No metal-only change has yet been made on release 3.0; release 2.2 made one on release 2.1. Release 3.0's spare cells were checked for their wiring, ties, clocks and places, and its revision straps by moving them in a copy of the netlist, not by routing the layout again.
- The power that the macros' clock gates save rests on the sign-off's per-macro power figure and the workload's enables, and the macros' power is an estimate (see the first item). A clock gate held open changes power alone, and the testbench compares no power.
