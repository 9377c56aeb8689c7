Verification
============

The testbench ``rre_tb`` drives both subchannels of ``rre`` as a memory scheduler would, answers on both DFI ports as a PHY with DDR5 DRAM behind it, and programs the engine over AHB-Lite. A reference model of each subchannel, written from the specification *Interface*, predicts every output from what goes in and reports each difference. The design is instantiated once as ``dut``, with no parameter override and no reference into its hierarchy.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Scheduler (``rre_agent``)
     - Presents one row a cycle from a queue, re-offers a row that was not accepted, sends the write data of every accepted write at DFI timing, keeps the read credits and takes only slot 0 of the row after a command that straddles the freeze. It keeps the power state of each rank as it builds the rows, so that every idle slot holds a rank in self-refresh low and never selects a rank in power-down except with the NOP that wakes it.
   * - PHY and DRAM (``rre_agent``)
     - Decodes the DFI rows, keeps the state of the 64 banks and the power state of each rank, checks each command against them, stores the data under the write enables and returns eight valid slots for each read enable burst, in order, 5 DRAM clocks later unless a run sets another delay. It injects parity and write-CRC errors at a programmed latency and pulse width, and after a parity error it drops every command that ends in or after the failing slot until the alert pulse ends, answering dropped reads with random data. On request it loses the data of one read, holds back the rest of a burst for some cycles after its first cycle, or fails the parity of an activate that the engine sends. A power state may change only in a row that the scheduler sent and the engine passed unchanged, and a power-down exit must be a NOP.
   * - Command plans (``plan_c``)
     - Places directed commands in chosen slots of the first row that the DRAM model's limits allow, keeps activates to one rank 8 DRAM clocks apart and reads and writes 8 slots apart, and fills free slots with mode register commands and one-cycle codes before hand-over to the scheduler.
   * - Reference model (``rre_model``)
     - One per subchannel. Holds the windows, the open-row table and checkpoint, the accepted and sent power states, the scoreboard and the recovery sequence of the specification, and compares the DFI outputs, enables, write data, read data, tags, reissue flags, credits and ready every cycle. It also keeps the data that the scheduler last wrote to each address, so every delivered read is checked end to end, and it checks each configuration and the traffic against the programming rules (below).
   * - AHB-Lite master
     - Runs single transfers, pipelined writes and transfers during reset, and checks the zero-wait OKAY and the two-cycle ERROR responses. A transfer with its address phase on edges 1 to 4 after hresetn rises must wait and end on edge 6, or on edge 7 with ERROR, and any other wait state fails. A task drives a single transfer straight onto the bus for the reset timing cases.
   * - Pin checks
     - Every accepted row leaves three cycles later while no alert is near, no chip select of a rank outside self-refresh is low from the fourth cycle after an alert until the next precharge all, and no output is unknown once its domain has been reset. These are written both as concurrent assertions and as procedural checks. Every output of each clock domain is sampled a quarter period after each rising edge and again just before the next one, and the two samples must be equal, so an output that moves on the falling edge fails.

The scheduler, the PHY, both models and the dfi_clk pin checks run on the clock that the test clock mux selects for the dfi_clk tree (scan_clk while test_mode is 1), so they stop with the engine when test_mode is raised. The bench reads no file and writes none. A run ends with ``BENCH PASS`` when no check failed, or with ``BENCH FAIL`` followed by an error, and a watchdog ends a run that hangs.

Running
-------

You run the bench with the targets in ``tools/sim.mk``. ``make bench`` compiles and runs every plusargs entry of ``design.json`` in the four-state simulator, and ``make bench-verilator`` does the same in the two-state simulator that sign-off uses. Both print ``N passed, N failed`` and fail when any run fails. Build products and one log per run go to ``build/tb``. To look at a failure, rerun that entry with ``+trace_from`` and ``+trace_to`` around the cycle of the first ``MISMATCH`` line. The twelve runs took 23.7 s (``rre``) and 28.1 s (``rre_8000``) together in sign-off's two-state simulator in run r40, under the bench's bar of 40 s, and about 16 s in the four-state one. Run r38 had found 46.2 and 52.4 s on the same machine: the bus task's ``wait`` on its local request number gave each inlined call a trigger of its own, 478 in all, and the simulator evaluated every one at every step. The task now waits on one event control that all calls share, with the same output line for line. The time in the two-state simulator grows with the machine's load.

Other DDR5 speed grades run dfi_clk at another period against the same 400 MHz hclk, so the status copies and the reset synchronizers must hold at every clock ratio. The runner appends the period of ``design.json`` (1.176 ns, DDR5-6800) to every entry, and the first ``+period_ns`` on the command line counts. Three entries therefore set their own: the latencies, registers and grade_8000 entry runs at 1.000 ns, the period of DDR5-8000 (section Runs at DDR5-8000), the resets run runs a second time at 2.6 ns, slower than hclk, and the drain run runs at 2.0 ns. The sign-off configuration of DDR5-8000 takes its power workload from the workload run at 1.000 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - Run to execute (table below). Default ``workload``.
   * - ``+period_ns=T``
     - dfi_clk period, default 1.176. hclk is always 2.5 ns. The run prints the period it uses.
   * - ``+pairs=N``
     - Length of the workload in row pairs, default 1500.
   * - ``+rounds=N``
     - Number of bank table rounds per subchannel in the tables run, default 40.
   * - ``+max_cycles=N``
     - Watchdog in dfi_clk cycles, default 120000.
   * - ``+trace_from=C +trace_to=C``
     - Print the pins of both subchannels in these cycles.

Reset changes of release 1.1
----------------------------

Release 1.1 added to the testbench what its reset change needs, and these parts are now the testbench's own. The plusarg ``+hclk_ns=T`` (hclk period, default 2.5) sets the hclk clock, the output samples, the age bound of the status words and the earliest first copy. ``+test=`` takes a comma-separated list of runs, and the bench resets both domains between them, because the sign-off command takes at most 12 entries. The entries are those of release 1.0, with latencies and registers sharing one, and with the run short_reset added to the two resets entries and to the drain entry. A third resets entry runs hclk at 9.408 ns, eight times slower than dfi_clk.

The run short_reset pulses dfi_rst_n low across exactly one rising edge of dfi_clk in mid-traffic on both subchannels, at several phases of hclk against dfi_clk. It reads a status word of each subchannel with its address phase on hclk edge 5 after D2, the first edge on which the specification serves it, and requires the cleared copy or a copy taken after the pulse, never the word from before it, which is non-zero by then. It requires that STATUS bit 1 read 1 in the window, that the configured bits fall and the automatic configuration follow, and that traffic restarts. The resets run expects a status access to end with ERROR from hclk edge 3 after the fall of dfi_rst_n up to edge 4 after D2 and to be served from edge 5, at four phases, with dfi_rst_n held across one dfi_clk edge and across about eight hclk periods. It also holds hresetn for 3,000 dfi_clk cycles in mid-traffic, once with a parity alert every 600 cycles and once with a dfi_rst_n inside it, and requires the first status words read afterwards to lie within the age bound. The check that three cycles pass from an accepted row to the pins also needs dfi_rst_n high on the three edges before it.

Runs at DDR5-8000
-----------------

A run at 1.000 ns takes the DDR5-8000 grade for its whole length. The bench decides this from the period, prints the DRAM clocks it uses, and keeps the DRAM's DDR5-6800 times in ns: the responder, the traffic generator and its patterns, the directed rows and the programming rules take every DRAM-clock count times 1.176, rounded up (tRCD 62, tRP 64, tRAS 132, tWR 118 DRAM clocks of 250 ps). Each pattern pair of the generator is stretched by whole rows of NOPs to at least 1.176 times its length, so that every command keeps its slot and the straddles of patterns B and C stay as they are. A stretch by slots alone breaks tFAW on pattern A (the fifth activate 80 DRAM clocks after the first, against 95), and the stretch by rows gives 96. Before each run the bench programs the grade's latencies (WRLAT 57, RDLAT 62, PAR_LAT 0x0C04 and CRC_LAT 0x1E10); the registers run does so after it has read the reset values. The DRAM model then also checks, against figures typed into the bench, tRFC1 (294 ns) from each refresh to the next command to its rank, tXS (304.6 ns) from each self-refresh exit, tRRD_L (5.88 ns) between activates of one bank group and tFAW (23.52 ns) over four activates of a rank. At every other period the runs keep the counts of DDR5-6800 and these four checks are off.

The runs at 1.000 ns are latencies, registers and grade_8000 in one entry, and the power workload of ``signoff/rre_8000.toml``, which is not one of the twelve entries. The workload passes at 100% throughput in both simulators, in 4,780 cycles against 3,248 with DDR5-6800 counts, because the stretched patterns offer about two thirds as many commands per cycle.

