Interface
=========

The engine ``rre`` passes two DDR5 subchannels (A and B) from the memory scheduler to the PHY's DFI port and records what it sends. When the DRAM raises ALERT_n for a CA parity or write-CRC error, the engine stops the stream, restores the banks, replays the suspect span and resumes. This page gives what you see at the ports and in the registers, in enough detail to build a testbench and a reference model from it. The DDR5 command set and the bank and row rules follow the JEDEC SDRAM standards, as summarized in *Design and Application of Memory Controller Based on FPGA*, chapter 2 (the command and timing rules of SDR, DDR and DDR2 SDRAM, which DDR5 keeps in the same form).

Conventions
-----------

The engine runs at either of two DDR5 speed grades with the same function, DDR5-6800 and DDR5-8000, both at a 1:4 ratio. A cycle is one dfi_clk period, 1.176 ns at DDR5-6800 and 1.000 ns at DDR5-8000. Every input is sampled on the rising edge that ends its cycle and every output changes just after a rising edge. A row is everything that one port carries in one cycle. A slot or phase is one of the four DRAM clocks in a cycle (294 ps at DDR5-6800, 250 ps at DDR5-8000), numbered 0 to 3 in time order. Bit ranges below are for subchannel ``x``, which is ``a`` or ``b``. Both subchannels are identical and independent, and share dfi_clk, dfi_rst_n and one configuration.

Every count on this page is in cycles, slots or DRAM clocks. Where a rule sets a count against a DRAM time in ns, the time is the one that the DRAM's data sheet gives at the speed grade in use, divided by the cycle or the DRAM clock and rounded up, as the write recovery of the mode register is counted in clocks (tWR / tCK) in *Design and Application of Memory Controller Based on FPGA*, section 2.2. The same count covers 15% less time at DDR5-8000, so each such rule below gives its outcome at that grade.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 56

   * - Port
     - Dir
     - Clock
     - Use
   * - dfi_clk
     - in
     - 
     - Main clock, 850 MHz at DDR5-6800 or 1,000 MHz at DDR5-8000
   * - dfi_rst_n
     - in
     - async
     - Reset of the dfi_clk domain, low active, asserted asynchronously, released through a synchronizer
   * - sch_x_address[55:0]
     - in
     - dfi_clk
     - CA of the four slots, slot p in bits [14p+13:14p]
   * - sch_x_cs_n[7:0]
     - in
     - dfi_clk
     - Chip selects, slot p rank r in bit 2p+r, low active
   * - sch_x_rdtag[7:0]
     - in
     - dfi_clk
     - Tag of the read that starts in this row
   * - sch_x_wrdata[319:0]
     - in
     - dfi_clk
     - Write data at DFI timing, slot p in bits [80p+79:80p]
   * - sch_x_ready
     - out
     - dfi_clk
     - The row presented in this cycle is accepted
   * - sch_x_rddata[319:0]
     - out
     - dfi_clk
     - Read data, slot p in bits [80p+79:80p]
   * - sch_x_rddata_valid[3:0]
     - out
     - dfi_clk
     - Slot p of sch_x_rddata is valid
   * - sch_x_rddata_tag[31:0]
     - out
     - dfi_clk
     - Tag of slot p's data in bits [8p+7:8p]
   * - sch_x_rddata_reissue[3:0]
     - out
     - dfi_clk
     - Slot p's data comes from a reissued read
   * - sch_x_rd_credit
     - out
     - dfi_clk
     - One scoreboard entry was freed
   * - dfi_x_address[55:0]
     - out
     - dfi_clk
     - CA, as sch_x_address
   * - dfi_x_cs_n[7:0]
     - out
     - dfi_clk
     - Chip selects, as sch_x_cs_n
   * - dfi_x_parity[3:0]
     - out
     - dfi_clk
     - Even parity of slot p's 14 CA bits in bit p
   * - dfi_x_wrdata[319:0]
     - out
     - dfi_clk
     - Write data, as sch_x_wrdata
   * - dfi_x_wrdata_en[3:0]
     - out
     - dfi_clk
     - Write data enable per slot
   * - dfi_x_rddata_en[3:0]
     - out
     - dfi_clk
     - Read data enable per slot
   * - dfi_x_rddata[319:0]
     - in
     - dfi_clk
     - Read data from the PHY, slot p in bits [80p+79:80p]
   * - dfi_x_rddata_valid[3:0]
     - in
     - dfi_clk
     - Slot p of dfi_x_rddata is valid
   * - dfi_x_alert_n
     - in
     - dfi_clk
     - ALERT_n of the subchannel's DRAMs, low active
   * - hclk, hresetn
     - in
     - 
     - AHB-Lite clock (400 MHz, asynchronous to dfi_clk) and reset, hresetn handled like dfi_rst_n
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hmastlock, hready, hwdata[31:0]
     - in
     - hclk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - err_irq
     - out
     - hclk
     - Fatal error of either subchannel, level
   * - scan_clk, scan_en, test_mode
     - in
     - 
     - Test clock and controls, held at 0 in functional use
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - scan_clk
     - Scan chains, inserted by the flow; scan_out is 0 in the RTL

Port timing
~~~~~~~~~~~

Each port delay is the time that the logic outside the block takes, counted from the mean arrival of the port's clock at the block's registers. An input delay runs from the launching edge to the pin, and an output delay from the pin to the capturing edge. Only dfi_clk and the DFI delays differ between the grades.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Interface
     - Clock
     - DDR5-6800, min / max
     - DDR5-8000, min / max
   * - dfi_clk period
     - 
     - 1.176 ns
     - 1.000 ns
   * - DFI inputs
     - dfi_clk
     - 40 / 764 ps
     - 34 / 650 ps
   * - DFI outputs
     - dfi_clk
     - -30 / 764 ps
     - -30 / 650 ps
   * - Scheduler inputs and outputs
     - dfi_clk
     - 0 / 530 ps
     - 0 / 530 ps
   * - AHB-Lite ports and err_irq
     - hclk
     - 0 / 1,250 ps
     - 0 / 1,250 ps
   * - Every port in mode shift
     - scan_clk
     - 0 / 3,000 ps
     - 0 / 3,000 ps

The uncertainty of dfi_clk is 35 ps for setup and 8 ps for hold at both grades, and that of hclk (2.5 ns) and scan_clk (10 ns) is 75 and 8 ps. Paths between dfi_clk and hclk, and from dfi_rst_n and hresetn, are bounded to one dfi_clk period (1,176 or 1,000 ps).

The DFI figures of DDR5-8000 are the PHY's DDR5-6800 budgets scaled with the period, 764 of 1,176 ps (65%) becoming 650 ps, with the stricter of the stated and the scaled figure for each minimum. They assume that the PHY's retiming stage keeps its 65% share of the period (*Implementation plan*, section Speed grades), and the PHY's own DDR5-8000 figures must confirm them before the chip uses that grade.

Commands
--------

