Protocol models
===============

Two Murphi models check the replay protocol of the specification *Interface* (sections Recovery and Rules for the scheduler and PHY) at the smallest sizes at which requests collide. The message model follows what passes between the engine, the PHY and the DRAM, one DFI cycle at a time. The pipeline model follows the engine itself through C1 to C3, the alert register, both windows, the open-row table, the checkpoint and the scoreboard, with only the stalls and bypasses that the specification states. Both models check the same three properties:

- Every RD and WR that the DRAM executes, original or reissued, finds open the row that the scheduler meant when it sent the original.
- Every read tag is delivered exactly once with the data of the last write before it in the scheduler's order, which includes a read that follows a write whose data failed CRC. When the run ends, the DRAM holds the data of every write.
- Every recovery ends in the resume or the fatal state within a bounded number of cycles.

The message model checks a fourth property: a rank in self-refresh or power-down leaves it only when the scheduler tells it to, and receives no command from the engine.

A message that its receiver does not expect in its state fails the check. The DRAM rejects an ACT to an open bank, a RD or WR to a closed bank or to another row, a REF with a bank open and a second half without its first, and the engine rejects read data with no read in flight and a row accepted while the window is stopped.

Running the models
------------------

``make model`` runs both models. It is not part of CI. For each model, rumur (Debian package ``rumur``) generates a verifier with ``MODEL_THREADS`` threads (4 unless you set it), ``cc -O2 -mcx16`` compiles it, and the verifier explores every reachable state. Generated code, binaries and logs go to ``build/model``. Each model takes about 2 minutes on 4 threads, and the pipeline model needs about 10 GB of memory. The run fails when a model finds a violation, when a cover property is never reached, when a verifier runs longer than 300 s, or when rumur is missing. On a failure the end of the log shows the trace, and ``build/model/NAME.log`` has the whole of it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Run time
     - Peak memory
   * - message
     - 51,484,460
     - 59,748,943
     - 124 s on 4 threads
     - 7.1 GB
   * - pipeline
     - 49,505,690
     - 53,965,759
     - 133 s on 4 threads
     - 9.8 GB

Each model also reports how often each cover property was reached, so that you can see that these cases occur at all: both alert classes, overlapping alerts, a span start moved back over a straddle, a gated read, a squashed reissue, a read after a CRC-failed write, a stale reopen, a refresh owed, a retry that resumes, the retry limit, the span limit, and a read in the span delivered whole, also at a retry. The pipeline model adds a read discarded by the parity reach, a read outside it discarded by the write reach and a write after a read of its address. The message model adds a read delivered whole with an earlier write to its address, a read that overtakes an earlier one waiting for its reissue, a recovery with rank 1 in self-refresh and one in power-down, a power state entry in the span and an entry dropped after a parity error.

The constants at the top of each model name rules whose removal gives a counterexample, most of them rules that failed as first written. Set ``TABLE_UPDATED_TO_L``, ``DRAIN_WAITS_FOR_DATA``, ``WRITE_REACH`` or ``PARITY_REACH_EARLY`` to false in the pipeline model, or in the message model ``WAR_ROWS`` below ``PAR_SPAN`` or ``TRACK_POWER`` or ``POWER_SPAN_FATAL`` to false, and ``make model`` fails with the counterexample described below.

Message model
-------------

The model has rank 0 with two banks of two rows each, and rank 1 with no banks, which only changes its power state. The scheduler sends six rows with one command each (ACT, RD, WR or PRE to rank 0), at most three reads and two writes, and at most one command that starts in the last slot of its row and ends in slot 0 of the next. The first row can instead be an SRE or a PDE to rank 1, which then stays in self-refresh or power-down for the rest of the run. Each cycle carries rank 1's chip select as high, low, or low for the command of that cycle. Time advances one DFI cycle per step. The DRAM executes what reaches it, drops every command from a parity error until its alert pulse ends, and stores garbage for write data that fails CRC. Rank 1 leaves self-refresh when its chip select is high and power-down when it is low. It rejects a low chip select outside its own commands while awake and not ignoring commands, and a command other than the exit while in power-down. The PHY answers every read enable 4 cycles after the read, with garbage for a read that the DRAM dropped. Parity alerts come 1 cycle after the failed half and last 2 cycles, CRC alerts come 1 to 3 cycles after the data and last 1 cycle, and pulses that overlap form one pulse on the one wire. With these latencies a read can still be in flight when the parity reach no longer holds it, so for some reads the write reach decides alone.