grade_8000 programs only the latencies and leaves every field of the sequence at reset. Subchannel A has banks 32 to 36 and 40 of rank 1 open at the span start, replays a write with auto-precharge to bank 40 in row L, and takes a second alert in the replay, then, with RETRY_LIMIT 15, alerts of 240 cycles that hold each retry in its drain and come again after its precharge all until the recovery has lasted TREFI cycles and owes a refresh; this reaches tRP, tRRD_L, tFAW, tRAS, tRFC1 and tWR + tRP. Subchannel B wakes rank 1 from self-refresh in slot 3 and sends precharge all 280 cycles and then exactly TRFC + 10 cycles after the exit row, which reaches tXS. With the reset values the sequencer keeps 0.75 ns over tRP, 0.12 ns over tRRD_L, 0.48 ns over tFAW, 1 ns over tRAS, 2.75 ns over tRFC1, 0.9 ns over tXS and 8.75 ns over tWR + tRP. The test fails when it runs at any other period.

Two bad inputs of ``make bench-selftest`` change the reset values in ``rtl/rre_config_reset.vh`` and run grade_8000 alone at 1.000 ns. With release 2.1's values (``reset_values_2_1``) the test must fail with one line for each of tRP, tRRD_L, tFAW, tRAS, tRP before the refresh, tRFC1, tWR + tRP and tXS, as it did on release 2.1's RTL in run r33. With TRFC 295 (``reset_trfc_295``) the reopening activate comes one cycle early, 313 cycles after precharge all, and the model must flag it. The model keeps TRFC 296, so this case does not reach the DRAM model's tXS check, which failed by one DRAM clock when release 2.2's patched RTL, model and bench all took 295.

Resets alone and long idles
---------------------------

Four runs hold what later clock gates on the registers and macros must keep. Each joins an existing entry.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases and what they check
   * - dfi_reset_reads
     - Eight rounds. Each counts a parity alert and a retry on both subchannels, so that ALERTS, RETRIES and LAST_ALERT are not zero, and then asserts dfi_rst_n alone in mid-traffic for 1 to 15 dfi_clk edges at eight hclk phases. The eight status words are read back to back from hclk edge 5 after D2, the first edge on which the specification serves them, with the first word rotating so that each is read on edge 5 once. Every word read before 21 dfi_clk plus 5 hclk cycles after the release must be the cleared copy (0), and later reads the cleared copy or one taken after the reset, never the old word. The ID and all 14 configuration registers must keep their values.
   * - hreset_reads
     - Sixteen rounds of hresetn alone in mid-traffic after the same counted recoveries. Each status word is read with its address phase on hclk edge 1 after the release and again on edges 2 to 4. The read waits, ends on edge 6 and returns the cleared copy (0). 24 hclk and 24 dfi_clk cycles later the word must be current again, and the traffic keeps the last configuration.
   * - reset_config
     - Three configurations, each field different from the others and from its reset value. The first is applied and used by a recovery, the second is written while dfi_rst_n holds the dfi_clk domain, so that the automatic transfer carries it, and the third is written and applied after a second dfi_rst_n. Each recovery (refreshes owed, about 29 banks reopened) must follow its own configuration to the cycle, and LAST_ALERT's class must follow CRC_PULSE_MAX.
   * - long_idle
     - Two rounds on both subchannels. Eight banks are opened and written, 3,000 rows pass without an activate, and then four banks are closed and activated again inside a parity span, with TRFC 700 and TREFI 16, which owe five refreshes. The first reopen comes 3,595 cycles after the freeze, and four banks are reopened from the checkpoint in each round, one from a word read before the refresh step and three after it. The data is checked after the resume.

Each fails on its bad input (section Bad inputs). On the bench before these runs, the two status copy cases were already caught by the resets and drain runs and the configuration case by the limits run, but the checkpoint woken late passed every run.

Bad inputs
----------

Each check of the bench must fail on a design that breaks it. ``make bench-selftest`` applies each sed script below to a copy of one RTL file, or the case's patch to a copy of ``rtl/``, runs the named run on it and requires the run to fail with the lines of the case's ``.expect`` file. The cases are in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 22

   * - Case
     - Change
     - Run
     - Failing check
   * - ``first_access_ignored``
     - The register block serves no transfer before its reset ends and holds none, as before the wait states
     - resets
     - First transfer after hresetn, to the edge
   * - ``reset_hreadyout_low``
     - hreadyout is low for as long as the synchronized reset is low
     - resets
     - hreadyout during hresetn
   * - ``status_settle_skipped``
     - The status sender leaves its wait on the first cycle after dfi_rst_n
     - resets
     - Cleared copies after dfi_rst_n
   * - ``status_parity_lost``
     - The status copy loses the parity count of ALERTS_x
     - drain at 2.0 ns
     - Status registers against the model's counters
   * - ``bench_gate_high``
     - The gate holds every chip select high, as before the engine followed power states
     - limits
     - Idle level of a rank in self-refresh, and no power state change made by the engine
   * - ``bench_no_txs``
     - The sequencer names a rank right after its self-refresh exit
     - limits
     - tXS in the DRAM model and the precharge-all row
   * - ``bench_no_power_fatal``
     - An entry or a self-refresh exit in the span is not fatal
     - limits
     - Cause 4 and the idle levels after it
   * - ``bench_old_pd_exit_fatal``
     - Every power-down exit in the span is fatal, also one older than the parity reach
     - limits
     - Recovery with a power-down exit replayed as a NOP
   * - ``bench_orphan_sent``
     - The replay sends an orphan second half in slot 0 of row s as recorded
     - straddle
     - Replayed rows, with slot 0 of row s deselected
   * - ``bench_parity_reach_late``
     - The parity reach starts at row I - PAR_LAT_MAX
     - parity
     - Discard of a read in the first row of the parity reach
   * - ``bench_no_write_reach``
     - Reads are discarded by the parity reach alone
     - crc
     - Discard of a read of a failed write outside the parity reach
   * - ``bench_discard_all``
     - Every read at or after s with late data is discarded, as before the reaches
     - crc
     - Delivery of a read outside both reaches
   * - ``bench_pd_rank0_unsent``
     - The sent state never holds rank 0 in power-down
     - limits
     - Precharge all with rank 0 of B in power-down
   * - ``bench_tracker_only``
     - A read in scoreboard entry 47 is in the write reach only when a write to its address was found, also 53 or more rows after the start of the reach
     - limits
     - Discard of a read 54 rows after its failed write, with its data in A+2 or A+3
   * - ``bench_mux_mode_stuck``
     - The mode inverter of the test clock mux has its input tied to 0, so dfi_clk and hclk pass in test mode as well
     - resets
     - Engine outputs held still under test_mode with dfi_clk running
   * - ``status_take_stale``
     - The status word is taken only when a request starts, as in release 1.0, so a request held up by hresetn carries a word from before it
     - resets
     - Age of the first status words after a long hresetn
   * - ``window_start_late``
     - One more flop after the running synchronizer, so the register block sees the dfi_clk reset an hclk edge late
     - resets
     - Status access on hclk edge 3 after the fall of dfi_rst_n served
   * - ``window_start_early``
     - The held dfi_clk reset reaches the register block around the synchronizer
     - resets,short_reset
     - ERROR on edge 1 after the fall, and STATUS bit 1 too early
   * - ``release_1_0``
     - The patch takes the RTL back to release 1.0, without the hclk reset synchronizer and with the status word taken when a request starts
     - resets,short_reset
     - STATUS bit 1 after a one-cycle dfi_rst_n pulse, and the status word read on hclk edge 5 after D2
   * - ``reset_values_2_1``
     - Release 2.1's reset values of GUARD, TRP, TRFC, ACT_GAP and REOPEN_WAIT (40, 13, 250, 5 and 28)
     - grade_8000 at 1.0 ns
     - DRAM times at DDR5-8000 (tRP, tRRD_L, tFAW, tRAS, tRFC1, tWR + tRP and tXS)
   * - ``reset_trfc_295``
     - TRFC resets to 295
     - grade_8000 at 1.0 ns
     - Reopening activates against the model's TRFC
   * - ``status_copy_kept_dfi_reset``
     - The status copy keeps its words over a dfi_clk reset, and only hresetn clears it
     - dfi_reset_reads
     - STATUS_A on hclk edge 5 after D2 gives the old word, not the cleared copy
   * - ``status_copy_kept_hreset``
     - The status copy ignores its hclk clear
     - hreset_reads
     - STATUS_A on hclk edge 1 after hresetn gives the old word, not the cleared copy
   * - ``config_copy_stale_after_reset``
     - The dfi_clk side's sequence fields keep their word over a dfi_clk reset and skip the first transfer after it
     - reset_config
     - A command 14 cycles after precharge all, refreshes owed but not sent, a reopen missing
   * - ``checkpoint_wake_late``
     - The checkpoint macro wakes a cycle late after 2,048 idle cycles, as a late clock gate would
     - long_idle
     - Reopened rows read as 0 for the banks written before the idle and read after the refresh step
   * - ``bench_prea_alert_low``
     - The precharge-all row is formed without ALERT_n sampled high, so it leaves with ALERT_n low in cycle P - 3
     - sequencer, case 11
     - ALERT_n high in cycle P - 3 of a precharge all in cycle P
   * - ``bench_prea_ungated``
     - The sequencer's rows pass C3 ungated by an alert in the cycle before, so an alert in cycle P - 2 lets the precharge all leave
     - sequencer, case 11
     - Precharge all gated by an alert in cycle P - 2