The engine decodes the commands it passes, to keep its bank table, to generate the DFI enables, to find command boundaries and to follow each rank's power state. A slot whose chip select is low for one rank or both starts a command, unless it is a second half or the low chip select belongs to a rank in self-refresh (section Self-refresh and power-down). The command is decoded from CA[4:0] of that slot. A two-cycle command continues in the next slot, which is slot 0 of the next row when it starts in slot 3. That second half has the target's chip select high. The other rank's chip select can be low in a second half. DDR5 takes that as the non-target ODT signal of the other rank for the read or write, not as a command, so the engine decodes no command in a second half. The decode is:

.. list-table::
   :header-rows: 1

   * - Command
     - CA[4:0], CA4 first
     - Cycles
     - Effect in the engine
   * - ACT
     - xxx00
     - 2
     - Opens the bank. Row R[3:0] = CA[5:2] of the first half, R[17:4] = CA[13:0] of the second half
   * - WR
     - 01101
     - 2
     - Write data enable. CA10 of the second half low means auto-precharge
   * - RD
     - 11101
     - 2
     - Read data enable, scoreboard entry. CA10 of the second half low means auto-precharge
   * - MRW, MRR
     - 00101, 10101
     - 2
     - None
   * - PRE (one bank)
     - 11011
     - 1
     - Closes the bank
   * - PRE all, PRE same bank
     - 01011, with CA10 = 0 for all banks, 1 for the bank address in every bank group
     - 1
     - Closes the banks
   * - REF
     - 10011, with CA10 = 0 for all banks
     - 1
     - None
   * - SRE, SREF
     - 10111, with CA10 = 0 (CA9 = 1 for SRE, 0 for SREF with a frequency change)
     - 1
     - The target rank enters self-refresh
   * - PDE
     - 10111, with CA10 = 1
     - 1
     - The target rank enters power-down
   * - NOP
     - 11111
     - 1
     - None. DDR5 requires it in the slot that exits power-down
   * - Any other code
     - 
     - 1
     - None

CA0 is bit 0 of the slot's field. Bank address BA[1:0] is CA[7:6] and bank group BG[2:0] is CA[10:8] of the first half. The target rank is the rank whose chip select is low in the first half; when both are low, the command applies to both ranks. The bank index inside a subchannel is {rank, BG, BA}, 64 banks. Reads and writes are always BL16, which is eight slots of data.

A read and a write have the same address when they have a target rank in common, the same bank index, the same row and the same column block. The row is the one that the bank's last ACT opened. The column block is C10 to C4, which is CA[8:2] of the second half. A BL16 access covers the 16 columns of its block, and C3 and C2 (CA1 and CA0 of the second half) only set the order of the burst, so they are not compared. No other CA bit is compared, so the engine supports one die per rank and no stacked devices. The engine ends the match of a bank's earlier writes at each ACT to it, even one that opens the same row again. Under DDR5 timing a write, its write recovery, the precharge, tRP, the ACT and tRCD take more than the 52 rows that the engine looks back (section Drain), so no read can tell the two apart. The 52 rows last 61.2 ns at DDR5-6800 and 52 ns at DDR5-8000, so this holds as is at DDR5-8000 whenever the write latency and burst with tWR, tRP and tRCD last longer than 52 ns.

The scheduler presents at most one read per row, and sch_x_rdtag is that read's tag. The tag is ignored in a row without a read.

Self-refresh and power-down
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rank of a subchannel is awake, in self-refresh or in power-down. DDR5 requires the chip select of a rank in self-refresh to stay low and that of a rank in power-down to stay high, and both states end on a chip-select event. The engine follows the state of each rank slot by slot:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Event
     - Slot p
     - State
   * - Self-refresh entry
     - An SRE or SREF to the rank starts in slot p
     - In self-refresh from slot p + 1
   * - Self-refresh exit
     - The rank is in self-refresh and its chip select is high in slot p
     - Awake from slot p
   * - Power-down entry
     - A PDE to the rank starts in slot p
     - In power-down from slot p + 1
   * - Power-down exit
     - The rank is in power-down and its chip select is low in slot p
     - Awake from slot p, and slot p is decoded as usual

An entry counts only where a command starts, so an entry code in a second half is none. The low chip select of a rank in self-refresh starts no command and does not add that rank to a command that the other rank's chip select starts. After dfi_rst_n both ranks are awake.

The idle level of a rank's chip select is low while the rank is in self-refresh and high otherwise. Wherever this page says that the engine deselects a slot or holds chip selects, it drives each chip select at its rank's idle level, so the engine itself never starts or ends a power state. This covers slots 1 to 3 of the extra row after a freeze, the rows recorded while no row is accepted, the gate, every row that the sequencer sends and the fatal state. Only dfi_rst_n drives every chip select high.

The engine keeps the state of each rank twice. The accepted state follows the rows as they are accepted, and the decode for the bank table, the scoreboard and the window records uses it. The sent state follows the rows as they leave on dfi_x_cs_n. The enables, the gate, the sequencer and the fatal state use the sent state, because an entry that was accepted but gated never reached the DRAM, and a chip select held low on an awake rank would pass the CA bus to it as a command. In normal operation the two agree, three cycles apart.

DDR5 allows no command to a rank until tXS (tRFC1 + 10 ns) has passed since its self-refresh exit. The engine takes tXS as TRFC + 9 cycles. You must therefore program TRFC so that TRFC cycles cover tRFC1, which the refresh step needs, and TRFC + 9 cycles cover tRFC1 + 10 ns. At DDR5-6800 the 9 cycles are 10.6 ns, so TRFC at least tRFC1 in cycles meets both. At DDR5-8000 they are 9 ns, so TRFC must be at least tRFC1 in cycles plus 1. With TRFC equal to tRFC1 in cycles there, an exit in slot 3 would let the first sequencer row that names the rank leave TRFC + 9.25 ns after the exit, up to 0.75 ns inside tXS. A TRFC above tRFC1 in cycles only lengthens the idle time after each refresh of a recovery and the time in which the sequencer leaves the rank out, and both are safe. For the TRFC + 9 cycles that follow the row in which a rank's self-refresh exit left on dfi_x_cs_n, the sequencer treats that rank like one in self-refresh. It is not named and receives no precharge all, refresh or activate, and its banks are not reopened. This is exact, because the banks of a rank are all closed in self-refresh and no activate can reach it before tXS. The rank is awake, so the idle level of its chip select is high in that time. The first sequencer row that can name it leaves TRFC + 10 cycles after the row of the exit.

DDR5 also allows no command to a rank until tXP has passed since its power-down exit. A power-down exit that does not make a recovery fatal lies in row I - PAR_LAT_MAX - 1 or earlier (section Suspect span). The precharge all of that recovery follows the drain, which lasts at least until the index passes L by WRLAT/4 + 4 rows, so it leaves at least PAR_LAT_MAX + 7 cycles after the exit. PAR_LAT_MAX + 7 cycles must cover tXP. At DDR5-8000 they are PAR_LAT_MAX + 7 ns, 19 ns with the reset value, so the rule holds as is whenever tXP is shorter.

Normal operation
----------------

After reset and a complete configuration transfer, sch_x_ready is high and every row is accepted. A row accepted in cycle t appears on the DFI outputs in cycle t+3 unchanged, with its parity added. dfi_x_parity bit p makes the number of ones in slot p's 14 CA bits and the parity bit even. Write data presented in cycle t appears on dfi_x_wrdata in cycle t+3. Read data and valid bits that arrive on dfi_x_rddata in cycle t appear on sch_x_rddata in cycle t+3, with a tag and the reissue flag per slot. Nothing in normal operation adds a bubble.