The engine closes the gate in the cycle in which it sees the alert, takes the row of that cycle without sending it, and takes one more row when that row starts a straddling command. It then computes s from the older of the two spans, moves s back over a straddle, goes fatal when rows s to L hold a power state entry, drains, sends precharge all, a refresh when one is owed, the reopening activates and the replay, waits out the guard time and resumes. An alert from the precharge-all to the end of the guard is a retry, and the retry limit is explored as both 0 and 1. The run has at most two errors, and the second comes before the recovery from the first has resumed.

At the alert and at every retry the engine discards the reads in flight from the span that lie in the parity reach or whose latest earlier write to their address lies in the write reach, as the specification's Drain section gives them, and delivers the others whole. It finds the latest earlier write by looking back through the whole window, which is far shorter than the 52 rows of the engine's write tracker, so the cap of SPAN_LIMIT at 54 and the discard of a read beyond the tracker (design review case 30) are left to the bench. The move back of s applies to both reaches, as in the engine (case 29). The reaches are counted from the row of the alert cycle, which the gate holds back, at a retry in the replay from the replayed row of that cycle, and otherwise from the row after L. The scheduler sends a write only more than ``WAR_ROWS`` rows after a read of its address, and ``WAR_ROWS`` is ``PAR_SPAN``.

The model leaves out the pipeline stages and the alert register, so its gate closes in the alert cycle itself, two cycles before the engine's. It takes the bank state at s from a copy kept with each window row, not from the live table and the checkpoint. Its engine keeps rank 1's state as of the rows sent, drives that rank's idle level in every cycle it makes up, and sends precharge all and refresh to rank 1 only while it is awake. It does not model DRAM timing, the scheduler's idle rows, auto-precharge, PRE all from the scheduler, banks of the second rank, power state exits, the window wrapping, read time-outs, credits or dfi_rst_n. An entry is allowed in the first row only, and exits not at all, so that the model stays within 300 s on 2 threads. An entry in the first row already reaches both a span that covers it and a recovery after it. Without exits the model checks neither the fatal rule for an exit in the span nor the replay of an older power-down exit as a NOP (design review case 26). The wait for tXS after a self-refresh exit (case 24) needs DRAM timing, which the model does not have either.

Pipeline model
--------------

The model has the command path from C1 to C3 with the gate on C3's output, the alert register, sch_x_ready with the extra row that carries a second half, the write-data path W1 to W3 with the write-data window written at W2, the write tracker and the read return path. C2 writes the command window, the scoreboard entry and the tracker, and the open-row table and the checkpoint are updated one cycle after C2. The sequencer rebuilds each bank's state at s from the live table, the checkpoint and rows s to L as the specification's Sequence section states, and the model compares the result with the state the bank really had at s. The cycles follow the specification. The gate acts from cycle A+2, L is the row accepted in A+1 (or A+2), and a read whose data reached the pins by A+1 is delivered whole.

It explores three traffic shapes from reset. In the first, the scheduler sends six commands back to back and one error occurs. In the second, it sends five rows, one of which may be idle, and a second error may occur while the sequencer runs, so that retries are covered. In the third, one bank has been open since before the first row, and the scheduler sends four commands with one error. The spans reach back further than the traffic of the first two shapes, so only the third has a bank that is open at s and activated again before the freeze, which the checkpoint must follow. All three have one rank with two banks of two rows each, two reads, one write and a 32-row window.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value in the model
   * - Write latency
     - 2 cycles
   * - Read data at R2
     - 6 cycles after the read leaves
   * - Parity alert
     - 1 cycle after the failed command, 2-cycle pulse
   * - CRC alert
     - 1 to 4 cycles after the data, 1-cycle pulse
   * - Parity reach, write reach
     - from row I - 2, and from row I - 7 or s, whichever is later
   * - Tracker
     - the writes of the 8 rows before the read
   * - SPAN_LIMIT
     - 10 rows, which is also the cap of the tracker's rows plus 2
   * - GUARD
     - 5 cycles
   * - Write after a read of its address
     - at least 4 rows (PAR_LAT_MAX + 3)