Traffic
-------

Most cases run one of four legal command patterns, with banks chosen so that consecutive activates alternate ranks. Patterns A, B and D fill all four slots of every row.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pattern
     - Even row
     - Odd row
   * - A
     - ACT to a new bank in slots 0 and 1, RD in slots 2 and 3 of the bank opened 24 pairs earlier
     - WR in slots 0 and 1 to the bank opened 9 pairs earlier, PRE in slot 2 of the bank opened 30 pairs earlier, NOP in slot 3
   * - B
     - second half of the previous WR in slot 0, NOP, NOP, ACT first half in slot 3
     - ACT second half in slot 0, RD in slots 1 and 2, WR with auto-precharge first half in slot 3
   * - D
     - ACT to a new bank in slots 0 and 1, RD in slots 2 and 3 of the bank opened 7 pairs earlier (odd pairs) or 31 pairs earlier (even pairs)
     - WR in slots 0 and 1 to the bank opened 16 pairs earlier, PRE in slot 2 of the bank opened 36 pairs earlier, NOP in slot 3

In pattern A each read returns the data that the write 15 pairs before it left at the same address, so the data check covers read after write. Its read data arrives 43 cycles after those writes at the reset latencies, so pattern A runs with CRC_LAT_MAX at most 41. Pattern B ends every row inside a two-cycle command, so every row begins with a second half. Its reads use a column block that no write touches, so the write-after-read rule of the scheduler holds and long CRC latencies need no longer read latency. Write data carries its own burst position and a hash of its address, so the DRAM model rejects a beat that belongs to another write or to the idle bus.

Pattern C spreads pattern B's commands over three rows and adds mode register commands. Its first row holds the second half of the previous write, an MRW or MRR in slots 1 and 2 and another one starting in slot 3, the second row holds that command's second half, a NOP, a one-cycle code (VrefCA and other codes without effect) and an ACT first half, and the third row the ACT's second half, the read and the write with auto-precharge. Second halves carry command codes (RD, WR, PRE, ACT) in their CA bits, and two thirds of the mode register commands hold the other rank's chip select low in their second half, also where it falls in slot 0, so a decoder that takes a mode register command for one cycle starts a command there.

Pattern D is read-modify-write traffic. Each even bank is read in pair j + 7 of its activation in pair j and written at the same address in pair j + 16, 19 rows after the read, and each odd bank is written in pair j + 16 and read back in pair j + 31. It runs with RDLAT 100, so that reads up to 26 rows before an alert still have their data in flight.

The DRAM model checks the bank state of every command and the following limits, in DRAM clocks: 52 from ACT to RD or WR (tRCD), 54 from a precharge to the next ACT or REF (tRP), 112 from ACT to PRE (tRAS) and 100 from the last write beat to PRE (tWR). So tRP + tRC is 220 DRAM clocks, 55 cycles. Precharge all is timed against tRAS only, because the recovery sends it without waiting for write recovery of writes that it then replays. The run sequencer sets shorter limits for some of its cases (tRCD, tRP and tWR of 16 and tRAS of 64 or 120 DRAM clocks, or tWR of 56), and its tRFC case checks tRFC1 (294 ns) at DDR5-6800 as well.

Programming rules
-----------------

Every configuration that a run programs must meet the rules of the specification, and the bench checks them. The model checks the register values whenever a configuration is applied, and the PHY model checks the timing of every read that reaches the DRAM. A broken rule is reported as a ``configuration rule`` or ``traffic rule`` mismatch and fails the run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Check
   * - WRLAT and RDLAT at least 8
     - When a configuration is applied
   * - SPAN_LIMIT below tRP + tRC
     - SPAN_LIMIT below 55 cycles (220 DRAM clocks), so at most 54
   * - SPAN_BACK + WRLAT/4 rows cover the write burst and tWR
     - Those rows at least WRLAT + 108 DRAM clocks long, so SPAN_BACK at least 27, or 28 when WRLAT is not a multiple of 4
   * - REOPEN_WAIT covers tRAS and tRCD, ACT_GAP at least 1
     - REOPEN_WAIT at least 28 cycles (112 DRAM clocks)
   * - First data slot of a read at least PAR_LAT_MAX + 2 cycles after the read leaves
     - Every read, from the cycle in which its second half leaves
   * - Data of a read after a write to its address at least 2 cycles after the write's latest CRC alert
     - Every read, against the cycle in which the last write to its address reached the DRAM, plus CRC_LAT_MAX
   * - No write to an address fewer than PAR_LAT_MAX + 3 rows after a read of it
     - Every write the scheduler sends, from the row of the read's first half to that of the write's

For a command that starts in slot 3, the bench counts both latency rules from the row of its second half. A parity error on that half starts the alert a row later, and the read's data must still arrive after A+1. With RDLAT 52 and a PHY delay of 4 DRAM clocks, a read from slot 3 whose second half failed parity at PAR_LAT_MAX had its random data arrive in cycle A+1, and the engine delivered it, as the specification requires for data that arrives by A+1. With the PHY delay of 5 DRAM clocks, every read at the reset values has its first data slot exactly PAR_LAT_MAX + 2 cycles after the row of its second half, the least that the rule allows.

Runs that need a longer span or an alert at an unusual latency program the other fields to match. Long CRC latencies run with pattern B, and a PAR_LAT_MAX above 12 comes with a longer RDLAT or PHY delay. Directed cases that put a CRC alert, a read or a precharge soon after a write use WRLAT 8, so that the write's data and its write recovery end sooner.

What the model checks
---------------------

In normal operation the checks are exact: each accepted row leaves unchanged three cycles later with even parity per slot, write data passes three cycles later in every slot, the enables follow the chip selects that left at WRLAT and RDLAT, read data and valid pass three cycles later with the tag of the read each slot belongs to, and ready stays high.

Credits are checked to the cycle that the specification gives, outside the time from an alert to the resume: 4 cycles after the cycle that accepted the row making the entry old enough, no earlier than 1 cycle after the last data slot of the read was delivered, one a cycle, oldest first, and at a resume with the drain rows and the idle rows counted as accepted, each idle row in the later of cycle R - 3 and the cycle 3 before it is on the pins. The overflow case, where the specification leaves the matching off by one, is checked by the bounds only.

After an alert in cycle A the model checks that ready is low from A+2 and that every chip select is at its rank's idle level by the sent state from A+2 to the resume: low for a rank in self-refresh and high otherwise. Slot 0 of A+2 keeps the scheduler's chip selects of the awake ranks when slot 3 of A+1 started a two-cycle command. The same idle levels hold in the drain, in every sequencer row and in the fatal state, and a rank in self-refresh or power-down is named in no precharge all or refresh row and has no bank reopened. The model also checks that the last accepted row, the span start s and the fatal decisions follow the specification, with cause 4 for a power state entry, a self-refresh exit or a power-down exit in row I - PAR_LAT_MAX - 1 or later in rows s to L by the accepted state, after causes 3 and 2. A rank within TRFC + 9 cycles of the row that sent its self-refresh exit is named in no sequencer row, and the DRAM model fails any command to it but a NOP in that time. Read data that reaches the pins from two cycles before the first fatal cycle is expected to be discarded, with that cycle at A+2 of the alert that passes RETRY_LIMIT, at A+6 (A+7 when L is the extra row) for causes 2 to 4, and in the cycle after row s + 127 is recorded for a drain overrun. SPAN_LIMIT above 54 acts as 54, and I is the index of the first row after a resume or a configuration until that row reaches the pins, so an alert in cycles R to R+2 after ready rises starts a new recovery with I = D + 1, and one right after configuration is fatal with cause 3.