The engine generates the DFI enables from the chip selects that actually leave on dfi_x_cs_n. Number the slots on the DFI outputs absolutely, so that slot p of cycle T is 4T+p. A write whose first half leaves in slot P sets dfi_x_wrdata_en for slots P+WRLAT to P+WRLAT+7. A read sets dfi_x_rddata_en for slots P+RDLAT to P+RDLAT+7. WRLAT and RDLAT are configuration fields in DRAM clocks, at least 8. The scheduler must present each write's data on sch_x_wrdata in the same slots relative to the command on sch_x_address, so that data and enable meet at the DFI. dfi_x_wrdata is defined only in the slots that have dfi_x_wrdata_en set. In other cycles it may hold an earlier value, because the write-data stages are clock-gated while no write data is expected, and it is unknown after reset until the first write.

Read returns are in order. Each read that leaves is matched to eight valid slots of dfi_x_rddata_valid, the first eight valid slots after those of the reads before it. A burst that starts in slot 2 ends in slot 1 of the next cycle but one, so one cycle can carry the end of one burst and the start of the next, each slot with its own tag.

The scoreboard keeps SB_DEPTH entries per subchannel (48 in this design). After each dfi_rst_n the scheduler owns SB_DEPTH read credits, spends one per read and gets one back with each sch_x_rd_credit pulse. An entry is freed, in issue order, once its data has been delivered and its row is more than SPAN_BACK rows older than the newest row, where SPAN_BACK is the larger of PAR_LAT_MAX and CRC_LAT_MAX plus 4. The sch_x_rd_credit pulse comes 4 cycles after the cycle in which the row that makes the entry old enough was accepted, and no earlier than 1 cycle after the entry's last data slot was delivered. Entries are freed one a cycle, oldest first. No entry is freed between an alert and the resume, and at the resume the drain rows and the idle rows count as accepted, each idle row in the later of cycle R - 3 and the cycle 3 before it is on the pins, so the first credit can come 1 cycle after sch_x_ready rises. A read that arrives with no free entry is passed on but not tracked, and sets the sticky OVERFLOW status bit. Such a read, and a read whose data comes after RD_TIMEOUT has run out, leave the scoreboard's matching off by one read until the next dfi_rst_n.

Window index
~~~~~~~~~~~~

Every cycle in which the stream runs gets an index, an 8-bit count that starts at 0 after dfi_rst_n and advances by one a cycle. Its low 7 bits address the 128-row windows. The command window stores the row accepted in that cycle, and the write-data window stores the write data of that cycle, both as they will leave on the DFI. The index of the row on the DFI outputs in cycle T is called its pin index. The index stops advancing once the drain has ended, and the windows are then read but not written until the last replayed row. From the cycle in which row D leaves (section Sequence), the index advances again every cycle and the command window records the idle rows that the guard, the wait for tRFC after it (section Sequence) and the first cycles after the resume put on the pins, so that a later replay keeps the time between the rows on either side of the resume. The write-data window takes no data in these rows. While a retry can still come, the index stops at s + 128, so that row s is kept.

Recovery
--------

Freeze
~~~~~~

Let A be the first cycle in which dfi_x_alert_n is sampled low. The engine holds every chip select at its idle level on the DFI outputs from cycle A+2 on, by the sent state after the row that left in cycle A+1, which meets the requirement of at most four cycles from the pins. The one exception keeps a command whole. When slot 3 of the row that left in cycle A+1 started a two-cycle command, slot 0 of cycle A+2 leaves with the chip selects the scheduler gave it for each awake rank. A low chip select of the other rank in that slot is its non-target ODT signal for the read or write (section Commands), and forcing it high would take the termination away from the burst. A rank in self-refresh or power-down gets its idle level in that slot too, so no power state ends under the gate. The sent state therefore does not change from the gate to the resume.

sch_x_ready is low from cycle A+2 on. The last accepted row L is the row accepted in cycle A+1, or, when that row's slot 3 started a two-cycle command, the row accepted in cycle A+2. In that extra row only slot 0 is taken, and slots 1 to 3 are deselected (recorded with each chip select at its idle level by the accepted state after slot 0), so the scheduler must present the second half in slot 0 with slots 1 to 3 idle and offer their commands again after the resume. The scheduler keeps sending the write data of every accepted write, including those that never left.

Suspect span
~~~~~~~~~~~~

The engine measures the pulse on ALERT_n and logs a CRC alert when it lasts at most CRC_PULSE_MAX cycles and a parity alert otherwise. Let I be the pin index of cycle A. Only alerts that start a recovery or a retry are counted in ALERTS_x and logged in LAST_ALERT_x. The parity span is pin indexes I - PAR_LAT_MAX to I - PAR_LAT_MIN, and the CRC span is I - CRC_LAT_MAX to I - CRC_LAT_MIN, with the CRC latencies counted from the write command. Whatever the class, replay starts at s, the older of the two span starts, so that a parity alert never hides an earlier write-CRC failure. When slot 0 of row s holds the second half of a two-cycle command, that is, when slot 3 of row s - 1 started one, s moves back one row.

From cycle P - 2 of the precharge-all (section Alerts during recovery) to the first replayed row no recorded row is on the pins, and I is then D + 1. After configuration I is 0 until row 0 reaches the pins. LAST_ALERT_x logs this I. It is later than every row that has left, so the spans and both reaches cover at least the rows that they would cover if the pins carried indexes in these cycles. In the guard, in the wait for tRFC after it, and in cycles R to R+2 when R is the cycle in which sch_x_ready rises, the pins carry the idle rows that the index records after row D (section Window index), and I is the index of that row, or s + 128 once the index has stopped there. An alert up to cycle R - 1 is a retry (section Alerts during recovery). An alert in cycles R to R+2 starts a new recovery, with L at least one row after the first row accepted at the resume. Its reads in flight are reissues from rows L or earlier of the previous recovery, and the Drain section applies to them with that I. An alert after configuration and before row 0 reaches the pins has s before row 0, so it is fatal with the cause of a span older than the first row. An alert that starts while STATUS_x shows state 15 is ignored, with the rest of its pulse.

The engine keeps a flag for each index that tells whether slot 3 of that row started a two-cycle command. The flag is written when the row is accepted, apart from the command window, which is read only after the drain. s, moved back where needed, is therefore known by cycle A+2, when the first read data that the drain can discard arrives. The test for reads older than s and the start of the write reach (section Drain) both use this s.

s moves back at most once. When slot 0 of the new row s again holds a second half, the command it belongs to started in a row before the span and was executed there. The replay then sends slot 0 of row s deselected, and the rebuild leaves it out (section Sequence). Without its first half, the other rank would take a low chip select in that slot as a new command. Moving back further would never end for traffic in which every row begins with a second half.