With these latencies a read outside the parity reach can still be in flight after A+1, so the write reach alone decides for a read 3 rows after a write to its address whose data fails CRC at the longest latency. The read latency is the least that the specification's rule on CRC alerts allows for such a read, and 2 cycles more than its rule on parity errors needs.

The scheduler keeps two activates to a bank at least SPAN_LIMIT rows after the precharge before the first of them, which is what tRP + tRC guarantees, and keeps tWTR before a read. It keeps a write at least 4 rows after a read of its address, and a read more than 8 rows after a write to its bank that came before the bank's last activate, as tWR, tRP and tRCD do for the engine's 52 rows.

The tracker finds each read's latest earlier write when the read is in C2, and forgets a bank's writes at each activate to it, as the engine does. In the cycle after the alert register first shows the alert, the scoreboard discards the reads in flight from the span that lie in the parity reach or whose latest earlier write lies in the write reach, and the others are delivered whole. It does the same at every retry. A read more than 8 rows after the start of the write reach counts as in it. The reaches are counted from the pin index of cycle A, which at the first alert is the index in C2 less 2 rows, and at a retry is the replayed row on the pins in cycle A, or D + 1 while none is. The locator compares L - s with SPAN_LIMIT and with the cap.

The model leaves out the second rank, so two activates never share a row and the checkpoint's holding register is not exercised. It also leaves out auto-precharge, PRE all from the scheduler, the idle cycles of TRP, TRFC, ACT_GAP and REOPEN_WAIT, DRAM timing in the replay, read time-outs, credits and SB_DEPTH, per-slot tags, the window wrapping, self-refresh and dfi_rst_n. With one straddling command per run, s never moves back onto a row that itself begins with a second half (design review case 22), and neither model covers the deselected slot 0 of row s. An alert whose span would start before the first row replays from row 0, where the engine would be fatal with cause 3, as if idle rows had come before the traffic.

Of the reach rule the model leaves out the following.

- The scheduler's distance is kept but not shown to be needed. A read in the first row of the parity reach goes wrong only when a write to its address 3 rows later leaves before the gate, and after a parity alert the DRAM drops that write. A CRC alert from another write needs a second write and eight rows. The model passes with the distance one row shorter, and also with the earlier rule that discards every read in the span. The message model shows both.
- Design review case 31 (a later write to the address of a read in the write reach) and the limit of the write reach at s also need a second write.
- No read in a span within the cap lies more than 8 rows after the start of the write reach, so the count of such a read as in the reach (case 30) is never decisive.
- No alert comes in cycles R to R+2 (case 32), because the guard outlasts every alert of the replay and no error occurs after the resume.
- With two reads, no read that is delivered whole overtakes one that waits for its reissue. The model checks that each tag is delivered once with the right data, not the order.
- Parity alerts have one latency, so the parity span is one row, and the rule that read data arrive no earlier than A+2 after a parity error is not at its limit here (see What the models found).

What the models found
---------------------

Four rules fail in the models as they were first written. The specification already carries the fix for three of them. Two more come from the power states of design review case 21.

An engine that does not follow rank 1's power state fails in two ways. With rank 1 in power-down since the first row and a parity error on a later ACT, the recovery's precharge all reaches rank 1 (command to a rank in power-down). With rank 1 in self-refresh and a CRC error on a later write, the gate holds rank 1's chip select high, which ends its self-refresh, and the replayed rows then hold it low on the awake rank. Set ``TRACK_POWER`` to false to see either.

A power state entry in rows s to L must be fatal. A parity error on the SRE itself makes the DRAM drop it, while the engine, which sent it, holds rank 1's chip select low for self-refresh from the gate on, and the precharge all of the recovery reaches the awake rank. Set ``POWER_SPAN_FATAL`` to false to see it. With the rule, the model stops checking rank 1 at the fatal state, because the DRAM must be initialized again.

