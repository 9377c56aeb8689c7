Design review
=============

The plan was reviewed before any design work by reading concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets. A second review of the plan and the requirements added cases 16 to 21, cases 22 and 23 were found while the testbench and the RTL were written, a review of the changed plan added cases 24 to 33, and release 1.1 added cases 34 onward. Case 34 is the fault that release 1.1 mends, cases 35 to 41 come from a review of that change by a reviewer who had no part in it, and case 42 was found by the testbench. Release 2.0, the DDR5-8000 speed grade, added cases 43 to 47 from the review of the plan for that grade, and cases 48 to 50, which were found when every rule of the specification that counts cycles against a DRAM time was checked at 1.000 ns. Release 2.1, which adds spare cells and a revision byte that a metal-only change can alter, added cases 51 to 53 from the review of the plan for it, and case 54 from a review of the revision change by a reviewer who had no part in it. Release 2.2, the first metal-only change on release 2.1, added cases 55 to 59 from the review of the plan for it, and case 60, the reason for the change: case 50's finding and the bench run that shows it. Release 3.0, the second base, added cases 61 to 65 from the review of its plan. Its first part (the folded sources, the bench that the second part is held to, and a baseline layout) covers cases 61 and 65 and gives the baseline that cases 62 to 64 are judged against; the second part, the clock gates and the drop fixes, covers those three. Cases 66 to 74 are faults of release 3.0 at its ports, in the recovery sequencer and the alert locator, that the bench run sequencer shows on release 3.0's RTL, case 75 is a fault at the ports of the RTL with those mends (commit 75bdeac), and case 76 one of the RTL with case 75's mend (commit 98529ad), each shown by the same run. Each row gives the failing case, its severity, the fix that the plan or the specification now carries, and the test or run that covers it. Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rows accepted between the freeze and the fall of ready update the bank table but never leave. A gated activate makes a closed bank look open at s, and a gated activate after a precharge reopens the wrong row. The span limit was measured only to the freeze.
     - serious
     - Every accepted row updates the table and checkpoint at C2. The rebuild and the span limit run from s to L, the last accepted row.
     - Bench run straddle (activates and precharges in the gated rows). Pipeline model.
   * - 2
     - A read in slots 2 and 3 returns from slot 2 of one cycle to slot 1 two cycles later, so the next burst shares a cycle with it, and one tag per cycle labels 160 bits wrongly.
     - serious
     - Tag and reissue flag are given per slot (32 and 4 bits).
     - Bench run parity (read bursts from slot 2 around the alert).
   * - 3
     - The alert gate cleared the data enables of commands that had left about 12 cycles earlier. A write before s lost its data and a read before s never returned, and neither is replayed.
     - serious
     - The gate forces chip selects only. Both enables come from the chip selects that left C3.
     - Bench run parity (writes and reads leaving just before the gate, checked at the DRAM model).
   * - 4
     - Write data follows its command by the write latency, but the replay sent data rows only up to L, so the last writes of the span were written with idle-bus data.
     - serious
     - Write-data rows are replayed from s to D, the end of the drain, which covers L plus the write latency and one burst.
     - Bench run crc (writes in the gated rows).
   * - 5
     - Ready rose right after the replay. A replayed write followed by the scheduler's precharge to the same bank broke write recovery, and an alert caused by a replayed write was mapped onto rows that never held it.
     - serious
     - A programmed guard time after the replay. An alert during recovery or the guard retries from the same s.
     - Bench run crc (a gated write followed by the scheduler's precharge, a CRC error on a replayed write) and run retry (an alert in the guard).
   * - 6
     - A two-cycle command split across rows lost its second half when ready fell between them, and a parity error in a second half at slot 0 of row s was never resent.
     - serious
     - Ready may fall after any row, and the engine then takes the second half alone in slot 0 of one more row. s moves back one row when slot 0 of row s is a second half.
     - Bench run straddle (write and activate across the freeze, span start on a second half). Message model.
   * - 7
     - After dfi_rst_n alone, the dfi_clk copies of latencies and bounds were at reset values, the window index restarted while the macros held old rows, and a span could reach back into them.
     - serious
     - Ready stays low until the configuration is transferred again, s is clamped to the first row recorded since the reset, and an alert that needs an older row is fatal.
     - Bench run resets (dfi_rst_n alone in mid-traffic, a write in the first cycle after, an alert soon after).
   * - 8
     - hresetn alone cleared err_irq and the log while the channel stayed stopped, and a reset during a configuration transfer could load mixed values.
     - serious
     - The fatal state is a dfi_clk level synchronized into hclk, and err_irq follows it. Transfer data has no reset and is loaded only on a complete handshake.
     - Bench run resets (hresetn during a fatal state and during a transfer).
   * - 9
     - A retry rebuilt the bank state from a table that the replay and the reopening activates had changed, and reopened the wrong row.
     - serious
     - The live table and the checkpoint are held from the freeze to the resume.
     - Bench run retry (second alert during the replay of a span with a read, a precharge and an activate to one bank). Pipeline model.
   * - 10
     - The DFI input registers were put on early leaves within the 80 ps skew budget, but the port budgets hold registers on port paths within 30 ps of the mean, and an early clock takes setup from the 377 ps window one for one.
     - serious
     - No useful skew on port registers. Their hold delay is budgeted for a register 30 ps late.
     - Own skew script and the sign-off clock check, from the first clock tree on.
   * - 11
     - With two ranks, two activates in one cycle are legal under tRRD_S, and logging them as errors filled the log.
     - minor
     - No error. The checkpoint's holding register takes the second write, because the next cycle has no activate.
     - Bench run straddle (two activates in one row, one per rank) and run workload.
   * - 12
     - The reset synchronizers need DFFASRHQNx1, which has no scan version, against a rule that every flip-flop is a scan flip-flop.
     - minor
     - They are the only flip-flops outside scan and are bypassed in test mode.
     - Scan shift simulation through every chain, from the first routed netlist on.
   * - 13
     - The alert bound was counted from the sampling edge, one edge later than the pins.
     - minor
     - Counted from the pins.
     - Testbench assertion on the bound, in every run.
   * - 14
     - A sustained 320 bits each way every cycle is not legal DRAM traffic, since the data bus turns around.
     - minor
     - throughput_pct is measured with a PHY model that returns read data regardless of bus direction.
     - Bench run workload.
   * - 15
     - The AHB-Lite port count was given as 98.
     - minor
     - Corrected to 97.
     - None needed.
   * - 16
     - A parity alert can hide an earlier write-CRC failure. The parity span starts after the failed write, the CRC alert is absorbed, and the write is never resent.
     - serious
     - Every alert replays from the older of the parity and CRC span starts.
     - Bench run parity (a parity alert 17 rows after a write whose data fails CRC).
   * - 17
     - A read that follows a CRC-failed write to the same address returns bad data during the drain, and its correct reissue is squashed as already delivered.
     - serious
     - Reads at or after s whose data had not arrived by the cycle after the alert are discarded and delivered from their reissue. Case 23 narrows this to the reads that the alert can have corrupted.
     - Bench run crc (a read 24 rows after a failed write to the same address).
   * - 18
     - The gate forced the other rank's chip select high in the second half of a read or write. A low chip select there is that rank's non-target ODT signal, so the burst lost its termination.
     - serious
     - Slot 0 keeps its chip selects when it is the second half of a command that left.
     - Bench run straddle (write to rank 0 from slot 3 with rank 1's chip select low in the second half).
   * - 19
     - Reads that the DRAM drops after a parity error are answered by the PHY with bus noise, which is delivered, and the correct reissue is squashed.
     - serious
     - The discard rule of case 17, with RDLAT programmed above PAR_LAT_MAX so that such data always arrives after the alert.
     - Bench run parity (reads dropped after a parity error and answered with random data).
   * - 20
     - Legal traffic in which every row ends inside a two-cycle command kept ready from falling, so one parity error became fatal.
     - serious
     - Ready may fall after any row, as in case 6.
     - Bench run straddle (pattern B: every row ends inside a two-cycle command).
   * - 21
     - A recovery sends precharge, refresh and activates to a rank in self-refresh, which wakes it without the scheduler knowing.
     - serious
     - The engine follows self-refresh and power-down per rank from SRE, PDE and the chip-select exits. Every chip select that it drives itself (gate, deselected slots, sequencer rows, fatal state) is at the rank's idle level, low in self-refresh, and a rank in either state gets no precharge all, refresh or activate. An entry or exit in rows s to L is fatal (cause 4), because the DRAM's state after it cannot be known.
     - Bench run limits (a recovery with rank 1 in self-refresh and one with it in power-down, an entry and an exit in the span). Message model.
   * - 22
     - When s moves back onto a row that itself begins with a second half, the replay starts with that orphan second half, and a non-target chip select that was low in it becomes a new command on the other rank.
     - minor
     - s moves back one row only. When the new row s still begins with a second half, the replay sends that slot deselected and the rebuild leaves it out.
     - Bench run straddle (pattern B with the other rank's chip select low in second halves at slot 0, the span start moved back).
   * - 23
     - A read at or after s that is discarded and replayed returns newer data when a later write to the same address in the span had already reached the DRAM.
     - serious
     - Only reads that the alert can have corrupted are discarded, at the first alert and at every retry. These are the reads in the parity reach (row I - PAR_LAT_MAX - 1 or later) and the reads whose latest earlier write to their address lies in the write reach (row s or later and I - CRC_LAT_MAX - 1 or later). Every other read is delivered whole, which can put it ahead of an earlier read that waits for its reissue, so the scheduler takes read data by tag. A write tracker per subchannel finds each read's latest earlier write when the read is accepted. A read in the write reach is reissued after its own write, so it is always right. For the parity reach the scheduler keeps a write at least PAR_LAT_MAX + 3 rows after a read of its address, in place of SPAN_BACK. The message model fails one row closer and passes at that distance, with retries.
     - Bench runs crc (a write, a read of its address and a CRC failure on the write, and a read with a later write to its address outside the parity reach), parity (reads at the edge of the parity reach, and a write exactly PAR_LAT_MAX + 3 rows after a read) and retry (an alert during the replay with reissued reads in flight, one of them with a later write in the span). Message model, and the pipeline model, which fails with either reach left out (*Protocol models*).
   * - 24
     - Rank 1 leaves self-refresh (chip select high from slot 0 of row I-31) and gets only NOPs and deselects while tXS runs. A CRC error on a rank 0 write at row I-25 starts a recovery whose precharge all, refresh and activates reach rank 1 well inside tXS (about 260 cycles).
     - serious
     - The sequencer leaves a rank out, with its chip select high, for TRFC + 9 cycles after the row that sent its self-refresh exit. Its banks are all closed, so skipping it is exact. tXS is derived from TRFC, and TRFC of at least tRFC1 is a programming rule in the specification.
     - Bench run limits (a recovery within tXS of rank 1's exit, and the same with a TRFC small enough that the precharge all names rank 1).
   * - 25
     - dfi_rst_n alone while rank 1 is in power-down or self-refresh. The engine restarts with both ranks awake, so a later recovery sends PRE all with rank 1's chip select low, and the high chip selects during the reset start a self-refresh exit while the scheduler may hold that chip select low. The outcome table promised that traffic restarts.
     - serious
     - The engine and the scheduler restart with every rank awake. The system must initialize the DRAM again after dfi_rst_n unless both ranks were awake, and past tXS, when it was asserted.
     - Specification text only. Bench run resets keeps both ranks awake at every dfi_rst_n.
   * - 26
     - Rank 1 leaves power-down at row I-20 (chip select low with NOP) and a rank 0 write at row I-28 fails CRC. The exit lies in s to L, so the alert was fatal, although no parity error reaches back to the exit and its replay is a NOP to an awake rank.
     - serious
     - A power-down exit older than row I - PAR_LAT_MAX - 1 is not fatal and is replayed as a NOP with the chip select low. The alert locator keeps the last power-down exit apart from the other power state changes and compares its row with I - PAR_LAT_MAX - 1, taken at the alert. Entries, self-refresh exits and later power-down exits stay fatal.
     - Bench run limits (power-down exits at rows I-31, I-20 and I-14 recover, one at I-13 is fatal with cause 4).
   * - 27
     - The cycle in which the fatal state begins was not given, so returning reads, sch_x_rddata_valid, credits and err_irq could stop when a cause is first known or only at the rebuild.
     - minor
     - The specification gives the first fatal cycle for each cause, as the RTL has it, and the drain rules up to that cycle.
     - Bench run limits (causes 2, 3 and 4, with and without the extra row) and run retry (cause 1).
   * - 28
     - The freeze and case 18 said that a forced high chip select would start a command on the other rank. The low chip select of the other rank in a second half is its non-target ODT signal, and whether cause 4 looks at a second half in slot 0 of row s was open.
     - minor
     - Commands state that a second half starts no command. The gate spares slot 0 to keep the termination, and the replay deselects a second half in slot 0 of row s because the other rank would take its low chip select as a command. Cause 4 counts that slot, where only a self-refresh exit can fall.
     - Specification text only. Bench run straddle keeps covering both slots.
   * - 29
     - With PAR_LAT_MAX 8 and CRC_LAT_MAX 40, a write from slot 3 of row I-41 fails CRC and a read of its address in row I-15 returns data from A+2 on. Only the move back of s from I-40 to I-41 puts the write in the write reach, and that move back depends on a row 41 back, while the specification had the windows read only after the drain. An engine that takes s = I-40 delivers the read whole with bad data. The test for reads older than s has the same gap when PAR_LAT_MAX is at least CRC_LAT_MAX.
     - serious
     - The specification states that a flag per index, written when the row is accepted, tells whether slot 3 started a two-cycle command, so that s with its move back is known by A+2, and that the test for reads older than s and the write reach both use it. The alert locator already keeps these 128 flags per subchannel and the scoreboard already takes s from it, so the RTL is unchanged.
     - Bench run crc (PAR_LAT 0x0804, CRC_LAT 0x2810, the write from slot 3 of row I-41 failing CRC with its alert 40 cycles after the second half, the read of its address in row I-15 with data from A+2 on, which must be discarded and delivered from its reissue after the replayed write). Bench run parity (PAR_LAT_MAX 24 and CRC_LAT_MAX 16, so that SPAN_BACK + WRLAT/4 still covers the write burst and tWR, a read from slot 3 of row I-25 whose second half fails parity with latency 24, so that s moves back to I-25, which must be discarded and not delivered as older than s).
   * - 30
     - SPAN_LIMIT is a 7-bit field and nothing enforced the rule that it be at most 54. With PAR_LAT_MAX 4, CRC_LAT_MAX 60 and SPAN_LIMIT 70, a write in row I-60 fails CRC and a read of its address in row I-7, 53 rows later, lies outside the parity reach. The tracker looks back 52 rows only, finds no write, and the read is delivered whole with bad data.
     - minor
     - The alert locator compares L - s with the smaller of SPAN_LIMIT and 54, so such an alert is fatal with cause 2. Until cycle F the drain rules still deliver reads, so the scoreboard counts a read that lies 53 or more rows after the start of the write reach as in that reach, whether or not the tracker found a write. This happens only in a recovery that is fatal. The locator gains 6 flip-flops per subchannel.
     - Bench run limits (SPAN_LIMIT 70, PAR_LAT_MAX 4 and CRC_LAT_MAX 60, the write in row I-60 failing CRC and the read of its address in row I-7 with its first data slot in A+2: fatal with cause 2 at A+6, and the read is not delivered. The same with SPAN_LIMIT 70 and CRC_LAT_MAX 50, where L - s is 54: the recovery resumes and the read, 43 rows after its write, is discarded and delivered from its reissue).
   * - 31
     - The outcome row for a read followed by a write to its address in the span delivered the read whole unless it lay in the parity reach. The Drain section also discards it in the write reach. W0 writes X in row I-40 and fails CRC, R reads X in row I-15 and W1 writes X in row I-4. By the Drain section R is discarded and reissued after the replayed W0, which is right, and by the table it was delivered whole with bad data.
     - minor
     - The outcome row now reads "unless it lies in the parity reach or the write reach" and says why the later write does not change the reissue of a read in the write reach.
     - Bench run crc (W0, R and W1 as above with PAR_LAT 0x0804 and CRC_LAT 0x2810, so that W1 is exactly PAR_LAT_MAX + 3 rows after R: R is discarded and delivered from its reissue with the data of W0, and W1's data is in the DRAM at the end).
   * - 32
     - I was not defined for a new alert while no recorded row is on the pins, in cycles R to R+2 after sch_x_ready rises at a resume and in the first cycles after configuration. For an alert in R+1 one reading gives I = D + 1, which breaks the premise L >= I + 4 of the 52-row bound of the write tracker, and another gives I = D - 2. After configuration one reading gives I = -2 and the other none.
     - minor
     - The specification defines I in these cycles as the RTL has it: D + 1 from the precharge-all to the first replayed row, in the guard and in cycles R to R+2, and 0 after configuration until row 0 reaches the pins, which makes such an alert fatal with cause 3. It gives both reaches for an alert in R to R+2. The tracker bound in the plan now rests on L >= I + 1 and on the parity reach, since the tracker matters only for reads outside it, and holds with this I. The RTL is unchanged.
     - Bench run retry, with WRLAT 8 and a GUARD short enough that reissues are still in flight at the resume. An alert in each of cycles R, R+1 and R+2 must log D + 1 in LAST_ALERT_x. A reissue in row D - PAR_LAT_MAX and one outside the parity reach whose latest earlier write lies at the start of the write reach (the later of s and row D - CRC_LAT_MAX) must be discarded and delivered from the new replay, and a reissue one row outside each reach must be delivered whole. Bench run resets (an alert in the first cycles after configuration, fatal with cause 3 and LAST_ALERT_x showing 0).
   * - 33
     - The changed plan still named a utilization of 52% at floorplan as a target that the floorplan check holds, while the write tracker and the rank power states add about 1,900 flip-flops and their logic to the frozen outline, which gives about 57% to 59% by estimate.
     - serious
     - The plan now gives 52% as the utilization at RTL freeze, which fixed the outline, and the utilization after the change (60.2% at floorplan, 65.7% after routing), with a ceiling of 62% at floorplan. The floorplan check holds the core to the frozen outline and the utilization to that ceiling.
     - The floorplan check in CI, and its failing case with shortened rows. Run r16.
   * - 34
     - A dfi_rst_n pulse of one dfi_clk cycle that falls just after a rising edge of hclk keeps the synchronized reset low for 2.38 ns with no hclk edge in it, so the two-flip-flop synchronizer on hclk misses it. The hclk side then neither refuses status accesses nor clears the copies, and serves ALERTS_A from before the reset. With hclk 8 times slower than dfi_clk, four of five such pulses were missed.
     - serious
     - Release 1.1: the synchronized dfi_clk reset sets a reset synchronizer on hclk (u_dfi_reset_hclk) asynchronously, which only two hclk edges after the reset release, ahead of the existing synchronizer. The specification gives the window of refused accesses at any ratio.
     - Bench runs resets,short_reset at dfi_clk 1.176, 2.0 and 2.6 ns with hclk 2.5 ns and at hclk 9.408 ns, which fail on release 1.0's RTL (run r21).
   * - 35
     - dfi_rst_n falls 0.3 ns before hclk edge 424 and stays low. Status accesses with address phases on edges 424 and 425 end with OKAY and return a word taken before the reset, while the table said ERROR for any access while dfi_rst_n is asserted, and the Registers section said that the copies are cleared while the domain is in reset.
     - minor
     - The specification gives the window from hclk edge 3 after the synchronized reset falls, says that an access before it is served from the old copy, and ties the cleared copies to the window. Refusing earlier would put the asynchronous reset into the path of hresp.
     - Bench run resets (status accesses on each edge after the fall, served on edges 1 and 2 and refused from edge 3).
   * - 36
     - dfi_reset_held_n falls 50 ps before hclk edge 1 and the first synchronizer flop resolves to 1 there, so the register block sees the reset from edge 4, one edge later than the text said.
     - minor
     - The window starts on edge 3, or on edge 4 when edge 1 falls within the synchronizer's setup time, as its end does at D2.
     - Specification text only. The zero-delay bench always shows edge 3.
   * - 37
     - During hresetn the dfi_clk side waits in REQUEST with a word taken before or during it. After hresetn, hclk acknowledges and loads that word, so the first copy read after a hresetn of 2.5 us is 2,516 ns old against a bound of 88 ns. Release 1.0 has the same fault.
     - serious
     - The dfi_clk side takes the status word in every cycle of IDLE and REQUEST until it sees the acknowledge, so a request that waits out hresetn carries a current word. The ECO ties the input from status_state[0] of each take gate.
     - Bench run resets (the first status word after a long hresetn in mid-traffic, and after a hresetn that outlasts a dfi_rst_n, within the age bound).
   * - 38
     - The table row for a one-cycle pulse gave ERROR until hclk edge 4 after D2, without the edge-5 case that section Resets allows when edge 1 falls within the setup time.
     - minor
     - The row refers to the window of section Resets with both cases.
     - Specification text only.
   * - 39
     - D2 was the second rising edge of dfi_clk after dfi_rst_n rises. When dfi_rst_n rises within the recovery time of the first synchronizer flop, the synchronized reset rises after the third.
     - minor
     - D2 is the edge after which the synchronized reset is high, the second or, in that case, the third.
     - Specification text only. The bench releases dfi_rst_n away from the recovery time.
   * - 40
     - A glitch that sets the second synchronizer flop but not the first and ends 30 ps before a dfi_clk edge lowers the synchronized reset only up to that edge, within the setup time of the registers, so some registers reset and others do not.
     - minor
     - The specification calls a pulse that does not span a rising edge of dfi_clk a glitch, says that it may reset part of the domain, and requires a full reset after it.
     - Specification text only. Zero-delay models cannot show a setup miss.
   * - 41
     - Two sentences of the Resets section described release 1.0's fault, which cannot be verified against the block.
     - minor
     - They moved to the README and the integration notes.
     - Specification text only.
   * - 42
     - A STATUS read with its address phase on hclk edge 4 after D2 reads bit 1 as 0, while a status-register access on the same edge ends with ERROR, because the data phase ends one edge later.
     - minor
     - The specification counts ERROR by address phase and STATUS bit 1 by data phase.
     - Bench run resets,short_reset (STATUS bit 1 read in the data phases ending on each edge of the window).
   * - 43
     - The DDR5-8000 budgets were scaled with the period without a source. With the stated 764 ps, a DFI path keeps 1,000 - 764 - 35 = 201 ps inside the block, while release 1.0's layout uses 298 ps of its DFI output window (377 ps less +79.0 ps, run r19). Scaling every figure would also turn the PHY's 30 ps hold into a kinder 25.5 ps, and the scheduler needs no cut, because release 1.0's layout keeps +101 ps on its outputs and +125 ps on its inputs at 1,000 ps with the stated 530 ps (r19 less 176 ps).
     - serious
     - The plan states the DFI budgets of 650 ps as an assumption that rests on the PHY's retiming stage keeping its 65% share of the period, which the PHY's DDR5-8000 figures must confirm before the chip uses the grade. Each minimum takes the stricter of the stated and the scaled figure (34 ps least input delay, -30 ps least output delay), and the scheduler keeps 530 ps at both grades.
     - Sign-off of ``signoff/rre_8000.toml`` on the release layout (runs r26 and r28, SIGNOFF PASS). The DFI budget assumption in the plan (section Speed grades), the specification (section Port timing) and the integration notes (section Speed grades).
   * - 44
     - The engine leaves a rank out of the sequencer rows for TRFC + 9 cycles after the row of its self-refresh exit, which covers tXS (tRFC1 + 10 ns) only where 9 cycles cover 10 ns, at 850 MHz and below. At 1,000 MHz with TRFC equal to tRFC1 in cycles and the exit in slot 3, the first row that can name the rank leaves TRFC + 9.25 ns after the exit, up to 0.75 ns inside tXS.
     - serious
     - No RTL change. The specification states one programming rule for both grades: TRFC cycles cover tRFC1 and TRFC + 9 cycles cover tRFC1 + 10 ns, which makes TRFC at least tRFC1 in cycles at DDR5-6800 and at least tRFC1 in cycles plus 1 at DDR5-8000. A longer TRFC only lengthens the idle time after each refresh of a recovery and the time in which the rank is left out.
     - The programming rule in the specification (section Self-refresh and power-down), repeated in the integration notes. No bench run, because the RTL does not change. The bench counts the rule in rows, as TRFC + 9 cycles, and cannot see it.
   * - 45
     - The 2% static drop is shared between the block and the chip, and the chip was told that it keeps the rest of the released block's share. At 1,000 MHz the macros draw 1.42 and 0.48 mW in place of 1.2 and 0.4 mW and the cells switch 1.176 times as often, so the block's drop rises, to about 1.2% when r19's 1.02% on VDD is scaled with the frequency, and the chip's share shrinks.
     - minor
     - The block's limit stays the specification's 2% per rail. The drop analysis of DDR5-8000 takes the faster grade's macro power, and the integration notes give the block's drop per rail at each grade, so that the chip can rebalance its share.
     - The IR-drop check of ``rre_8000`` (run r26: VDD 1.19%, VSS 1.10%, against 1.02% and 0.93% at DDR5-6800). The integration notes' drop per rail of each grade.
   * - 46
     - Nothing held the claim that the new layout takes release 1.1's place. The die-area goal alone passes another shape of the same area, or moved pins. The rebuilt clock trees also move the mean clock arrival that the chip balances its own trees to, by an estimated 20 ps at FF with faster buffers.
     - serious
     - Both sign-off configurations keep ports, pins, pin order and outline frozen against the floorplan of release 1.0, whose pins release 1.1 kept. The floorplan places the pins from a pin table taken from that floorplan. The plan no longer claims an equal clock arrival, and the integration notes give the new mean arrival at each corner with the new timing models.
     - The frozen check (ports, pins, pin order, outline) of ``signoff/rre.toml`` and ``signoff/rre_8000.toml`` against the floorplan of release 1.0, built from its commit c2abd1a by ``make footprint``, which failed in a trial run on 1,265 pins whose shapes were 1 nm off and passed in r26 and r28. The pin table ``flow/rre_pins.tsv`` that the floorplan places pins from. The integration notes' new clock arrival per corner.
   * - 47
     - The paths out of the SRAMs were taken as about even at 1,000 ps. The worst of them in release 1.0, the command window's read into the tXS counter of the rank state, keeps +165.1 ps at 1,176 ps (r19) and would be about 11 ps short at 1,000 ps, and low-VT cells do not speed up the macro's own access.
     - minor
     - The plan lists the paths out of the SRAMs among the paths to close at DDR5-8000, by the logic that follows the macro, or by an RTL change with the report that shows it.
     - The first look at placement, run r25, with the worst path of each class.
   * - 48
     - The specification gave GUARD no DRAM time, although the scheduler's counters take every replayed command as long past. With GUARD 2, which it allowed, a write in row L and the scheduler's precharge to its bank in the first row after the resume, the precharge can leave as little as 4 x 2 + 18 = 26 DRAM clocks after the write's last data slot, against tWR (100 DRAM clocks in the testbench's DRAM). At DDR5-8000 the reset value 40 covers 44 ns in place of 51.7 ns.
     - serious
     - The specification (section DRAM times of the sequence) requires that GUARD + 4 cycles cover tWR + tRP, which a write with auto-precharge needs before the next activate to its bank, and that GUARD + 9 cycles cover tRAS, unless the scheduler keeps away from the banks of the last replayed rows for that time. It gives the value to program at DDR5-8000.
     - Specification text only. The testbench's configuration checks do not include GUARD, and its DRAM model times tWR, tRP and tRAS in DRAM clocks, which are the same at both grades.
   * - 49
     - The specification required only that ACT_GAP be at least 1. With ACT_GAP 1, banks of one bank group reopened in turn get activates 4 DRAM clocks apart, inside tRRD_L, and five banks of a rank get five activates within 16 DRAM clocks, inside tFAW.
     - minor
     - The specification requires that ACT_GAP cycles cover tRRD_L and four of them tFAW, and gives the outcome of the reset value 5 at each grade (20 DRAM clocks, 5.0 ns at DDR5-8000).
     - Specification text only. The testbench's DRAM model does not time tRRD or tFAW.
   * - 50
     - The reset values of the sequence fields are cycle counts chosen with the testbench's DRAM at DDR5-6800 and cover 15% less time at DDR5-8000. There TRP puts as little as 13.75 ns between a precharge all and the next activate of the rank, REOPEN_WAIT 28 ns between the last reopening activate and a replayed precharge, and TRFC 250 ns after each refresh, while the DRAM's tRP, tRAS and tRFC1 are times in ns. The rule for TRP stood only in the integration notes.
     - minor
     - The reset values stay. The specification says how a time in ns becomes a count, and gives for TRP, TRFC, TREFI, ACT_GAP, REOPEN_WAIT and GUARD the DRAM time that each covers, the time of its reset value at each grade and what to program at DDR5-8000. It also gives the outcome at DDR5-8000 of the other rules that count cycles against DRAM times (the write tracker's 52 rows, tXP, SPAN_LIMIT, and SPAN_BACK against tWR).
     - Specification text only. The bench's DRAM model counts these times in DRAM clocks, the same at both grades, so no bench run can see the grade.
   * - 51
     - The revision is meant to be changed after masks by moving a strap, but synthesis removes the unused tie, flattens the wrapper and folds the constants into the ID item of the read multiplexer. Bits 1 to 7 vanish and bit 0 becomes a term of the address decode. The layout's repair also merges tie cells that stand close together.
     - serious
     - Synthesis keeps both ties of every pair, and keeps the wrapper as a module of its own with its ports, so that nothing passes its border. The flow places the 16 ties FIXED in abutting pairs and sets them and the bit nets dont_touch.
     - The spare check (``make check-spares``), which finds each bit net driven by a tie with its complement beside it and reads the byte 0x01, on the placed layout of run r29 and on the final layout in ``make signoff``. ``make check-revision-strap``, a gate-level simulation of the layout's netlist, which reads 0x52524501, and of a copy with the strap of bit 1 moved, which reads 0x52524503. The equivalence check of the synthesized netlist, which passes, and fails on a copy with bit 1 moved (difference at hrdata[1]).
   * - 52
     - The spare flip-flops were to be left without dont_touch for the tree builder, with their outputs open. The repairs of placement, the clock tree and routing size, remove and rebuild cells that nothing reads, so about 220 flip-flops could vanish or change without a report.
     - serious
     - Every spare is set dont_touch as soon as it is wired. The mark would be lifted around the tree build only if the tree builder refused dont_touch sinks, and it does not refuse them, so the mark stays on.
     - The flow's count of spares by master after placement, the clock tree, the repair on the global routes and fill, which stops on a loss, a changed master, a move or a released mark. The spare check's count, and its check that each spare flip-flop's clock is on its region's tree. Run r29, in which the tree builder took every spare flip-flop as a dont_touch sink (282 spare flip-flops on 121 leaf nets).
   * - 53
     - A uniform 15 um grid puts its islands into the macro halos and none into the 8 um channels, whose window registers and pin logic then lie 25 to 40 um from an island against the planned 11 um.
     - minor
     - A column of islands runs down the middle of each channel and of the strip in front of the first macro column, and the grid covers the rest.
     - The spare check's largest distance from a standard cell to an island's centre (run r29: 10.59 um at placement, limit 11 um).
   * - 54
     - An independent review of the revision change found that the gate-level check moved the strap of bit 1 only, and that the script that moves a strap could not tell which bit a net feeds. With the tie names of bits 1 and 2 swapped it moved bit 2's strap and passed. Its testbench also accepted a malformed expected ID, and the checks' simulations had no time limit.
     - minor
     - The check moves each of the eight straps in turn in its own copy of the netlist and expects the ID with that bit inverted. The testbench takes exactly eight hex digits, and fails on an X or Z in the read data. The script states the direction of the move and fails where the strap already stands there, on a missing file and on an output that would overwrite its input. The checks' simulations run under a time limit.
     - ``make check-revision-strap`` (nine reads of the ID) and ``make check-revision-strap-selftest``, in the own checks of ``make signoff``. The review also moved each bit by hand on the placed netlist of run r29 and the final netlist of run r30 and read the eight changed IDs.
   * - 55
     - The plan kept the masks from V4 and M5 upward, but each touched net is rerouted whole. Three of the D nets that lose or gain a register already run on M5 to M7 in release 2.1 (hwdata bit 8's reset-0 net has a 50 um trunk on M5 and M7), and so does the reset net that the spare gate takes, so the frozen layer check would fail and the hand-off's list of masks would be false.
     - serious
     - The frozen layers are the base layers and V7 to M9, above the signal routing. Every other net is held while the touched nets route, and a per-layer comparison of the two GDS lists the masks that changed for the hand-off.
     - The frozen check of ``rre_metal`` and ``rre_metal_8000`` (placement, base layers, clock tree, ports, pins, pin order, outline, and V7, M8, V8 and M9 unchanged; run r35). ``make check-masks``, which lists M2 to M7 and V1 to V6 as changed, and its self-test, in which a GDS with one M8 stripe moved and one with a macro moved fail (run r34).
   * - 56
     - The run at 1.000 ns was to time the DRAM in ns from its DDR5-6800 clock counts, but the bench's traffic, responder and rules space their own commands with the same counts. At 250 ps a DRAM clock, its row misses put PRE and ACT 13.5 ns apart against 15.9 ns, so the run would fail on the patched copy as well.
     - serious
     - In that run the responder, the traffic of the run and the rules take every count times 1.176, rounded up (tRCD 62, tRP 64, tRAS 132, tWR 118 DRAM clocks), so release 2.1 fails only on the sequencer's own rows.
     - The test grade_8000 of the patched bench, in the run ``+test=latencies,registers,grade_8000 +period_ns=1.0``: it fails on release 2.1's RTL on the sequencer's rows alone (run r33, ``make eco-bench-before``) and passes on the patched copy in both simulators and on the changed layout's netlist (runs r34 and r35). Its traffic is directed rows; the bench's pattern generators keep their DDR5-6800 counts and are not used in it.
   * - 57
     - The DRAM model had no tRFC1, tRRD_L or tFAW, and its tXS check followed the programmed TRFC + 9, so the TRFC and ACT_GAP changes went untested. The planned TRFC of 295 also failed the plan's own rule: 250 + 9 cycles cover 304.6 ns at DDR5-6800, and 295 cycles + 9.25 ns are 304.25 ns.
     - serious
     - TRFC becomes 296 (5 flipped bits in place of 7). The run checks tRFC1 after each refresh, tXS after a self-refresh exit, and tRRD_L and tFAW between activates against figures typed into the bench (294, 304.6, 5.88 and 23.52 ns).
     - The test grade_8000, with a case for each time: on release 2.1's RTL it reports tRP, tRRD_L, tFAW, tRAS, tRFC1, tWR + tRP and tXS (run r33). ``make eco-bench-selftest`` at commit 745f39c set TRFC 295 in the patched copy, and the test fails on tXS by one DRAM clock (1,218 against 1,219).
   * - 58
     - Every spare, the islands' tie nets, the revision ties and the bit nets are dont_touch in release 2.1, and the database refuses to connect or disconnect their pins, so the script would stop at its first reconnect. Holding the other nets as special wiring crashes when done from the database rather than from the DEF.
     - serious
     - The script lifts the mark only on what the bit table uses, reconnects it and sets it again. The change routes in a scratch session read from the DEF, and its wiring is spliced into the patched DEF, from which the database, parasitics and GDS are written; the base's marks are set again on the same objects.
     - The change's log, which lists each pin moved and each mark (run r34), and its spare count after each step (1,974 spares, none released or moved). The spare check on the changed layout with the bit table, whose bad input moves the used NOR2's input and fails.
   * - 59
     - The plan said the old values break tRCD, which REOPEN_WAIT 28 covers at DDR5-8000 against the bench's 15.3 ns, and left out tRRD_L, tFAW and tWR + tRP, which ACT_GAP 5 and GUARD 40 do break.
     - minor
     - The list reads tRP, tRAS, tRRD_L, tFAW, tWR + tRP and tRFC.
     - The specification (section History of the reset values) and this table. Run r33 reports each of them on release 2.1's RTL and none for tRCD.
   * - 60
     - Case 50 left the reset values of the sequence as chosen at DDR5-6800 and fixed the finding in the specification alone. A system at DDR5-8000 that programs only the latencies then gets a recovery that breaks tRP, tRAS, tRRD_L, tFAW, tWR + tRP, tRFC1 and tXS.
     - serious
     - Release 2.2 gives TRP, TRFC, ACT_GAP, REOPEN_WAIT and GUARD reset values that cover at DDR5-8000 what the old ones cover at DDR5-6800, and the revision 0x02, by a metal-only change of release 2.1. The dfi_clk side's copy of the configuration keeps its reset constant, because it is loaded only with cfg_valid by a complete transfer.
     - Run r33: the test grade_8000 fails on release 2.1's RTL with 56 mismatches, and passes on the patched copy. Sign-off of ``rre_metal`` and ``rre_metal_8000`` (run r35), whose bench, gate-level, equivalence and RTL checks run the patched copy.
   * - 61
     - The status copy is cleared on an hclk reset and while its subchannel is not running, and the configuration copy loads its reset constant in reset. A clock gate opened by the load alone stays closed through both, so after dfi_rst_n alone the recovery count still reads its old value for at least 16 dfi_clk cycles plus a handshake, and after hresetn alone an access on hclk edge 6 returns the old count against the specification's cleared copy. The status words are refreshed in about half the cycles by design, not once per transfer.
     - serious
     - Each register gate's enable is the OR of every condition that changes the register: its load, its clears and its resets. The saving is about 0.5 mW at DDR5-8000.
     - Bench runs dfi_reset_reads and hreset_reads (each reset alone in mid-traffic after counted recoveries, every status word read from the first hclk edge that the specification serves, cleared values checked), reset_config (a configuration written while dfi_rst_n holds the dfi_clk domain and one applied after it, each used by a recovery) and long_idle (recoveries that reopen banks from the checkpoint after 3,000 rows without an activate). Each fails on its bad input in ``make bench-selftest``: a status copy kept over a dfi_clk reset, one that ignores its hclk clear, a configuration copy that keeps a stale word, and a checkpoint macro woken a cycle late. They run on the RTL in both simulators and on the final netlist in sign-off's gate-level check (run r37).
   * - 62
     - A clock gate in series in the macro wrapper leaves the clock tree stage with no sink under the macro's clock net, and if kept in series adds about 35 ps at SS to the latest sink: insertion about 327 ps against the 330 ps ceiling, skew about 73 ps against 80 ps. 122 of 946 macro input pins have less than 25 ps of hold at FF.
     - serious
     - The gate takes the place of the leaf buffer in front of the macro, so the macro's arrival, insertion and skew stay as in release 2.1, and the tree stage finds the gate's output as the macro's net.
     - Runs r42 and r45: the clock tree own check gives dfi_clk insertion 287.0 ps and skew 35.3 ps at SS in r42 (290.6 and 33.2 ps in r45, 181.8 and 29.0 ps at FF) (r37: 286.5 and 31.8 ps), 176.5 and 25.3 ps at FF, and the macros' clock arrival from 266.9 to 285.4 ps at SS, mean 276.9 ps (274.4 ps on r37's layout, read by the same check). The own report of hold at FF on the macro pins (``make report-macro-hold``, in the own checks) reads 16.6 ps at worst, with 64 of 946 pins below 25 ps (51 on r37's layout by the same report). The tree stage fails when a macro's clock net has no gate for a driver or the gate drives more than its macro.
   * - 63
     - The drop peaks are single rows at large clock buffers on row ends beside halos, not whole channels: 10.5 mV on one row with about 5 mV 0.54 um above and below, and a BUFx24 at (75.5, 68.6) um reading 7.8 mV on both rails outside any channel. Channel straps and the checkpoint gate do not reach them.
     - serious
     - Every large clock buffer and leaf-driving gate stands within a few um of a via stack to M5 and up, or off row ends beside halos. The whole map is judged, with channel straps only if still needed.
     - Runs r41, r42 and r45: with the placement rule of ``flow/clock_drivers.tcl`` alone the peaks moved to the channel rows' west ends (r41: 1.03% VDD, 0.94% VSS at DDR5-8000, none at a large clock buffer), and with the channel straps the sign-off reads 0.814% on VDD and 0.837% on VSS at DDR5-8000 and 0.708% and 0.713% at DDR5-6800 (r42), and 0.844% and 0.884% at DDR5-8000 in r45, with peak lists and tile maps of ``scripts/drop_peaks.py`` in ``runs/r45_record/``. The floorplan check in CI and the own check ``check-clock-drivers`` fail on a gate moved to a row end beside a halo (bad input ``clock_driver_misplaced``).
   * - 64
     - The savings were overstated. The configuration and status flops save about 0.5 mW at DDR5-8000, smaller tree drivers at most about 0.65 mW because most of the tree's power switches its loads, and BUFx8f is not a kit cell. The sum is at most about 5.1 mW, and the 90.39 mW of release 2.1 moves when the bench's traffic changes.
     - serious
     - The power goal is at least 4.0 mW below the baseline of the folded sources at DDR5-8000, set from that baseline's breakdown.
     - The baseline sign-off r37 with the power breakdown by class and unit at both grades (``scripts/power_breakdown.py``); the goal ``power_mw`` at most 86.24 in ``signoff/rre_8000.toml``, met with 85.01 mW in run r42 and 85.15 mW in run r45 (macros -4.41, flip-flops -0.44, tree -0.24, other logic -0.34, gates +0.25 mW); the register gates saved 0.48 mW (config copy, held status words and status copy of both subchannels, 0.79 to 0.31 mW), the smaller tree drivers 0.24 mW.
   * - 65
     - ``make signoff`` still ended with release 2.2's change: its patch no longer applies to the folded sources, its table check rebuilds a different table, and its configurations freeze against release 2.1's layout, so release 3.0 could never pass.
     - serious
     - Release 2.2's patch, table and configurations leave the main line and stay at its commit. The change's steps stay, driven by a base, a patch and a table, and the strap check reads 0x10.
     - ``make signoff`` in the working folder (run r37) and from a fresh clone (run r38), each with SIGNOFF PASS at both grades and the own checks. The change's steps with release 2.1's layout rebuilt from its commit and release 2.2's patch and table from commit 745f39c (run r39) rebuilt release 2.2's table row for row, its 26 rewired nets and spares, hold +27.0 ps on the rewired pins, and the own checks and mask comparison of the change. The mask comparison and the spare check with a table keep their bad inputs in ``make signoff`` on the new layout.
   * - 66
     - An alert sampled in cycle R - 3, R - 2 or R - 1, in the last cycles of the guard, started a new recovery instead of a retry: uncounted, from a later s and with a different set of banks reopened. With CRC_LAT equal to PAR_LAT its span passed L and the rebuild walked old rows of the window. An alert in R - 1 let ready rise for one cycle.
     - serious
     - The recovery takes retries until ready rises, and ready rises only after a cycle in which ALERT_n was sampled high, so the last guard cycle keeps it low. The resume's counters change when ready rises.
     - Bench run sequencer, case 1 (alerts in R - 3 to R - 1 and R - 4, each a retry). On release 3.0's RTL the first of them reopens no bank where bank 15 was due (run r47).
   * - 67
     - A span that reached back over a resume replayed row L of the earlier recovery and the row accepted at the resume D + 1 - L rows apart, because the index stood still from the drain to the resume. A PRE legal on the pins then broke tRAS in the replay.
     - serious
     - The index advances again from the cycle in which row D leaves and records the idle rows of the guard and of cycles R to R + 2, stopping at s + 128 while a retry can still come. I in those cycles is the recorded row's index.
     - Bench run sequencer, case 2 (ACT in row L, PRE in the row accepted at the resume, alert in R + 1). On release 3.0's RTL the replay sends the PRE 36 DRAM clocks after the ACT, against tRAS 64 (run r47).
   * - 68
     - The precharge-all and the reopen of a recovery could come within tRFC of a refresh that left before the alert, and a retry's precharge-all within tRFC of a refresh of the try before.
     - serious
     - The precharge-all leaves no earlier than TRFC + 1 cycles after the last row with a refresh on the pins.
     - Bench run sequencer, case 3. On release 3.0's RTL the precharge-all reaches rank 1 493 DRAM clocks after its REF, against tRFC1 of 1,000 (run r47).
   * - 69
     - The precharge-all of a recovery or a retry could come within tRAS of an ACT that left just before it, with short latencies or after a reopening ACT of the try before.
     - serious
     - The precharge-all leaves no earlier than REOPEN_WAIT + 1 cycles after the last row with an ACT on the pins. REOPEN_WAIT already covers tRAS.
     - Bench run sequencer, case 4. On release 3.0's RTL the precharge-all follows an ACT by 100 DRAM clocks, against tRAS 120 (run r47).
   * - 70
     - A retry whose gate fell on a refresh row counted that refresh as sent, so the recovery resumed with fewer refreshes than owed.
     - serious
     - A refresh row counts as sent only once it leaves ungated.
     - Bench run sequencer, case 5 (TREFI 40). On release 3.0's RTL the retry sends 1 refresh where 2 are owed (run r47).
   * - 71
     - A retry alert sampled in cycle X - 6 met the start of the replay sweep, which then left unheld during the retry's drain, with no precharge-all or reopen before it.
     - serious
     - A retry holds the sweep that the reopen step starts in the same cycle.
     - Bench run sequencer, case 6. On release 3.0's RTL a chip select is low 18 cycles after the alert (run r47).
   * - 72
     - In the fatal state the write-data stages stopped while the enables of writes that had left went on, so the DRAM wrote stale data.
     - serious
     - The write-data stages run in the fatal state.
     - Bench run sequencer, case 7 (WRLAT 40, cause 3). On release 3.0's RTL the DRAM model receives write beats that are not their own (run r47).
   * - 73
     - With CRC_PULSE_MAX 255 a pulse longer than 255 cycles counted as CRC, because the width counter stops at 255.
     - minor
     - A flag marks a pulse that outgrew the counter, and such a pulse is parity.
     - Bench run sequencer, case 8. On release 3.0's RTL the 256-cycle pulse counts as CRC (run r47).
   * - 74
     - ALERT_n held low from a retry, or from an alert absorbed after the drain, left the subchannel waiting in the drain or before its precharge-all for as long as it stayed low, with no fatal state or report.
     - serious
     - ALERT_n still low in cycle A + 256 of a try makes the subchannel fatal with cause 2 in cycle A + 258.
     - Bench run sequencer, case 9. On release 3.0's RTL err_irq stays low where the fatal state is due (run r47).
   * - 75
     - A REF of the scheduler in rows s to L is replayed, and the guard covers tWR + tRP and tRAS only, so the scheduler, whose counters took the REF as sent long before, could send a command to that rank within tRFC of the replayed REF. With GUARD 8 and TRFC 61 an ACT presented in the cycle after ready rose left 29 cycles after the replayed REF, against tRFC of 60 cycles; with the reset values every scheduler REF in a span met it.
     - serious
     - sch_x_ready rises no earlier than TRFC - 2 cycles after the last row with a refresh that left, replayed or not, so the first accepted row leaves at least TRFC + 1 cycles after it, after a first try, a retry or a span across an earlier resume alike.
     - Bench run sequencer, case 10: a REF in row L - 8 with an ACT to its rank in the second row after L, a retry alert 2 cycles after the replayed REF, and a REF first accepted at a resume whose rows an alert in R + 1 replays (TRFC 61, tRFC1 240 DRAM clocks). On the RTL of commit 75bdeac the DRAM model reads "ACT to rank 0 only 116 clocks after REF, tRFC1 is 240 clocks" and the model fails the rise of ready (run r48).
   * - 76
     - The alert locator was armed in the whole of the precharge state, also while the precharge-all row waited for ALERT_n high, tRAS or tRFC and had not been formed. An alert there, which the specification absorbs, was a retry: with TRFC 61 and a REF 4 cycles before the first alert, a second alert 8 cycles before the precharge-all took one of the retries, and with RETRY_LIMIT 0 made the subchannel fatal, while the same alert during the rebuild was absorbed.
     - serious
     - The locator is armed in the precharge state only from the cycle after the precharge-all row is formed, so the absorbed interval ends with cycle P - 3 of a precharge-all in cycle P, and an alert in cycle P - 2 gates the row itself and is a retry.
     - Bench run sequencer, case 11: a second alert in P - 8 with RETRY_LIMIT 3 and 0, one-cycle alerts in P - 4 to P, an alert in the wait for tRAS and one in the wait of a retry's precharge-all. On the RTL of commit 98529ad RETRIES_A counts 1 where the model expects 0, and with RETRY_LIMIT 0 err_irq rises with no fatal state due (run r49).