The alert is fatal when s is older than the first row recorded since dfi_rst_n, or when L - s is more than SPAN_LIMIT rows. A drain that lasts so long that the index would overwrite row s is also fatal, with the cause of a span that is too long. SPAN_LIMIT must be set below tRP + tRC in cycles, because the bank rebuild is exact only within that range. The engine takes a SPAN_LIMIT above 54 as 54, because it compares each read with the writes of the 52 rows before it only (section Drain). The 54 rows last 63.5 ns at DDR5-6800 and 54 ns at DDR5-8000, so the reset value 54 holds as is at DDR5-8000 whenever tRP + tRC is longer than 54 ns.

The alert is also fatal, with the cause of a power state change, when rows s to L, by the accepted state, hold any of these:

- a self-refresh or power-down entry
- a self-refresh exit
- a power-down exit in row I - PAR_LAT_MAX - 1 or later

Every slot of these rows counts, slot 0 of the extra row and a second half in slot 0 of row s included. That second half is left out of the replay and the rebuild, but a self-refresh exit is a chip-select event and can fall in it. An entry cannot, because a second half starts no command, and neither can a power-down exit, because DDR5 requires a NOP in its slot. The engine cannot know what the DRAM made of these events, because after a parity error the DRAM drops the commands from the failing one on, and the width of merged pulses does not tell the classes apart. A replay would send the entry or exit a second time. A power-down entry would then reach a rank already in power-down, and the slots before a self-refresh exit, which hold that rank's chip select low, would reach the awake rank as commands. The gate and the fatal state keep the idle levels of the sent state, which assume that every entry and exit that left was executed. If a self-refresh entry was dropped, the chip select held low reaches an awake rank and the idle bus becomes commands to it. The DRAM must therefore be initialized again after the dfi_rst_n that ends this fatal state. When more than one cause applies, STATUS_x shows the first of causes 3, 2 and 4.

A power-down exit in rows s to L that is older than row I - PAR_LAT_MAX - 1 is not fatal. No parity error reaches back to it, so the DRAM executed it, and the rank is awake by the sent state. The replay sends the exit's slot again as an ordinary NOP with that chip select low, which DDR5 allows for an awake rank, and the rows before it hold the chip select high as deselects. The sequencer names the rank as usual and reopens its banks that were open at s.

Drain
~~~~~

Before it sends anything, the sequencer waits until all of the following hold:

- ALERT_n is sampled high again.
- The write data of every write that left has been sent, and the write data of every accepted write has been recorded. The index has then passed L by WRLAT/4 + 4 rows.
- Every read that left has returned, or RD_TIMEOUT cycles have passed since the freeze.

The drain ends in the first cycle in which all of these hold. Its last index D is the largest of L + WRLAT/4 + 4, the index of the cycle before the first one in which ALERT_n is sampled high again, and the index of the cycle in which the last data slot of the reads that left arrives on dfi_x_rddata (or of cycle A + RD_TIMEOUT, if that is earlier).

Reads in flight are delivered whole unless the alert can have corrupted their data. A read older than s, and a read whose first data slot arrived on dfi_x_rddata by cycle A+1, is always delivered whole. A read at or after s whose first data slot had not arrived by A+1 has its returned data discarded, and is delivered later from its reissue, when it lies in either reach of the alert:

- The parity reach holds the reads in row I - PAR_LAT_MAX - 1 or later. The DRAM can have dropped such a read, or a write before it, after a parity error.
- The write reach holds the reads whose latest earlier write to their address lies in row s or later and in row I - CRC_LAT_MAX - 1 or later. That write can have failed CRC, and no later write has replaced its data before the read.

Every other read at or after s is delivered whole from its returned data. Such a read can reach the scheduler before an earlier read that waits for its reissue, so the order of delivery follows the order of acceptance only among the reads delivered whole and, separately, among the reissues. The row of a read or write is the row of its first half, and a write is earlier than a read when its row is earlier. Each reach starts one row early, because a command that starts in slot 3 has its second half in the next row, and the latency of its alert can count from there. The engine looks for the latest earlier write among the writes of the 52 rows before the read. In a recovery that is not fatal, these rows hold the whole write reach of every read outside the parity reach, because L - s of at most 54 keeps CRC_LAT_MAX within PAR_LAT_MAX + 53. A read that lies 53 or more rows after the start of the write reach counts as in the write reach whether or not a write was found. Only a recovery whose span is longer than 54 rows, which is fatal, has such a read outside the parity reach, and the rule keeps data that it may have read from a failed write from being delivered before cycle F. The class of an alert is not known when the first data can arrive, and overlapping pulses form one, so both reaches apply to every alert. Reads discarded by the write reach are always right when reissued, because the replay sends their write again before them. Reads discarded by the parity reach need the scheduler rule on writes after reads (see Rules for the scheduler and PHY). Both models of *Protocol models* check this rule at the first alert and at retries, and each of them fails with a counterexample when either reach is left out or starts one row later. The message model also fails with the scheduler's distance one row shorter.

This keeps data that was read after a failed write, or that a PHY returned for a read the DRAM dropped, from reaching the scheduler. It relies on such data arriving no earlier than cycle A+2. The latencies must therefore be programmed so that the first data slot of a read reaches dfi_x_rddata at least PAR_LAT_MAX + 2 cycles after the row in which the read's second half leaves, and so that a read after a write to the same address has its data arrive at least 2 cycles after that write's latest CRC alert. Both rules compare counts of cycles, so they hold at either grade once the latencies of the DRAM and the PHY are programmed in cycles of the grade in use. A read whose data was delivered, before the alert or whole after it, is squashed when it is reissued.

Sequence
~~~~~~~~

After the drain the sequencer sends, in this order, with every chip select not named at its idle level. A rank in self-refresh or power-down by the sent state, or within tXS of its self-refresh exit (section Self-refresh and power-down), is not named, so it receives no precharge all, refresh or activate:

#. Precharge all: one row with PRE all to rank 0 in slot 0 and to rank 1 in slot 1, then TRP idle cycles. When TRP is below 3, up to 3 idle cycles pass before the first reopen ACT. The row leaves no earlier than REOPEN_WAIT + 1 cycles after the last row with an ACT that left and TRFC + 1 cycles after the last row with a refresh (code 10011) that left, whichever sent them.
#. Refresh: one row with REF all banks to rank 0 in slot 0 and to rank 1 in slot 1 for each refresh owed, each followed by TRFC idle cycles. A try whose precharge-all leaves in cycle P owes floor((P + TRP - 4 - A) / TREFI) refreshes, where A is the first cycle of the recovery's first alert, less those sent by earlier tries. A refresh row that the gate of a retry holds back counts as not sent.
#. Reopen: one ACT to each bank that was open at s, of a rank that the sequencer names, in rising bank index, the first half in slot 0 and the second half in slot 1 (CA bits that carry no field are 0), with ACT_GAP cycles from one ACT to the next, then REOPEN_WAIT idle cycles.
#. Replay: the recorded rows s to L on the command outputs and the recorded write data s to D on dfi_x_wrdata, one row a cycle in their recorded spacing, where D is the last index of the drain. When slot 0 of row s holds a second half (section Suspect span), that slot leaves deselected. Rows after L leave idle. The enables follow from the replayed chip selects as in normal operation.
#. Guard: GUARD idle cycles after the last replayed row, with sch_x_ready still low, then more idle cycles while the wait for tRFC below lasts.