A read at or after s whose return is discarded is read again in the replay, after a later write to the same address in the span has already reached the DRAM. The reissued read then returns the newer data, or the garbage of that write when its data failed CRC (design review case 23). The message model now discards only the reads in the two reaches. It passes with ``WAR_ROWS`` equal to ``PAR_SPAN`` and fails one row closer, where a read in the first row of the parity reach is discarded while a write to its address one row later still leaves before the gate. Discarding every read in the span, as before, fails at that distance on a read three rows before a write to its address, with a CRC alert on another write. The pipeline model carries the reaches and the distance too, but its one write cannot show either of these two counterexamples (section Pipeline model).

The live table and the checkpoint must take every accepted row up to L. Holding them from the freeze fails, because rows accepted up to A+2 pass C2 and the update stage after the freeze. An activate still in C2 or in the update stage when the gate closes is then missing from the checkpoint, and the rebuild reopens the bank with an older row. The pipeline model shows this in its third traffic shape, whose bank was opened before the first row. The specification's Sequence section says the table holds the state as of L, but its section Alerts during recovery still says that the table does not change from the freeze to the resume. That sentence should say that no row after L, no reopening activate and no replayed row changes them.

The drain must last until the write data of every accepted write has been recorded, not only until the data of the writes that left has been sent. A write in the last accepted row never leaves, and with no read in flight and a short alert pulse the drain otherwise ends before its data reaches W2. The replay then sends whatever that window row held. The specification's Drain section has the fix.

A read that the DRAM dropped after a parity error must have its data reach the pins no earlier than cycle A+2, because data that arrives by A+1 is delivered whole. With read data one cycle earlier, the pipeline model delivered the PHY's garbage when its parity alerts came up to 2 cycles after the command. Its read latency is now at the limit of the rule on CRC alerts instead. One cycle shorter, a read 3 rows after a write to its address whose data failed CRC at the longest latency has its data in A+1, and is delivered with the write's garbage. The specification asks for RDLAT larger than PAR_LAT_MAX, which allows data in cycle A+1. The rule should ask that the first data slot of a read reach dfi_x_rddata at least PAR_LAT_MAX + 2 cycles after the read leaves, and that a read after a write to the same address have its data arrive at least 2 cycles after the write's latest CRC alert.

Each part of the discard rule was removed in turn from a copy of the message model, and each removal gave a counterexample: the parity reach (a read dropped after a parity error on itself), the write reach (a read of a write whose data failed CRC at the longest latency, outside the parity reach), the row of margin on the parity reach (a read from the last slot whose second half failed parity), the row of margin on the write reach (a write from the last slot whose data failed CRC at the longest latency), the limit of the write reach at s (a write just before s, a read of its address in the span, and a later write to the address whose data failed CRC), and the discard at a retry (a parity error on a reissued read). Discarding by the parity reach alone passes with the earlier latencies and fails with the present ones.

The same was done in copies of the pipeline model, with these results. Each counterexample fails with a read delivered with wrong data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Removed
     - Counterexample
   * - The parity reach
     - A read has a parity error, and the PHY's data for the dropped read is delivered.
   * - The write reach (``WRITE_REACH`` false)
     - A write fails CRC 4 cycles after its data reaches the DRAM, and a read of its address 3 rows after it, in row I - 3, is delivered whole with the write's garbage.
   * - The row of margin on the parity reach (``PARITY_REACH_EARLY`` false)
     - A read from slot 3 of row I - 2 has its second half fail parity, and the PHY's data for the dropped read is delivered.
   * - The row of margin on the write reach
     - A write from slot 3 of row I - 7, which moves s back onto it, fails CRC at the longest latency, and a read of its address in row I - 3 is delivered with the garbage.
   * - The discard at a retry
     - A parity error on a reissued read in the replay, and the PHY's data for it is delivered.

Each of the following rules of the specification was also removed in turn from a copy of a model, and each removal gave a counterexample: the older of the two span starts, moving s back over a straddle, discarding the returns of reads in flight, discarding a read whose second half leaves under the gate, waiting for ALERT_n high before the precharge all, and running the drain and the precharge all again on a retry. In an earlier version of the pipeline model, whose replay ended at L plus the write latency, the guard failed when GUARD equalled the longest CRC latency, because the alert reaches the alert register one cycle after the latency has run out. Since the replay runs to D, the model passes with that GUARD.