A read at or after s is delivered whole when its first data slot arrived by A+1, even if the rest of its burst comes later. A later read is discarded when it lies in the parity reach (row I - PAR_LAT_MAX - 1 or later) or in the write reach (its latest earlier write to the same bank, row and column block, among the 52 rows before it, in row s or later and in row I - CRC_LAT_MAX - 1 or later), and is delivered whole otherwise. A retry applies the same reaches to the reissues in flight, with I the replayed row or the idle row of the guard or of the wait for tRFC on the pins, or D + 1 before the replay. Where the model knows that I only within bounds, because it knows D only within bounds, a read whose reach depends on it may be delivered or discarded. A drain that would record row s + 128 while it cannot yet end is expected to end in the fatal state with cause 2. Where the specification fixes a spacing, the sequence is checked to the cycle: precharge all, TRP idle cycles, the refreshes owed with TRFC idle cycles each, the reopening activates in rising bank index with their exact rows and ACT_GAP between them, REOPEN_WAIT idle cycles, and the replayed rows s to L in their recorded spacing, with slot 0 of row s deselected when it still holds a second half after s moved back. Where it leaves timing free, the model checks bounds:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Bound
   * - Precharge all
     - Not before ALERT_n is high again, the index has passed L by WRLAT/4 + 4 and every read has returned or RD_TIMEOUT has passed, not before REOPEN_WAIT + 1 cycles after the last row with an ACT and TRFC + 1 cycles after the last row with a refresh on the pins, and no later than RD_TIMEOUT + TRFC + REOPEN_WAIT + 200 cycles after the freeze. ALERT_n still low in cycle A + 256 of the try must give the fatal state with cause 2 in cycle A + 258.
   * - Refreshes owed
     - At least floor((P + TRP - 4 - A) / TREFI) less the refresh rows that left in earlier tries, and at most the count from the first freeze of the recovery to the refresh step.
   * - Last drain index D
     - Ready rises GUARD + 1 cycles after the row of index D leaves, or TRFC - 2 cycles after the last row with a refresh on the pins where that is later, with D between L + WRLAT/4 + 4 and the index of the cycle before precharge all, raised for a retry after row D of the try before to s plus the cycles from the first replayed row to A + 2, at most s + 127. The replayed write data s to D must match the recorded data, apart from the idle rows recorded after a row D, whose data the window never took.
   * - Credits during a recovery
     - Only for the oldest entry, after its data was delivered and its row is more than SPAN_BACK rows older than the newest, and never from the third cycle after an alert to the rise of ready.
   * - Status words
     - Each word read must match the model's state at some cycle from 24 hclk plus 30 dfi_clk cycles before the read to 2 cycles after it. The 6 dfi_clk cycles above the specification's bound allow for the engine counting a pin event after the model sees it.

A retry alert rewrites LAST_ALERT_x with the same s and L. Its pin index is checked when a replayed row or an idle row of the guard is on the pins, s plus the cycles since the first replayed row, at most s + 128. Before the replay it is D + 1, which the model knows only within bounds before the resume, so any value is accepted there. In the fatal state of a first try the write data of every enabled slot must be the scheduler's data of three cycles before, as in the drain.

Each reset passes through two flip-flops. The resets run checks the first accesses after each reset to the edge.

After hresetn is released between two hclk edges, the resets run starts a transfer with its address phase on each edge from 1 to 6. A write of GUARD must take effect, a read of GUARD (written before the reset) must return the reset value, and each data phase must end on edge 6, or on edge 7 for the transfer on edge 6. hreadyout must be high on every edge while hresetn is asserted and the bus is idle. A read of STATUS on edge 1 must show the dfi_clk domain running and configured (0x30), a read of STATUS_A on edge 2 must be served without ERROR, and a byte write on edge 1 must get the ERROR response on edges 6 and 7. A write presented while hresetn is asserted must be dropped, with hreadyout low for at most two cycles. A synchronizer one flop short ends these data phases an edge early.

After dfi_rst_n is released, a status access with its address phase on the first or second rising hclk edge after the second rising dfi_clk edge gets ERROR, and one on the third is served. The release is placed where an hclk edge falls between those two dfi_clk edges, so a synchronizer one flop short moves the result. Status words read from the first access served after a long dfi_rst_n must show the cleared copies or later states.

The first status copy after dfi_rst_n rises cannot be loaded and read before 21 dfi_clk plus 5 hclk cycles have passed. The dfi_clk part is at least 1 cycle to the second edge of the reset synchronizer, the sender's wait of 16, 2 to take the copy and raise the request, and 2 to bring the acknowledge back. The hclk part is 2 cycles to see the request and 3 to see it fall, load the copy and end the read. The resets run releases dfi_rst_n at four phases and reads STATUS_A back to back, and every word served before that time must be the cleared copy (0). A fresh word is never 0, because it shows state 15 or the configured bit.