REOPEN_WAIT idle rows follow the reopen step also when no bank is reopened, and at least 3 of them always follow. Rows after L count as replayed, so the guard is counted from row D. sch_x_ready rises in cycle R, the first cycle that is at least GUARD + 1 cycles after row D leaves and at least TRFC - 2 cycles after the last row with a refresh (code 10011) that left, replayed or not, provided that ALERT_n was sampled high in cycle R - 1. The first row accepted at the resume therefore leaves at least TRFC + 1 cycles after every refresh that the replay sent again, and the cycles from the end of the guard to R, with sch_x_ready low and STATUS_x in state 0, are the wait for tRFC. The first row accepted at the resume takes index D + 3 plus the cycles from row D's leaving to R, which is D + GUARD + 4 when no refresh sets R, after the idle rows that the index records from row D on, or s + 128 where it stopped there (section Window index). A retry counter counts the retries of one recovery. A retry that would take it past RETRY_LIMIT makes the subchannel fatal instead, so RETRY_LIMIT retries can run, and with RETRY_LIMIT 0 the first retry is fatal. The counter is cleared at the resume.

The state of each bank at s is rebuilt from the live table, which holds every bank's open flag and last row as of L, from the checkpoint, which holds the row each bank had before its last activate, and from the recorded rows s to L, without a second half in slot 0 of row s. A bank that no row in s to L touched keeps its live state. A bank whose first command in that range is an ACT was closed at s. A bank whose first command is a precharge (PRE, PRE all or same bank, or RD or WR with auto-precharge) was open at s, with its live row when no ACT follows, or with its checkpoint row when one does. A precharge to a bank that was already closed makes the rebuild reopen it with an old row, and the replayed precharge then closes it again. REOPEN_WAIT covers tRAS and tRCD (below), so this stays legal.

DRAM times of the sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fields of the sequence count cycles, and each must cover the DRAM times in the table at the grade in use. The reset values cover at DDR5-8000 the times of the testbench's DRAM (tRCD 15.3, tRP 15.9, tRAS 32.9, tWR 29.4 ns, and tRFC1 294, tXS 304.6, tRRD_L 5.88 and tFAW 23.52 ns). The third column gives the time that each reset value covers at each grade, and the last column what you program at DDR5-8000 for other times, where a time in ns takes 1.176 times as many cycles.