Decisions
---------

Where the rules leave a choice, the models take these readings.

- The locator computes s from the index in C2 in cycle A+1, the first cycle in which the alert register shows ALERT_n low, less the larger span and 2 rows (one for C2 to the pins and one for the register). This equals the specification's pin index I less the larger span.
- The pipeline model's locator compares L - s with the span limit for L the row accepted in A+1 (or A+2), also when the scheduler has no command to offer in that cycle.
- Every cycle that advances the index writes a command row, an idle one when no row was accepted, so a span never replays a stale row.
- The open-row table and the checkpoint take every row through L, one cycle after C2, and nothing else writes them until the resume. The reopening activates and the replay never do.
- A retry runs the drain again, waiting for ALERT_n high and for the reads and writes of the interrupted replay, and then the whole sequence from the precharge all. The write-data window keeps feeding the data of replayed writes that left before the retry gate.
- An alert that the alert register shows in the last guard cycle is a retry, and sch_x_ready stays low.
- A precharge to a bank that was never opened since reset makes the rebuild reopen it with whatever the checkpoint holds. The replayed precharge closes it again.
- The DRAM finishes every write it accepted before a parity error, data included, and ignores commands from the failed half until its alert pulse ends.
- Write data lands in the DRAM before a command of the same cycle, and the scheduler keeps tWTR, so a read after a write sees its data.
- A parity error drops a power state entry like any other command. An exit is taken from the chip select alone and is never dropped.
- A rank-1 entry in the span is checked at the freeze, where L is known in the model, and the engine is fatal from there.

Bench tests
-----------