At the end of each case the model requires that every tracked read was delivered once with the right data and freed, and the bench compares every address in the DRAM model with the last data written to it. The status registers are compared exactly with the model's counters once the model's status has held still for the age bound of the status words above, and they are read again if it moved during the reads. A fixed wait is not enough, because the engine counts an alert when its pulse ends, which can fall late in any wait.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 11 44 45

   * - Run
     - Cases and what they check
     - Covers
   * - workload
     - Pattern A on both subchannels for 1500 row pairs, a read and a write burst every two cycles, 320 bits each way every cycle, with the status registers polled. Prints ``FIGURE throughput_pct``, the command rows, write-data cycles and read-data cycles passed as a percentage of those offered (the target is 100), and ``FIGURE cycles``. Its activity is the one used for power.
     - Design review 14 (the PHY model returns read data whatever the bus direction)
   * - registers
     - Identifier, reset values and field widths, unused addresses, byte and halfword accesses (ERROR), transfers with hsel low, htrans IDLE or BUSY, or hready low (not taken, no response), status of both subchannels in traffic, APPLY written during a transfer (ignored, the transfer keeps the values it started with), OVERFLOW and unexpected read data, status accesses while dfi_rst_n is asserted (ERROR, while the hclk registers answer) and in the first hclk cycle after its release.
     - AHB traffic against both domains
   * - parity
     - Parity alerts at PAR_LAT_MIN and PAR_LAT_MAX on ACT, RD and WR commands of both subchannels, with writes and reads leaving just before the gate and read bursts starting at phase 2. Checks LAST_ALERT, ALERTS and RETRIES. A parity alert 17 rows after a write whose data fails CRC. A parity error at PAR_LAT_MIN on a read four rows after a write to its address whose data fails CRC at CRC_LAT_MAX, both alerts in one cycle, with WRLAT 8, RDLAT 88, PAR_LAT 20 to 21 and CRC_LAT 16 to 24, so that s is the write's row and the parity span alone would miss it. With RDLAT 100, a read two rows before the parity reach on A and one in its first row on B, both with their data in flight at A+1, each followed by a write to its address exactly PAR_LAT_MAX + 3 rows later. A read from slot 3 of the first row of the parity reach whose second half fails parity at PAR_LAT_MAX, and the same with PAR_LAT_MAX 24 above CRC_LAT_MAX 16, so that s moves back onto the read.
     - Design review 2, 3, 23 and 29. A parity alert must not hide an earlier write-CRC failure. Reads dropped after a parity error and answered with garbage must not be delivered. The parity reach starts exactly at row I - PAR_LAT_MAX - 1, and a write that follows a read in it is held back by the gate
   * - crc
     - CRC alerts at CRC_LAT_MIN and CRC_LAT_MAX, with writes in the gated rows. A read 24 rows after a write to the same address whose data failed CRC. A write in the gated rows followed by the scheduler's precharge, checked for write recovery. A CRC error on a replayed write, which must cause a retry. A second alert in the drain, which must be absorbed. A write exactly SPAN_BACK + 1 rows after a read of its address, its CRC alert 5 cycles after it while the read data is still in flight (WRLAT 8, RDLAT 127, PHY delay 24, CRC_LAT 5 to 24). A write accepted in cycle A+1 after a one-cycle CRC alert with nothing in flight. With WRLAT 8 and RDLAT 100, a read followed PAR_LAT_MAX + 3 rows later by a write to its address that fails CRC 5 cycles after it (A), and a write that fails CRC at 26 followed 8 rows later by a read of its address and 10 rows later by a read of another bank (B). Reads 16 (A) and 13 (B) rows before the alert of another write's CRC error, each followed by a write to its address PAR_LAT_MAX + 3 rows later. With CRC_LAT 4 to 45 and a PHY delay of 49 DRAM clocks, a read between a write one row before s and a later write that fails CRC at 8 (A), and a write from slot 3 whose CRC alert moves s back onto it, with a read of its address 24 rows later (B). With PAR_LAT 0x0804, CRC_LAT 0x2810 and RDLAT 64, a write from slot 3 whose CRC alert 40 cycles after its second half moves s back onto it, with a read of its address in row I - 15 (A), and a write that fails CRC, a read of its address 25 rows later and another write PAR_LAT_MAX + 3 rows after that (B). Pattern D on both subchannels with a CRC alert on A, a second alert in A's replay and a parity alert on B.
     - Design review 4, 5, 23, 29 and 31. A read after a failed write must not deliver the bad data, and its reissue keeps the original tag. A read outside both reaches is delivered whole, and its reissue after the replayed write is squashed
   * - retry
     - A second alert in the replay of a span with a read, a precharge and an activate to one bank, and an alert in the guard (with GUARD at 120 so that the alert lands inside it), with LAST_ALERT checked after both. A CRC recovery whose second write leaves in the last row before the gate and fails CRC in the drain, with a parity error on the second reopening activate. A CRC error at CRC_LAT_MAX on the last replayed write with GUARD 30, which lands in the guard. Alerts in every replay until RETRY_LIMIT is passed, then the fatal state, err_irq and STATUS. The same with RETRY_LIMIT at 1. A read between a write that fails CRC and a later write to its address held back by the gate, with a retry alert 16 (A) or 22 (B) rows after its reissue leaves, while that reissue's data is in flight (WRLAT 8, RDLAT 100). A parity error on a read and then on its reissue in the replay. With GUARD 2, alerts in cycles R, R+1 and R+2 after ready rises, while reissues of two gated reads and of one read just before the first alert are in flight (the PHY answers the reissues 49 DRAM clocks late).
     - Design review 9, 23 and 32. Alerts during recovery and the retry limit. A retry applies both reaches to the reissues in flight, from the replayed row on the pins
   * - straddle
     - Pattern B on both subchannels with the freeze on a straddling WR and on a straddling ACT, the span start on a second half, and rank 1's chip select low in the second half of rank 0's writes at the freeze. Pattern A with activates and precharges in the gated rows. Two activates in one row, one per rank, after a PRE and a PRE same bank inside the span. Pattern C with the freeze on a mode register command that straddles into slot 0 and the span start on a mode register command's second half. A CRC error on a write from slot 3 that puts s on its second half. A read from slot 3 of the last row that leaves before the gate, with parity errors four rows earlier and on its first half. Pattern B with the other rank's chip select low in every write's second half, and alerts that move s back onto a row that again begins with a second half.
     - Design review 1, 6, 11 and 22. Every row ending inside a command must still let ready fall and recover. The gate must not turn a non-target chip select into a command. MRW and MRR are two-cycle commands in every decoder. The replay sends slot 0 of row s deselected when it holds an orphan second half
   * - limits
     - Refreshes owed during recovery (TREFI 16, TRFC 20). Rank 1 of A in self-refresh since before s through a recovery of rank 0 traffic with refreshes owed, an alert in the drain and a retry alert in the replay. Rank 1 then leaves self-refresh and takes traffic, and a later recovery precharges it again. Rank 1 of A and, at the same time, rank 0 of B in power-down with a bank open through a recovery of the other rank's traffic, then woken with a NOP and the bank written, read and closed. A recovery two rows after rank 1 leaves self-refresh, with TRFC 250 (precharge all leaves rank 1 out for tXS) and with TRFC 20 (precharge all names it). Power-down exits of rank 1 of A and rank 0 of B 31, 20 and 14 rows before I that recover, the woken rank's open bank reopened and then used, and one 13 rows before I (fatal, cause 4). An entry or exit of each state in rows s to L (fatal, cause 4): a self-refresh entry and exit that left before the gate and one of each accepted in cycle A+1 that never left, a power-down entry and exit, and a self-refresh exit in a straddling second half in slot 0 of cycle A+2 and in slot 0 of the extra row. A self-refresh entry in a span older than the first row (fatal, cause 3). SPAN_LIMIT 70 with CRC_LAT_MAX 60, a write failing CRC at 60 and a read of its address 53 rows later (fatal, cause 2, the read discarded), and with CRC_LAT_MAX 50 (recovers, the read reissued). With the same settings and WRLAT 8, a read 54 rows after a write that fails CRC at 60, outside the parity reach and with its first data slot in A+2 (RDLAT 27) or A+3 (RDLAT 31), before the discard from F - 2 (fatal, cause 2, the read never delivered), in 48 rounds on both subchannels with 0 to 47 reads since dfi_rst_n ahead of it. An alert one cycle after ready rises after configuration (fatal, cause 3, I logged as 0). A span longer than SPAN_LIMIT with CRC_LAT_MAX 60 and pattern B (fatal, cause 2). An alert that needs a row older than the reset (fatal, cause 3).
     - Design review 21, 24, 26, 27, 30 and 32. Refresh credits, the span limits, and ranks in self-refresh and power-down, which no recovery command may reach and whose chip select the engine never moves. tXS after a self-refresh exit, and a power-down exit replayed as a NOP
   * - resets
     - dfi_rst_n alone in mid-traffic with non-default latencies, a status access in the first hclk cycle after it, scheduler rows from the first cycle after it, an alert soon after (fatal) and a later recovery that may only replay rows recorded since the reset. A write as the first row after dfi_rst_n, to a bank that the DRAM kept open, followed by an alert that needs an older row (fatal). hresetn alone in mid-traffic with a write attempted during it, which must be dropped, and one in the first hclk cycle after it, which must take effect. hresetn in the fatal state (err_irq must rise again). hresetn 0, 1, 2, 4 and 7 hclk cycles after APPLY, after which read enables must show the old or the new latencies, never a mix. hresetn 0 to 9 cycles after APPLY followed by APPLY on the first edge served, which must load the reset values. The first transfer served after each reset, to the edge. STATUS_A read back to back after dfi_rst_n, cleared until the first copy can arrive. Status words from the first access served after a dfi_rst_n of 150 cycles that followed a recovery. test_mode raised and dropped while both resets are asserted. test_mode raised again with both resets released, between dfi_clk edges with scan_clk and scan_en low and A offering a command with ready high. dfi_clk keeps running for 24 cycles, in which no output may move, and after test_mode drops the traffic must finish as usual. The AHB stays idle meanwhile, because hclk stops as well. The run runs twice, with dfi_clk at 1.176 ns and at 2.6 ns.
     - Design review 7 and 8. Each reset alone with an access in the first cycle after it, and the depth of both reset synchronizers, at a dfi_clk faster and slower than hclk. The test clock mux at the root of the dfi_clk tree
   * - tables
     - 40 rounds per subchannel with CRC_LAT_MAX 49, so that a span whose start moves back is exactly SPAN_LIMIT rows. Each round closes every bank, gives each bank a role and a slot that rotate from round to round, and ends in a parity alert. Before s, banks are activated, read and written without auto-precharge, or closed by PRE, RD or WR with auto-precharge. Inside the span, banks open at s are closed by PRE or auto-precharge, closed and activated again, or activated from closed. Free slots carry mode register commands and one-cycle codes. The reopen list and rows are checked exactly in every round, with the status words read throughout. Then an activate accepted in cycle A-2, tRP after a precharge of a bank that a write in the span left open, with PAR_LAT_MAX 13, CRC_LAT_MAX 46, WRLAT 8 and RDLAT 56.
     - The live table's opening and closing by every command kind in every slot for all 64 banks, the checkpoint, and the rebuild walk's first change of each bank
   * - latencies
     - WRLAT and RDLAT from 8 to 127 in 32 settings, so that WRLAT/4 and RDLAT/4 take every value from 2 to 31 and the remainders take every value, with a write and a read in each slot position, PAR_LAT_MAX 1 and SPAN_BACK at 28, the least that covers tWR, so that the credits of the longest read latencies wait for their data. Then CRC_LAT_MAX up to 97 (SPAN_BACK 33, 76, 54, 101 and 89) with pattern B, credits checked to the cycle, and one recovery with PAR_LAT_MAX 29 above CRC_LAT_MAX 26 and RDLAT 127.
     - The enable taps of every write and read latency, and SPAN_BACK
   * - drain
     - 96 single reads per subchannel, each with an alert timed so that its first data slot arrives two or one cycles after the alert, in the alert's cycle or the one before, and in the first 48 with the rest of the burst held back for two cycles, so that every scoreboard entry is seen started but without a slot at A+1. TRP 0 with nothing to reopen, then with refreshes owed, TRFC 0 and GUARD 0. Alerts in the precharge, refresh and reopen steps (retries). An alert after the drain could end and before precharge all (absorbed). A parity pulse of 60 cycles on an ACT with nothing in flight and the read of its bank in the last accepted row. ALERT_n held low for 300 cycles, and a read whose data never returns with RD_TIMEOUT at 255, both fatal with cause 2. The status words of both subchannels are read throughout. The run uses a dfi_clk period of 2.0 ns.
     - Reads in flight at the freeze, the window overrun of the drain, the zero settings of the sequence, and the age of the status copies at a slower dfi_clk

   * - sequencer
     - Eleven cases, in the entry of the run retry, each also run alone with ``+case=N``. Alerts sampled in cycles R - 3, R - 2, R - 1 and R - 4 of the guard, timed from a pass of the same rows without them (CRC_LAT 0x0C04). An ACT in row L and the scheduler's PRE to its bank in the row accepted at the resume, with an alert in R + 1 whose span holds both (the short profile below, CRC_LAT 0x120A, GUARD 8). A refresh to rank 1 with an alert 60 cycles later, and a retry alert in the cycle after a refresh of the sequencer (TRFC 60, TREFI 70). An ACT that leaves in cycle A + 1 (WRLAT 8, PAR_LAT and CRC_LAT 0x0301, tRAS 120 DRAM clocks), and a retry alert in the cycle after a reopening ACT. A retry whose gate falls on the first refresh row of the try before (TREFI 40). A one-cycle retry alert in cycle X - 6 of a replay of reads and writes. Writes every 8 slots with WRLAT 40 into a fatal state of cause 3. Pulses of 200, 255 and 256 cycles with CRC_PULSE_MAX 255. ALERT_n held low for 3,000 cycles from a retry in the replay and from the rebuild. With TRFC 61 and a DRAM of tRFC1 240 and tXS 280 DRAM clocks, whose times the DRAM model checks: a REF to rank 0 in row L - 8 (a two-cycle alert 4 cycles after it leaves) with an ACT to rank 0 in the second row after L, the same with a retry alert 2 cycles after the replayed REF, and a REF first accepted at a resume, held back by an alert in R + 1 whose span reaches back over the resume. With the same TRFC and DRAM, a REF to rank 0 with a two-cycle alert 4 cycles after it, and a second alert while the precharge-all waits for tRFC: two cycles from P - 8 (P measured in a pass without it) with RETRY_LIMIT 3 and 0, absorbed, and one cycle in P - 4 and P - 3 (absorbed) and in P - 2, P - 1 and P (retries, the first gating the precharge-all row); an ACT in cycle A + 1 with a two-cycle alert 12 cycles before the precharge-all that waits for tRAS (REOPEN_WAIT 60, tRAS 120 DRAM clocks); a two-cycle alert 12 cycles before the precharge-all of a retry that waits for tRFC of the replayed REF; and a one-cycle alert in P - 2 with RETRY_LIMIT 0 (fatal, cause 1). The short profile is WRLAT 16, RDLAT 20, PAR_LAT 0x0803, CRC_LAT 0x100A, CRC_PULSE_MAX 4, SPAN_LIMIT 23, GUARD 8, TRP 4, TRFC 21, ACT_GAP 2, REOPEN_WAIT 16 and RD_TIMEOUT 64.
     - Design review 66 to 76. Retries up to the rise of ready, the time across a resume in a later replay, tRAS and tRFC before the precharge-all and the end of the absorbed interval in cycle P - 3, refreshes held back by a gate, the replay held by a retry at its start, write data in the fatal state, the class of pulses longer than 255 cycles, the bound on a drain held by ALERT_n, and the wait for tRFC of a replayed REF