.. list-table::
   :header-rows: 1
   :widths: 13 37 20 30

   * - Field
     - Rule
     - Reset value, DDR5-6800 / DDR5-8000
     - At DDR5-8000
   * - TRP
     - TRP + 0.75 cycles cover tRP. The next command to a rank follows its precharge all by at least that much (rank 1's PRE all in slot 1, an ACT in slot 0).
     - 16: 19.7 / 16.75 ns
     - Program at least tRP / 1.0 ns - 0.75, rounded up.
   * - TRFC
     - TRFC cycles cover tRFC1, after each refresh of the sequence, from the last refresh that left to the precharge-all and to the first row accepted at the resume, and TRFC + 9 cycles cover tXS (section Self-refresh and power-down).
     - 296: 348 / 296 ns, and TRFC + 9: 359 / 305 ns
     - Program at least tRFC1 / 1.0 ns, rounded up, plus 1.
   * - TREFI
     - TREFI cycles are at most tREFI.
     - 3316: 3.90 / 3.32 us
     - Holds as is, with one refresh owed every 3.32 us. tREFI / 1.0 ns, rounded down, owes one per tREFI.
   * - ACT_GAP
     - ACT_GAP cycles cover tRRD_L, and 4 x ACT_GAP cycles cover tFAW, because the reopen sends the activates of a rank in rising bank index, so that consecutive ones can share a bank group.
     - 6: 7.1 / 6.0 ns, four gaps 28.2 / 24.0 ns
     - Holds as is while tRRD_L is at most 6 ns and tFAW at most 24 ns. Otherwise program the larger of tRRD_L / 1.0 ns and tFAW / 4.0 ns, rounded up.
   * - REOPEN_WAIT
     - REOPEN_WAIT cycles cover tRAS and tRCD, from the last reopening ACT to the first replayed row, and tRAS from the last ACT that left to the precharge-all.
     - 33: 38.8 / 33.0 ns
     - Program at least the larger of tRAS and tRCD / 1.0 ns, rounded up.
   * - GUARD
     - GUARD + 4 cycles cover tWR + tRP, and GUARD + 9 cycles cover tRAS (below).
     - 49: 62.3 / 53.0 ns, and 68.2 / 58.0 ns
     - Holds as is while tWR + tRP is at most 53 ns and tRAS at most 58 ns. Otherwise program the larger of (tWR + tRP) / 1.0 ns - 4 and tRAS / 1.0 ns - 9, rounded up.

The guard protects the scheduler, whose counters take every replayed command as sent long before the resume. A replayed REF is such a command, so sch_x_ready waits for tRFC of the last refresh on the pins whatever GUARD is (section Sequence). A row that the scheduler presents when sch_x_ready rises leaves at least GUARD + 4 cycles after the last data slot of a write in row L, and at least GUARD + 9 cycles after an ACT in row L. A write with auto-precharge needs tWR + tRP after its last data slot before the next ACT to its bank, and an ACT needs tRAS before the next precharge, which sets the two rules of the table. A scheduler that keeps its commands away from the banks of the last replayed rows for that time after sch_x_ready rises may program a shorter guard.


History of the reset values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases up to 2.1 reset GUARD to 40, TRP to 13, TRFC to 250, ACT_GAP to 5 and REOPEN_WAIT to 28, values that cover the testbench's DRAM at DDR5-6800 alone. Release 2.2 gave the present values by a metal-only change of release 2.1, and release 3.0 holds them in its RTL. TRFC is 296 rather than tRFC1 in cycles (294), because TRFC + 9 cycles must cover tXS after an exit in any slot, and 295 gives 304.25 ns after an exit in slot 3. At DDR5-6800 the present values make a recovery with one owed refresh and 64 reopened banks about 125 cycles (150 ns) longer than the old ones did.

Alerts during recovery
~~~~~~~~~~~~~~~~~~~~~~~

An alert that arrives from cycle P - 2 to cycle R - 1, where P is the cycle in which the precharge-all row reaches the DFI outputs and R the end of the guard or of the wait for tRFC, gates the chip selects within two cycles, exactly as in normal operation, and starts a retry: the drain, the precharge-all and the rest of the sequence again, from the same s and L with the same rebuilt state. The live table and the checkpoint take every accepted row up to L and then do not change until the resume. The retry's D is that of the try before, or, when row D of that try left in cycle A + 1 or earlier, one more than the pin index of cycle A + 1, at most s + 127. A retry that would take the retry counter past RETRY_LIMIT makes the subchannel fatal instead.

An alert that arrives during the drain, or between the end of the drain and the precharge-all (state 2, or state 3 until the precharge-all leaves), is absorbed into the drain. It is not counted or logged, and the precharge-all waits until ALERT_n is sampled high again. The absorbed interval ends with cycle P - 3: the precharge-all row reaches the outputs in cycle P only when ALERT_n was sampled high in cycle P - 3, so an alert whose first cycle is P - 3 or earlier is absorbed, and the row leaves no earlier than 3 cycles after ALERT_n is sampled high again, however long it has waited for tRAS or tRFC. Retries begin with cycle P - 2. The gate of an alert whose first cycle is P - 2 holds the chip selects of the precharge-all row itself at their idle level, so that row reaches no DRAM and the retry sends the precharge-all again. An alert in cycle P - 1 or P follows a precharge-all that has left. When ALERT_n is still low in cycle A + 256 of a try, A being the first cycle of the try's own alert, the subchannel enters the fatal state with the cause of a span that is too long (section Fatal state). The first drain meets the bound of the window well before that.

Reads during the replay are matched to the scoreboard from the first entry at or after s. An entry whose data has been delivered is squashed, and the others are delivered with their original tag and sch_x_rddata_reissue set. A read that was accepted but never left is delivered from its replay in the same way.

A retry treats the reissued reads in flight by the rule of the Drain section, with the s of the recovery. I is then the pin index of the replayed row on the pins in cycle A, or D + 1 while no recorded row is on the pins. A reissue delivered whole in this way carries sch_x_rddata_reissue.

Fatal state
~~~~~~~~~~~

In the fatal state every chip select of the subchannel is held at its idle level by the sent state, so a rank in self-refresh keeps its data until the system resets it. sch_x_ready is low, read returns are discarded, and err_irq is high. The write data of writes that left still reaches dfi_x_wrdata with its enables. Only dfi_rst_n leaves it. The cause is logged in STATUS_x.

The fatal state begins in cycle F, which depends on the cause. A is the first cycle of the alert that makes the recovery fatal.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - F
   * - Retry limit (1)
     - A+2 of the alert that passes RETRY_LIMIT
   * - Span too long (2), span older than the first row (3), power state change (4)
     - A+6, or A+7 when L is the extra row
   * - Drain that would overwrite row s (2)
     - C + 3, where C is the cycle whose index is s + 127, unless ALERT_n has been sampled high by the end of cycle C + 1 and the drain ends with D = s + 127
   * - ALERT_n still low in cycle A + 256 of a try, in the drain of a retry or from an alert absorbed after the drain (2)
     - A + 258

Causes 2 to 4 are decided once L is known, even when s alone already shows the cause. Until cycle F the drain rules apply, so each read is delivered whole or discarded as the Drain section gives it. From cycle F on, STATUS_x shows state 8, and read data that reaches dfi_x_rddata from cycle F - 2 on is discarded, so sch_x_rddata_valid is low from cycle F + 1. A burst can therefore end part way. As in any recovery, the last sch_x_rd_credit pulse can come in cycle A+2. err_irq rises when the fatal level, registered in cycle F + 1, has passed the two-flip-flop synchronizer into hclk.

Resets
------

dfi_rst_n resets the dfi_clk domain: both subchannels' pipelines, windows' indexes, tables, scoreboards and sequencers. While it is asserted, and afterwards until a complete configuration has arrived from the hclk domain, sch_x_ready is low, sch_x_rddata_valid and sch_x_rd_credit are low, and every chip select is high, which starts the exit of a rank in self-refresh. The engine restarts with both ranks awake and no tXS wait running, and the scheduler must restart with every rank awake as well. This matches the DRAM only when both ranks of the subchannel were awake, and past tXS of any self-refresh exit, when dfi_rst_n was asserted. Otherwise the system must initialize the DRAM of the subchannel again after dfi_rst_n, before traffic restarts. A rank left in power-down would receive the precharge all of a later recovery with its chip select low, which is a power-down exit carrying a command. A rank in self-refresh has begun its exit under the high chip selects while the scheduler may still hold its chip select low. The engine also restarts with every bank closed in its tables. Unless the DRAM is initialized again, the scheduler must therefore send PRE all to each rank before any other command after dfi_rst_n, since a bank left open and untouched in a later span would be rebuilt as closed and its replayed reads and writes would reach a closed bank. The hclk side starts that configuration transfer by itself whenever it sees the dfi_clk domain out of reset without a configuration. The first row accepted after that has index 0, and an alert that needs an older row is fatal.

Each reset is released through a synchronizer of two flip-flops on its own clock. hresetn resets the hclk domain: the registers go to their reset values and the status copies clear. The dfi_clk domain keeps the configuration it has, so traffic continues. The fatal state lives in the dfi_clk domain, so err_irq rises again as soon as it has been synchronized. A transfer that was under way when either reset arrived is not loaded in part, because the dfi_clk side loads the held data only on a complete handshake.

The dfi_clk domain is in reset whenever its synchronized reset is low at a rising edge of dfi_clk. The synchronizer is set asynchronously, so dfi_rst_n held low across a rising edge of dfi_clk always resets the whole domain. The synchronized reset then rises after the second rising edge of dfi_clk after dfi_rst_n rises, or after the third when dfi_rst_n rises within the synchronizer's recovery time before an edge. That last edge is called D2 below. A pulse that does not span a rising edge of dfi_clk is a glitch. It may leave the domain running, reset it as a whole, or, when it ends just before an edge, reset some of its registers and not others, so the system must follow a glitch with a full reset.

The hclk side sees every reset of the dfi_clk domain, however short it is and whatever the ratio of the two clocks. The synchronized dfi_clk reset sets a reset synchronizer on hclk asynchronously, and only two rising edges of hclk after the synchronized reset has risen release it. Its output passes one more two-flip-flop synchronizer before the register block uses it. From hclk edge 3 after the synchronized reset falls (edge 4 when edge 1 falls within the synchronizer's setup time) until hclk edge 4 after D2 (edge 5 in the same case at D2), the register block treats the dfi_clk domain as in reset. An AHB access to a dfi_clk status register (0x100 to 0x2FC) whose address phase is on an edge of that window ends with an ERROR response, STATUS bit 1 reads 1 in a data phase that ends on an edge of the window, and the status copies are cleared. Accesses to the hclk registers are served normally throughout. A status access in the first hclk cycles after dfi_rst_n falls, before the window, is still served from a copy taken before the reset.

The status copies read as cleared from the end of the window until the first copy taken after the reset arrives. The dfi_clk side takes it no earlier than 16 cycles after D2. The hclk side acknowledges no status transfer within the window, so once the window has begun, no word taken before the reset is loaded or served.

A status transfer that hresetn holds up carries a current word all the same, because the dfi_clk side takes the status again in every cycle until the hclk side acknowledges its request.

From the second rising edge of hclk after hresetn falls until hresetn rises, hreadyout is high and the AHB port takes no transfer, so hresetn must be held for at least two hclk cycles. Before that edge hreadyout can still be low, from power-up or when the reset cuts a wait state or the first cycle of an ERROR response. A master may start a transfer on the first rising edge of hclk after hresetn rises, when the register block is still held by its synchronizer. A transfer whose address phase is on edge 1, 2, 3 or 4 after the release waits with hreadyout low until the register block is out of reset and its synchronized view of the dfi_clk domain is current. It is then served as any other, so its data phase ends on edge 6 with OKAY, or on edge 7 after the two-cycle ERROR response. A read returns the register's value at that point (a status word still shows the cleared copy), and a write takes effect. A transfer on edge 5 or later has no wait state.

The block tells a transfer on edge 1 or 2 from one during hresetn only by the edges on which the synchronized reset is still low. hresetn must therefore rise at least the synchronizer's recovery time before edge 1, as it does when it is released just after a rising edge of hclk, as AHB requires. If the synchronizer takes the release one edge later, a transfer on edge 1 is dropped. A transfer that a master presents while hresetn is asserted, against the AHB rule that masters drive IDLE in reset, is dropped, and hreadyout is low for at most two cycles.

Registers
---------

The AHB-Lite slave has zero wait states, apart from transfers in the first cycles after hresetn (section Resets), takes only 32-bit accesses at word addresses, and answers any other size with an ERROR response. An ERROR response is two cycles: hreadyout low with hresp high, then hreadyout high with hresp high. Reads of unused addresses return 0 and writes to them are ignored. A write to a read-only register is ignored with an OKAY response, and bits outside a register's fields read as 0. Configuration registers are copied to the dfi_clk domain only by a transfer. Status registers are copies of dfi_clk state, refreshed continuously by handshake, and are at most 24 hclk plus 24 dfi_clk cycles old. While the register block treats the dfi_clk domain as in reset the copies are cleared, so no count from before that reset is served afterwards (section Resets).

The bound holds at every ratio of the two clocks, because each step of the handshake takes a number of cycles of its own clock. A copy is loaded at most 4 dfi_clk and 6 hclk cycles after it is taken, and the next copy is taken at most 4 dfi_clk cycles after that load. A word read just before the following load is therefore at most 12 dfi_clk plus 12 hclk cycles old, or 15 plus 16 when each of the seven synchronizer passes takes its extra cycle. The rest of the bound is margin.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52524510
     - [7:0] revision (section Revision), [31:8] block identifier 0x525245
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 APPLY: writing 1 starts a configuration transfer. Reads as 1 while a transfer is under way
   * - 0x008
     - STATUS
     - RO
     - 
     - Bit 0 transfer busy, bit 1 dfi_clk domain in reset, bit 2 fatal A, bit 3 fatal B, bit 4 configured A, bit 5 configured B
   * - 0x010
     - WRLAT
     - RW
     - 48
     - [6:0] write data enable latency in DRAM clocks
   * - 0x014
     - RDLAT
     - RW
     - 52
     - [6:0] read data enable latency in DRAM clocks
   * - 0x018
     - PAR_LAT
     - RW
     - 0x0C04
     - [6:0] PAR_LAT_MIN, [14:8] PAR_LAT_MAX, in cycles from the row's pin index to the alert
   * - 0x01C
     - CRC_LAT
     - RW
     - 0x1E10
     - [6:0] CRC_LAT_MIN, [14:8] CRC_LAT_MAX, in cycles from the write command's pin index to the alert
   * - 0x020
     - CRC_PULSE_MAX
     - RW
     - 6
     - [7:0] longest CRC alert pulse in cycles
   * - 0x024
     - SPAN_LIMIT
     - RW
     - 54
     - [6:0] longest span L - s in rows. Values above 54 act as 54
   * - 0x028
     - RETRY_LIMIT
     - RW
     - 3
     - [3:0] retries before the fatal state
   * - 0x02C
     - GUARD
     - RW
     - 49
     - [7:0] guard cycles after the replay
   * - 0x030
     - TRP
     - RW
     - 16
     - [5:0] idle cycles after precharge all
   * - 0x034
     - TRFC
     - RW
     - 296
     - [9:0] idle cycles after each refresh
   * - 0x038
     - TREFI
     - RW
     - 3316
     - [13:0] cycles per owed refresh
   * - 0x03C
     - ACT_GAP
     - RW
     - 6
     - [3:0] cycles from one reopen ACT to the next, at least 1
   * - 0x040
     - REOPEN_WAIT
     - RW
     - 33
     - [5:0] idle cycles after the last reopen ACT
   * - 0x044
     - RD_TIMEOUT
     - RW
     - 64
     - [7:0] longest wait for reads in flight, in cycles
   * - 0x100, 0x200
     - STATUS_A, STATUS_B
     - RO
     - 0
     - [3:0] sequencer state, bit 4 fatal, [7:5] fatal cause (1 retry limit, 2 span too long, 3 span older than the first row, 4 power state change in the span), bit 8 configured, bit 9 OVERFLOW, bit 10 unexpected read data
   * - 0x104, 0x204
     - ALERTS_x
     - RO
     - 0
     - [15:0] parity alerts, [31:16] CRC alerts, each saturating
   * - 0x108, 0x208
     - RETRIES_x
     - RO
     - 0
     - [15:0] retries, [31:16] completed recoveries, each saturating
   * - 0x10C, 0x20C
     - LAST_ALERT_x
     - RO
     - 0
     - [7:0] pin index I, [15:8] s, [23:16] L, bit 24 class (1 parity, 0 CRC), [31:25] pulse width in cycles, saturating at 127. I and s are written at the alert, L as the last rows are accepted, and the class and width when the pulse ends, so a read during a recovery can show the new I, s and L beside the class and width of the alert before

Revision
~~~~~~~~

Each bit of the ID register's revision field is strapped in metal to one of a pair of tie cells, so a metal-only change can alter the revision without a change to the base layers. Bits 31:8 are fixed. The high nibble counts the sets of base layers after the first and the low nibble the metal-only changes on one base.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Revision
     - ID
     - Release
   * - 0x01
     - 0x52524501
     - 2.1, the first base with the straps
   * - 0x02
     - 0x52524502
     - 2.2, a metal-only change of release 2.1
   * - 0x03 to 0x0F
     - 
     - later metal-only changes of release 2.1
   * - 0x10
     - 0x52524510
     - 3.0, the second base
   * - 0x11 onwards
     - 
     - metal-only changes of release 3.0

The sequencer states in STATUS_x are 0 run, 1 drain, 2 rebuild, 3 precharge, 4 refresh, 5 reopen, 6 replay, 7 guard, 8 fatal, 15 not configured. In the cycle in which the configuration arrives, STATUS_x can show bit 8 set while the state still reads 15.

The reset values of the fields that count DRAM time cover the testbench's DRAM at DDR5-8000 and DDR5-6800, and section DRAM times of the sequence gives what you program for other DRAM times. WRLAT, RDLAT, PAR_LAT, CRC_LAT, CRC_PULSE_MAX and RD_TIMEOUT follow the latencies and pulse widths of the DRAM and the PHY at the grade in use, which you program in DRAM clocks or cycles of that grade.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Alert during the drain, or after it up to cycle P - 3 of the precharge-all
     - Absorbed. The precharge-all waits for ALERT_n high again, s and L stay, the alert is not counted or logged, and the retry counter does not change. ALERT_n still low in cycle A + 256 of the try is fatal, cause 2.
   * - Alert from cycle P - 2 of the precharge-all to cycle R - 1, the end of the guard or of the wait for tRFC
     - Retry from the same s and L, counted. Past RETRY_LIMIT, fatal.
   * - REF of the scheduler in rows s to L
     - Replayed in its recorded spacing. sch_x_ready rises no earlier than TRFC - 2 cycles after the replayed REF leaves, also after a retry (section Sequence).
   * - Parity and CRC alerts overlapping
     - ALERT_n is one wire, so they form one pulse, logged by its width. The replay starts at the older span start, and both reaches of the Drain section apply, in every case.
   * - Reads returning during the drain
     - Older than s, or first data slot by A+1, delivered whole. Otherwise, in the parity reach or the write reach, discarded and delivered from the reissue, and outside both, delivered whole, possibly ahead of an earlier read that waits for its reissue.
   * - Read, then a write to its address in the span
     - The read is delivered whole unless it lies in the parity reach or the write reach. The scheduler keeps the write at least PAR_LAT_MAX + 3 rows after the read, so a write after a read in the parity reach is held back by the gate and follows the reissue. A read in the write reach is reissued after its own earlier write, which the replay sends again, so the later write does not change what it returns.
   * - Write, read of its address, CRC alert on the write
     - The read is in the write reach, discarded and delivered from its reissue, which follows the replayed write.
   * - Retry with reissued reads in flight
     - Same reaches, from the pin index of the replayed row or of the idle row of the guard or the wait on the pins, or D + 1 before the replay. Reissues outside both are delivered whole with the reissue flag.
   * - Alert in cycles R to R+2, after sch_x_ready rose at a resume
     - New recovery, with I the index of the idle row on the pins. Reissues in flight are discarded or delivered whole by the reaches from that I.
   * - Alert after configuration, before row 0 reaches the pins
     - I is 0, so s lies before row 0. Fatal, cause 3.
   * - SPAN_LIMIT above 54
     - Acts as 54. An alert with L - s above 54 is fatal, cause 2.
   * - Reads returning after a fatal cause is known
     - Treated as in the drain until the fatal state begins (section Fatal state), then discarded.
   * - Alert while a rank is in self-refresh or power-down since before s
     - Recovery as usual. That rank's chip select stays at its idle level from A+2 to the resume, and it receives no precharge all, refresh or activate.
   * - Alert within tXS of a rank's self-refresh exit
     - Recovery as usual. That rank's chip select stays high, and the sequencer names it only from TRFC + 10 cycles after the row of the exit.
   * - Self-refresh or power-down entry, self-refresh exit, or power-down exit in row I - PAR_LAT_MAX - 1 or later, in rows s to L
     - Fatal, cause 4. This includes a self-refresh exit in a second half in slot 0 of row s.
   * - Power-down exit in rows s to L, older than row I - PAR_LAT_MAX - 1
     - Recovery as usual. The exit is replayed as a NOP with the chip select low, and the sequencer names the rank.
   * - Slot 0 of row s a second half after s moved back
     - That slot leaves deselected in the replay and is left out of the rebuild.
   * - Two activates in one cycle (one per rank)
     - Legal. Both are applied to the live table and both checkpoint writes are kept.
   * - AHB access to a status register while dfi_rst_n is asserted
     - ERROR response from hclk edge 3 (or 4) after the synchronized reset falls until hclk edge 4 (or 5) after D2. An access on an earlier edge is served from the copy taken before the reset (section Resets).
   * - dfi_rst_n pulse of one dfi_clk cycle, at any ratio of hclk to dfi_clk
     - Resets the dfi_clk domain. Status accesses end with an ERROR response in the same window, and the copies read as cleared until the first copy after the reset (section Resets).
   * - AHB transfer on edge 1 to 4 after hresetn rises
     - Waits with hreadyout low, then served. The data phase ends on edge 6 (edge 7 for an ERROR response).
   * - AHB transfer while hresetn is asserted
     - Dropped, with hreadyout low for at most two cycles. AHB masters drive IDLE in reset.
   * - APPLY written while a transfer is under way
     - Ignored. Write it again after busy falls.
   * - APPLY written while the dfi_clk domain is in reset
     - Busy stays set, and the transfer runs once the domain is out of reset.
   * - APPLY with changed values while commands or a recovery are under way
     - The new fields govern from the cycle after the transfer completes, also inside a running recovery, and the outcome is not defined. Apply changed values only while the scheduler sends no commands and both subchannels are in state 0.
   * - Configuration registers written during a transfer
     - The transfer carries the values held when it started.
   * - dfi_rst_n alone in mid-traffic
     - The dfi_clk domain restarts with both ranks awake, configuration is transferred again, then ready rises. hclk registers keep their values. Traffic can restart only when both ranks were awake and past tXS when dfi_rst_n was asserted. Otherwise the DRAM must be initialized again first.
   * - hresetn alone in mid-traffic
     - Traffic continues with the last configuration. Status copies restart from the dfi_clk domain, and err_irq follows the fatal state again.

Rules for the scheduler and PHY
-------------------------------

The engine assumes that the scheduler meets DDR5 timing in what it sends, presents the second half of a two-cycle command in the next slot, sends write data at DFI timing for every accepted write, never has more than SB_DEPTH reads outstanding, and offers again, after the resume, the commands of slots 1 to 3 of a row in which only slot 0 was taken. It assumes that the scheduler takes read data by its tag, since an alert can deliver reads out of order. It relies on DDR5 timing in particular for the spacing of column commands: a write starts at least 8 slots after the previous write and at least 8 slots before the next read. It assumes that the PHY returns eight valid slots for each read enable burst, in order.

A replay sends the span's reads and writes in their original order to memory that already holds the span's executed writes. A discarded read whose reissue follows a later write to its address would return that write's data. The scheduler must therefore not send a write to an address fewer than PAR_LAT_MAX + 3 rows after a read of that address, counted from the row of the read's first half to the row of the write's first half. A write after a read in the parity reach is then in row I + 2 or later, which the gate holds back, and in the replay it follows the reissue. Read-modify-write traffic meets this rule without waiting. The write needs the read's data, which reaches the scheduler at least PAR_LAT_MAX + 5 cycles after the read leaves, so the write leaves at least PAR_LAT_MAX + 8 rows after the read. The precharge all of a recovery is not timed against the write recovery time (tWR) of writes that left before the freeze. Writes at or after s are replayed, and a write older than s left at least SPAN_BACK + WRLAT/4 rows before the precharge all, so the programmed latencies must make that span cover the write's burst and tWR. Of those rows, WRLAT/4 carry the write latency, so 4 x SPAN_BACK DRAM clocks must cover the burst (8 DRAM clocks), tWR and the remainder of WRLAT divided by 4. With the reset values, SPAN_BACK is 34 and covers a tWR of up to 128 DRAM clocks, which are 37.6 ns at DDR5-6800 and 32 ns at DDR5-8000. The rule holds as is at DDR5-8000 while tWR is at most 32 ns, and otherwise PAR_LAT_MAX or CRC_LAT_MAX must be programmed larger.

The scheduler holds a rank's chip select low in every slot while the rank is in self-refresh and high while it is in power-down, as DDR5 requires. A recovery sends no refresh to a rank in self-refresh or power-down, or within tXS of its self-refresh exit, so the scheduler must count the time from the freeze to the resume against the refresh postponement of a rank in power-down or within tXS. The banks of such a rank are neither closed nor reopened, and keep the state they had at s. The scheduler sends a rank only NOPs and deselects until tXS has passed after its self-refresh exit. After dfi_rst_n the scheduler restarts with every rank awake and, unless the DRAM is initialized again, sends PRE all to each rank before any other command, and the DRAM must match that (section Resets).