Each counterexample that the models gave is a case for the testbench. The first nine come from the discard rule and the scheduler distance of design review case 23, the next three from the other rules that failed, each set up at the limit that the fixed rule allows, and the others from the rules that the models showed to be needed. Cases that need a read in flight after A+1 outside the parity reach use a PHY delay above the least that the latency rule allows.

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - Case
     - Setup
     - Stimulus
     - Expected
   * - Write after read at the limit
     - Bank open, RD to address X in row I - PAR_LAT_MAX - 1, the first row of the parity reach, its first data slot after A+1 (PHY delay above the least allowed)
     - WR to X exactly PAR_LAT_MAX + 3 rows after the RD, and a CRC error on another write that sets I
     - RD discarded and delivered from its reissue with X's data from before the WR, because the WR is held back by the gate and replayed after the RD (with the WR one row closer it leaves before the gate and the reissue returns its data)
   * - Read outside both reaches with a later write
     - RD to X in row I - PAR_LAT_MAX - 2 or earlier, inside the span, first data slot after A+1, no write to X in the span before it
     - WR to X at least PAR_LAT_MAX + 3 rows after the RD and leaving before the gate, and a CRC error on another write
     - RD delivered whole during the drain with the data from before the WR, without the reissue flag, and its reissue squashed
   * - Read of a failed write outside the parity reach
     - WR to X, RD of X after it in row I - PAR_LAT_MAX - 2 or earlier, first data slot after A+1 (for example CRC_LAT 0x2D10, the RD 23 rows after the WR and a PHY delay of 49 DRAM clocks)
     - CRC error on the WR's data (at 40 in the example)
     - RD discarded and delivered from its reissue with the WR's data
   * - Straddling read at the start of the parity reach
     - RD starting in slot 3 of row I - PAR_LAT_MAX - 1
     - Parity error on its second half at PAR_LAT_MAX
     - PHY's data for the dropped RD discarded, RD delivered from its reissue
   * - Write just before s
     - CRC_LAT 0x2D04, WR W0 to X, RD of X 23 rows later, first data slot after A+1 (PHY delay of 49 DRAM clocks)
     - WR W1 to X exactly PAR_LAT_MAX + 3 rows after the RD, its data failing CRC at 8, which puts s one row after W0
     - RD delivered whole with W0's data, not discarded (its reissue would follow the failed W1)
   * - Straddling write at the start of the write reach
     - WR to X starting in slot 3 of row I - CRC_LAT_MAX - 1, so that s moves back onto it, RD of X after it outside the parity reach, first data slot after A+1 (settings as in the case before)
     - CRC error on the WR's data, its alert CRC_LAT_MAX after the row of the WR's second half
     - RD discarded and delivered from its reissue with the WR's data
   * - Reissue outside both reaches at a retry
     - Recovery whose replay carries a RD to X outside both reaches counted from the replayed row of the retry alert, and a WR to X after it in the span
     - Alert during the replay after the RD's reissue has left, before its data arrives
     - Reissue delivered whole with the reissue flag and X's data from before the WR
   * - Parity error on a reissued read
     - Recovery after a parity error on a RD
     - Parity error on the RD's reissue in the replay
     - PHY's data for the reissue discarded, RD delivered from the second replay
   * - Read overtaking a reissue
     - WR to X failing CRC, RD of X in the write reach, then RD of Y outside both reaches, both with first data slots after A+1
     - CRC alert on the WR
     - RD of Y delivered whole during the drain, RD of X after it from its reissue with the WR's data
   * - Activate in C2 at the freeze
     - Bank 1 open at row R1, a WR to it after the span start
     - PRE, then ACT to row R2, to bank 1, the ACT accepted in cycle A-2, and a parity error on the row before the PRE
     - Bank 1 reopened at R1, and the replayed WR finds R1 open
   * - Write in the last accepted row
     - No read in flight, CRC alert with the shortest pulse
     - WR accepted in cycle A+1, CRC error on an earlier write
     - Drain lasts until the WR's data is recorded, and the replayed WR carries the scheduler's data
   * - Dropped read at the latency limit
     - Read data reaching dfi_x_rddata PAR_LAT_MAX + 2 cycles after the read leaves
     - Parity error on a RD at PAR_LAT_MAX
     - PHY's data for the dropped RD discarded, RD delivered from its reissue with the reissue flag
   * - Parity alert hiding a CRC failure
     - WR whose data fails CRC at CRC_LAT_MAX
     - Parity error at PAR_LAT_MIN on a RD of the same address two rows later
     - Replay starts at the WR's row, and the RD is delivered with the WR's data
   * - Span start on a second half
     - WR starting in slot 3, ending in slot 0 of the next row
     - CRC error on its data at the latency that puts s on the row of its second half
     - s moves back one row, and the DRAM ends up holding the WR's data
   * - Dropped read in flight
     - RD sent just after a command with a parity error
     - PHY answers the dropped RD with random data
     - Random data discarded, RD delivered from its reissue
   * - Read straddling the gate
     - RD starting in slot 3 of the last row that leaves before the gate
     - Parity error on its first half, second half leaving under the gate
     - Its return discarded, tags delivered in order, the RD from its reissue
   * - Long parity pulse
     - No reads or writes in flight, parity pulse longer than the drain would otherwise take
     - Parity error on an ACT, then a RD to its bank
     - Precharge all sent only after ALERT_n is high again, and the replayed RD finds its bank open
   * - Alert during the reopen
     - Recovery after a CRC alert, with a write whose data leaves during the drain
     - CRC error on that data, its alert arriving after the precharge all
     - Retry drains and sends precharge all again before any activate, so no ACT reaches an open bank
   * - Alert at the end of the guard
     - GUARD equal to CRC_LAT_MAX, counted as the specification gives it
     - CRC error on the last replayed WR at CRC_LAT_MAX
     - Retry from the same s and L, not a new recovery with a later s
   * - Rank in power-down during a recovery
     - PDE to rank 1 more than the longest span before the error, rank 1's chip select high from then on
     - Parity error on a rank 0 ACT
     - Rank 1's chip select high in every slot from A+2 to the resume, so no precharge all, refresh or ACT reaches it, and the recovery resumes
   * - Rank in self-refresh during a recovery
     - SRE to rank 1 more than the longest span before the error, rank 1's chip select low in every slot from then on
     - CRC error on a later rank 0 WR
     - Rank 1's chip select low in every slot from A+2 to the resume and after it, the DRAM still in self-refresh at the end
   * - Dropped self-refresh entry
     - SRE to rank 1, rank 1's chip select low from then on
     - Parity error on the SRE's slot
     - Fatal with cause 4, rank 1's chip select held low in the fatal state