Design review 13 is the alert-bound assertion, active in every run. Design review 10 (skew at the port registers) and 12 (scan through the reset synchronizers) are checked by the timing sign-off and the scan shift simulation, and 15 (AHB port count) needs no test. A run prints ``COVERED`` for each situation it was written for and fails when one was not reached.

Protocol model cases
--------------------

The Murphi models of the replay protocol gave twenty-two counterexamples (*Protocol models*, section Bench tests), and each of them is a directed case of one run. The run prints the line below only when the case reached its situation, and fails otherwise. To check one of them, you run its run and look for the line in the log.

.. list-table::
   :header-rows: 1
   :widths: 17 9 40 34

   * - Model case
     - Run
     - Line
     - Printed when
   * - Write after read at the limit
     - crc
     - ``COVERED write after read at the limit: B read in the first row of the parity reach reissued before the write that the gate held back``
     - A read in row I - PAR_LAT_MAX - 1, with a write to its address exactly PAR_LAT_MAX + 3 rows later and a CRC error on another write, is delivered whole from its reissue
   * - Read outside both reaches with a later write
     - crc
     - ``COVERED read outside both reaches with a later write: A read delivered whole with the data from before the write, its reissue squashed``
     - A read in the span before the parity reach, with its data after A+1 and a write to its address PAR_LAT_MAX + 3 rows later that left before the gate, is delivered whole without the reissue flag
   * - Read of a failed write outside the parity reach
     - crc
     - ``COVERED read of a failed write outside the parity reach: B read in the write reach alone discarded, reissued with the write's data``
     - A read 8 rows after a write whose data fails CRC at 26, outside the parity reach, has its data discarded and is delivered from its reissue
   * - Straddling read at the start of the parity reach
     - parity
     - ``COVERED straddling read at the start of the parity reach: A PHY data of the dropped read discarded, read delivered from its reissue``
     - A read from slot 3 of row I - PAR_LAT_MAX - 1, whose second half failed parity at PAR_LAT_MAX, had its random data discarded and is delivered from its reissue
   * - Write just before s
     - crc
     - ``COVERED write just before s: A read delivered whole with the data of the write one row before s``
     - A read whose latest earlier write lies in row s - 1 is delivered whole, with a later write to its address failing CRC at 8 (CRC_LAT 0x2D04, PHY delay 49)
   * - Straddling write at the start of the write reach
     - crc
     - ``COVERED straddling write at the start of the write reach: B s moved back onto the write, the read discarded and reissued with its data``
     - s moved back onto a write from slot 3 in row I - CRC_LAT_MAX - 1 whose data failed CRC, and a read of its address outside the parity reach is discarded by the write reach alone
   * - Reissue outside both reaches at a retry
     - retry
     - ``COVERED retry with a reissue in flight: B reissued read outside both reaches delivered whole with the reissue flag``
     - A retry alert comes 22 rows after a reissue leaves, with a write to its address later in the span, and the reissue is delivered whole
   * - Parity error on a reissued read
     - retry
     - ``COVERED parity error on a reissued read: A PHY data of the dropped reissue discarded, read delivered from the second replay``
     - The random data of a reissue whose parity failed in the replay is discarded, and the read is delivered from the next replay
   * - Read overtaking a reissue
     - crc
     - ``COVERED read overtaking a reissue: B later read outside both reaches delivered whole before the read that waits for its reissue``
     - A read outside both reaches is delivered whole while an older read of the span waits for its reissue
   * - Activate in C2 at the freeze
     - tables
     - ``COVERED activate in C2 at the freeze: A bank reopened with its checkpoint row, replayed write finds it open``
     - A bank is reopened with its checkpoint row, and the activate after its precharge was accepted in cycle A-2
   * - Write in the last accepted row
     - crc
     - ``COVERED write in the last accepted row: B drain waits for its data, replay carries it``
     - Row L holds a write, nothing was in flight at the alert and the pulse lasted one cycle
   * - Dropped read at the latency limit
     - parity
     - ``COVERED dropped read at the latency limit: B PHY data at A+2 discarded, read delivered from its reissue``
     - The random data of a read with a parity error at PAR_LAT_MAX arrives in cycle A+2, PAR_LAT_MAX + 2 cycles after the read, and the read is delivered from its reissue
   * - Parity alert hiding a CRC failure
     - parity
     - ``COVERED parity alert hiding a CRC failure: A replay from the write's row, read delivered with its data``
     - A parity alert starts its replay at a row with a write that its own span misses, and the dropped read is delivered from its reissue
   * - Span start on a second half
     - straddle
     - ``COVERED span start on a second half: A s moved back onto the write, the DRAM holds its data``
     - A CRC alert moves s back over the second half of a write
   * - Dropped read in flight
     - parity
     - ``COVERED dropped read in flight: A read after the failed ACT answered with random data, discarded and reissued``
     - The random data of a dropped read is discarded and the read is delivered from its reissue
   * - Read straddling the gate
     - straddle
     - ``COVERED read straddling the gate: B return discarded, read delivered in order from its reissue``
     - The second half that passes the gate belongs to a read, and that read is delivered from its reissue
   * - Long parity pulse
     - drain
     - ``COVERED long parity pulse: A precharge all after ALERT_n is high, the replayed read finds its bank open``
     - Nothing was in flight at the alert, and ALERT_n going high was the last condition of the drain
   * - Alert during the reopen
     - retry
     - ``COVERED alert during the reopen: A retry drains and sends precharge all before any activate``
     - A retry alert comes after the first reopening activate and before the replay
   * - Alert at the end of the guard
     - retry
     - ``COVERED alert at the end of the guard: A retry from the same s and L``
     - The last retry alert of a recovery comes after row D, in the guard
   * - Ready held for a replayed refresh
     - sequencer
     - ``COVERED ready held for a replayed refresh: A three resumes TRFC - 2 cycles after the replayed REF, past the guard``
     - Ready rose after a first try, after a retry and after a span across an earlier resume TRFC - 2 cycles after the REF that the replay sent, later than the guard alone would give
   * - Alerts absorbed while the precharge all waits
     - sequencer
     - ``COVERED alerts absorbed while the precharge all waits: A six, for tRFC, tRAS and tRFC in a retry``
     - The last alert before a precharge all started well after the rebuild and 3 or more cycles before the precharge all, and was absorbed
   * - Precharge all gated by an alert in cycle P - 2
     - sequencer
     - ``COVERED precharge all gated by an alert in cycle P - 2: A twice, a retry and a fatal one``
     - The precharge-all row left with its chip selects held by the gate of an alert two cycles before it
   * - Retry alert with the precharge all sent
     - sequencer
     - ``COVERED precharge all sent with a retry alert in cycle P - 1 or P: A both``
     - An alert in the cycle before the precharge all, or in its cycle, was a retry
   * - Rank in power-down during a recovery
     - limits
     - ``COVERED rank in power-down during a recovery: A rank 1 high from A+2 to the resume, its open bank neither closed nor reopened``
     - Rank 1 entered power-down more than a span before a parity error on a rank 0 ACT, the recovery held it high and left its open bank out of the reopen list, and the NOP after the resume was its only exit
   * - Rank in self-refresh during a recovery
     - limits
     - ``COVERED rank in self-refresh during a recovery: A rank 1 low from A+2 through a retry and after the resume, still in self-refresh``
     - Rank 1 entered self-refresh more than a span before a CRC error on a rank 0 write, a retry came in the replay, and the DRAM model saw no exit
   * - Dropped self-refresh entry
     - limits
     - ``COVERED dropped self-refresh entry: A parity error on the SRE, fatal with cause 4, rank 1 held low in the fatal state``
     - The DRAM model dropped the SRE after its parity error, and the engine went fatal with cause 4 with rank 1 in self-refresh by the sent state

The outcome of each case is checked by the usual checks. The DRAM model rejects an ACT to an open bank, a RD or WR to a closed one and a power state change that no scheduler row made, the model checks the reopen list and rows, the replayed rows and write data, the reissue flags and every delivered read against the data last written, and at the end of the case every address in the DRAM must hold the last data written to it.

Two cases cannot arise here in the form the models gave them. The specification counts a CRC latency from the write command's pin index, so an alert within CRC_LAT_MAX of a write never puts s on that write's second half. The straddle run therefore counts the latency of its write from the row of the second half, which is CRC_LAT_MAX + 1 from the first. In the retry run, precharge all came 63 cycles after the first alert and 32 cycles after the latest CRC alert of the write that left in cycle A+1, so that alert was absorbed before the sequence started. The case therefore raises the alert of the reopen step with a parity error on the second reopening activate, while the first reopened bank is open.

Mutants
-------

The mutant check of the sign-off command (``signoff run signoff/rre.toml --only mutants -j 8``) draws 30 mutants over all modules and 20 more in control logic, and catches a mutant when some run fails or hangs. At commit 3481e09 it caught 30 of 30 and 18 of 20, and with commit 68d65fb 30 of 30 and 19 of 20. The read reaches and the write tracker brought new mutants into the draw, and at commit 3e775b3 it caught 28 of 30 and 19 of 20, with mutants 6 and 18 surviving besides 95. With the bench of commit d125be9 it caught 30 of 30 and 19 of 20, with 95 the only survivor. The AND-OR test clock mux of commit 3c5f9a9 then brought mutant 13 into the draw over all modules, and that bench let it survive. With the bench of commit d480dc3 the check catches 30 of 30 and 19 of 20 again, and 95 is the only survivor. On the patched copy of release 1.1 (``signoff run signoff/rre_eco.toml --only mutants`` at commit b513d9f) the draw changes with the RTL, and the check caught 30 of 30 and 19 of 20. Its only survivor, numbered 96 there, is the same change in ``rre_recovery.v`` as mutant 95, and the argument below holds for it unchanged. With the RTL of release 1.1 folded into the sources and the latencies and registers entry at 1.000 ns, the closing run r26 caught 30 of 30 and 19 of 20, with the same survivor 96 (``rtl/rre_recovery.v``, line 362, in the logic of ``walk_start``). With the recovery mends of commit 75bdeac and the bench of commit 7ead0cd, run r47 caught 30 of 30 and 19 of 20, with the same survivor 96 (line 411), and the argument below holds for it, since the new registers of the sequencer neither leave the fatal state nor read ``walk_start``. With the wait for tRFC at the resume (commit 044ad04), run r48 caught 30 of 30 and 19 of 20, with the same survivor 96 (line 418), and the argument holds unchanged, since the new compare feeds only the ready register. With the locator armed in the precharge state only once its row is formed (commit db12ad1), run r49 caught 30 of 30 and 19 of 20, with the same survivor 96 (line 422), and the argument holds unchanged, since the change gates only the arming of the locator.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Mutant
     - Change
     - At 3e775b3
     - Now
   * - 13
     - ``rre_clock_mux.v``: ``test_mode`` stuck at 0 at the input of the mode inverter ``u_mode_inv`` of the dfi_clk mux
     - not drawn
     - caught by resets
   * - 6
     - ``rre_slot_decode.v``: bit 0 of ``down | selected`` inverted in the decode of the rows that leave (subchannel B), so a power-down entry gives rank 0 the wrong sent state
     - survived
     - caught by limits
   * - 18
     - ``rre_scoreboard.v``: ``write_offset[6] || write_offset[5:0] >= 6'd53`` stuck at 0 in the write reach of scoreboard entry 2 (subchannel A)
     - survived
     - caught by limits
   * - 95
     - ``rre_recovery.v``: ``walk_start`` set instead of cleared when the drain ends in the fatal state (subchannel B)
     - survived
     - survives, cannot change a port (below)
   * - 97
     - ``rre_cdc.v``: ``status_settle == 4'd0`` inverted, so the status sender skips its wait after dfi_rst_n
     - caught by resets
     - caught by resets

Mutant 6 corrupts the sent state of rank 0 on subchannel B at every power-down entry. After a PDE to rank 0 the engine takes that rank as awake, and after a PDE to rank 1 it takes rank 0 as in power-down until rank 0's chip select is next low. Every power-down case of the limits run put rank 1 of A to sleep, so no recovery ever ran on B with a wrong sent state. The power-down recovery and the power-down exits 31, 20, 14 and 13 rows before I now run on rank 0 of B in the same cycles as on rank 1 of A. The mutant names the sleeping rank in precharge all, which the DRAM takes as a power-down exit that carries a command:

.. code-block:: text

   MISMATCH B cycle 2637: expected precharge all, seen cs_n 11110110 ca 0000 0000 000b 000b
   MISMATCH B cycle 2637: the engine made a rank   leave power-down: cs_n 11110110
   MISMATCH B cycle 2637: power-down exit without a NOP: 11110110 0000000002c00b

Mutant 18 drops, in one scoreboard entry, the rule that a read 53 or more rows after the start of the write reach is in the reach whether or not a write to its address was found. The rule decides only for a read outside the parity reach whose data arrives before F - 2, which takes a span longer than 54 rows. The limits run had one such read, 53 rows after its failed write, but the engine still found that write, so the read was discarded with or without the rule, and it only ever used one entry. The read now lies 54 rows after its write, beyond any write that the engine compares. It runs in 48 rounds on both subchannels, each after a dfi_rst_n with 0 to 47 reads ahead of it, so that it takes every scoreboard entry, with its first data slot in A+2 or A+3. A first version of the case at commit 3bf1c0a placed the read in one entry only, and mutant 18 still survived it, because the mutant changes entry 2 alone. The mutant now delivers the read in the third round:

.. code-block:: text

   INFO A cycle 17451: CRC error in the write of cycle 17451, alert at cycle 17511
   MISMATCH A cycle 17516: slot 0 delivered data that had to be dropped (tag 62)
   MISMATCH A cycle 17516: slot 1 delivered data that had to be dropped (tag 62)

Each new case prints a ``COVERED`` line, and each comes with a bad input of ``make bench-selftest`` (``bench_pd_rank0_unsent`` and ``bench_tracker_only``) that the bench before these cases passed:

- ``COVERED rank 0 in power-down during a recovery: B rank 0 high from A+2 to the resume, its open bank neither closed nor reopened``
- ``COVERED power-down exit of rank 0 in the span: B exits before row I - PAR_LAT_MAX - 1 replayed as NOPs with rank 0's bank reopened, the one in that row fatal``
- ``COVERED read 54 rows after a failed write: A and B in every scoreboard entry, first data slot in A+2 or A+3, outside the parity reach, discarded by the write reach before F - 2``

Mutant 13 ties the mode inverter of the dfi_clk mux to 0, so the AND-OR cell passes the OR of dfi_clk and scan_clk in test mode, and with scan_clk low the dfi_clk domain keeps running on dfi_clk. The resets run raised test_mode only while both resets were asserted, where a running domain changes nothing. It now also raises test_mode in operation with dfi_clk running and a command offered, and the mutant moves the outputs in every one of the 24 cycles:

.. code-block:: text

   MISMATCH bench cycle 12618: outputs moved in 24 of 24 dfi_clk cycles under test_mode
   MISMATCH bench cycle 12618: case not reached: dfi_clk domain held for 24 cycles under test_mode with a command offered
   MISMATCH B cycle 12619: row expected cs_n 10101101 ca 001f 001f 1f5f 040d seen cs_n 10101110 ca 001f 001f 1088 027c

The case prints ``COVERED dfi_clk domain held for 24 cycles under test_mode with a command offered``, and the bad input ``bench_mux_mode_stuck`` makes the same change in a copy of the mux.

Mutant 97 lets the first status copy after dfi_rst_n arrive about 15 dfi_clk cycles early. The cleared-copy reads of the resets run (section What the model checks) see it at both clock periods of that run.

Mutant 95 cannot change any port or status value. Let F be the edge at which the sequencer of subchannel B is in the drain with ``drain_fatal`` high. At F the state becomes fatal in both designs, and the mutant alone also sets ``walk_start`` for the cycle from F to F+1. This is its only difference, and the argument follows it from there.

#. The state stays fatal until dfi_rst_n. The state case has no branch for it, a retry needs ``onset``, which ``armed`` blocks outside the run and sequence states, and a resume needs the replay or guard state.
#. ``walk_start`` goes only to ``rre_open_rows``, where it is one more reset term of ``walk_buffered``, ``walk_carry``, ``first_change``, ``pending``, ``reopen_active``, the two fetch valid bits and the queue pointers and count. At F+1 these are cleared in the mutant and may hold other values in the design.
#. ``table_hold`` is high after F, because the state is not run and ``recording`` fell at F. From F+1 on, ``update_valid``, ``act_rank`` and both checkpoint write enables are therefore low in both designs, and neither the open flags, the row registers nor the checkpoint macro is written. Up to F+1 the two designs take the same updates, because the cleared registers differ only after F+1. The cleared registers can change only the checkpoint reads, the fetch stages, the queue and ``first_change``.
#. Those reach the rest of the subchannel only through ``reopen_valid``, ``reopen_done``, ``reopen_rank``, ``reopen_bank`` and ``reopen_row`` (``ckpt_overflow`` is unconnected). ``rre_recovery`` reads them in the reopen state alone, in ``act_allowed``, ``replay_ready`` and ``reopen_next``, so no output, status word or other register of the sequencer sees them in the fatal state.
#. dfi_rst_n resets every register named in step 2 and the write enables of step 3. The registers without reset that they feed (the update stage, the fetch banks, the queue words and the port address and word) are written again before they are read, and the checkpoint macro holds the same words in both designs, because step 3 leaves its writes alone. After dfi_rst_n both designs are in the same state.

The bench cannot kill such a mutant, and it is left as a survivor that the bar allows for.

Clock gates of release 3.0
--------------------------

Release 3.0 passes each macro's clock through a clock gate of its wrapper, enabled by the macro's chip enable, and
clocks the configuration copy, the held status words and the status copy of each subchannel's crossings through gates
whose enable is every condition that changes the register (*Implementation plan*, section Release 3.0, the second
base). The bench was locked before these changes, and it passes them unchanged: the twelve entries in both simulators
on the RTL, and the gate-level check of the sign-off on the final netlist.

The macro gates change no function, and the bench cannot show it otherwise. A macro takes its inputs at a rising edge
and changes its read data only at an edge where ``ce_in`` is 1 and ``we_in`` 0; at an edge where ``ce_in`` is 0 it
does nothing. The gate's enable is ``ce_in`` itself, the registered chip enable of the macro's inputs, so it drops
exactly the edges at which the macro would do nothing, and the read data holds until the next read whether the clock
is gated or not. The RTL reads the macros' outputs in these places (read in the sources, not traced cycle by cycle
in simulation):

- The write-data window's W3 register takes the macro's word when ``replay_sel`` is high at its next enabled edge,
  and its gate follows ``data_enable``, so a replayed word can be taken in a later cycle than the one after its read.
- The open-row table keeps the command window's row in ``walk_buffer`` when ``walk_valid`` is high, and takes the
  checkpoint's word into the reopen queue when ``fetch_b_valid`` is high, two stages after the fetch; the queue then
  holds it as a register.
- The command path selects the command window's row for a replayed row (``c3_source`` 1) combinationally.

In each, the word comes from the macro's output, which no write and no idle cycle changes, so a word taken in any
later cycle is the word of the last read, as it was with the free clock. The macro model of the bench (``models/``) holds its
read data in the same way, and the gated RTL passed every entry with it. Whether a macro of silicon holds its output
over cycles without a clock is the macro's own property, which its Liberty view does not state.

The register gates change function only if their enables miss a change. The runs dfi_reset_reads, hreset_reads and
reset_config (section Resets alone and long idles), written before the gates, read the status words from the first
hclk edge after each reset and use a configuration written across dfi_rst_n, and their bad inputs are the registers
that a gate opened by the load alone would give.

A mutant that holds a gate open, or passes one more edge, changes the power alone and no port or status value, so the
bench cannot catch it. Such a mutant is listed here with the run that would see it: the sign-off's power check on the
final netlist, whose instance table shows each gated macro's and register's power falling with its enable.

Limitations
-----------

- The bench releases hresetn in the middle of an hclk cycle. A release inside the synchronizer's recovery window before edge 1, where the specification lets a transfer on edge 1 be dropped, is not simulated.
- Release 1.0's bench kept dfi_rst_n asserted for at least 6 dfi_clk cycles. The bench now adds pulses of one dfi_clk cycle, which release 1.0 can miss (section Reset changes of release 1.1). A glitch that does not span a rising edge of dfi_clk is not simulated, because zero-delay models cannot show the setup miss that makes it reset part of the domain.
- The bench runs dfi_clk at 1.000, 1.176, 2.0 and 2.6 ns with hclk at 2.5 ns, and at 1.176 ns with hclk at 9.408 ns. Only the latencies, registers and grade_8000 entry and the power workload of DDR5-8000 run at 1.000 ns. The other runs count cycles and rows with DDR5-6800 settings, and 8 of 9 of them fail at 1.000 ns on their own rows and settings (for example a short TRFC that breaks tRFC1), so they would need the same scaling to run there. The new reset runs do not run at 1.000 ns. A sweep of the drain run from 1.0 to 4.0 ns passed when the status check was fixed, but it is not part of the bench.
- Patterns A, B and D start a read 6 slots after a write, closer than the 8 slots that the specification takes from DDR5 timing. The engine relies on that spacing only to keep a write out of the row of a later read of its address, which no traffic does, because every such pair is rows apart.
- Below 1.000 ns the DRAM model times tXS after a self-refresh exit with tRFC1 taken as the programmed TRFC, and times no power-down exit. Pattern A breaks the bench's tFAW of 23.52 ns at DDR5-6800 counts, where that check is off. After a dropped self-refresh entry it leaves that rank unchecked until dfi_rst_n, because the specification expects the DRAM to be initialized again.
- The reach edges at an alert in cycles R to R+2 depend on D and GUARD, which set the index of the idle row on the pins, so the retry run does not place reads exactly in rows I - PAR_LAT_MAX and I - PAR_LAT_MAX - 1 or a write at the start of the write reach. The model checks the reach of every reissue in flight there.
- The first fatal cycle is checked from the discard side. Read data arrives two cycles before it in the limits run, but no case has read data that must still be delivered in the cycle before that.
- Where the specification leaves a choice, the model takes the reading given here. A retry is counted for each alert from cycle P - 2 of the precharge all to cycle R - 1, where the model tells an alert in cycle P - 2 from an absorbed one by the CA bits of the row in cycle P, which the gate leaves as the precharge all's codes under chip selects at their idle level (the specification does not define the CA bits of a gated row), and the subchannel goes fatal at the alert that makes the count pass RETRY_LIMIT (RETRIES may or may not count that alert). Data of a read that had no free scoreboard entry may be delivered or not, and may set the unexpected-read-data bit. A read whose burst was partly delivered before the alert may be delivered again in full from its reissue.
- The status word STATUS_x is compared for its sequencer state only against groups of states (drain and rebuild, the sequence steps), because the model does not follow the engine's internal step changes to the cycle.
- Outside the runs at 1.000 ns the DRAM model counts its times in DRAM clocks, which are the same at both grades. The rules of the specification that count cycles against DRAM times are checked at DDR5-8000 by those runs alone, and otherwise by the specification's arithmetic. Some directed runs program values that break those rules on purpose (TRFC 20, TRP 0, GUARD 0 and 2), to reach the short and zero settings of the sequence. The bench checks the register rules of the specification, not the rules against DRAM times.
- The coverage line of a retry at the end of the guard counts a retry whose D is s plus its cycles from the first replayed row plus 2, which also holds for an alert while rows D - 1 and D are on the pins, because the model knows the earlier try's D only within bounds.
- The sequencer cases time their alerts from the model's record of a pass of the same rows (the resume, the first refresh row, the replay start) and from the position of a row in the scheduler queue, so a change of the engine's timing moves the alerts with it rather than failing. Each case also checks its own outcome: a counted retry, the DRAM model's limits, the refreshes owed, or the fatal cause.
- Where a replayed refresh sets the cycle in which ready rises, every D within the model's bounds whose guard has ended by then gives that cycle, and the model takes the largest. It then compares the replayed write data only up to that D, and the coverage line of a retry at the end of the guard counts by it.
- The model tracks the D of a retry that comes after row D of the try before from the candidates of the replay start. The write data of the rows between the lower bound of the earlier D and the retry's D is not compared, because the window never took data in the idle rows there.
