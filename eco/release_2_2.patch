--- a/rtl/rre_csr.v
+++ b/rtl/rre_csr.v
@@ -34,8 +34,8 @@
     input  wire         dfi_running_b
 );
 
-    localparam [31:0] BLOCK_ID = 32'h52524501;
-    localparam [7:0]  REVISION = 8'h01;
+    localparam [31:0] BLOCK_ID = 32'h52524502;
+    localparam [7:0]  REVISION = 8'h02;
 
     // Take the revision byte from tie cells, so that a metal-only change can
     // set any of its bits after masks. The low byte of BLOCK_ID is not read.
@@ -263,21 +263,21 @@
 
     always @(posedge config_clk[7]) begin
         if (!hrst_n)
-            guard <= 8'd40;
+            guard <= 8'd49;
         else
             guard <= hwdata[7:0];
     end
 
     always @(posedge config_clk[8]) begin
         if (!hrst_n)
-            trp <= 6'd13;
+            trp <= 6'd16;
         else
             trp <= hwdata[5:0];
     end
 
     always @(posedge config_clk[9]) begin
         if (!hrst_n)
-            trfc <= 10'd250;
+            trfc <= 10'd296;
         else
             trfc <= hwdata[9:0];
     end
@@ -291,14 +291,14 @@
 
     always @(posedge config_clk[11]) begin
         if (!hrst_n)
-            act_gap <= 4'd5;
+            act_gap <= 4'd6;
         else
             act_gap <= hwdata[3:0];
     end
 
     always @(posedge config_clk[12]) begin
         if (!hrst_n)
-            reopen_wait <= 6'd28;
+            reopen_wait <= 6'd33;
         else
             reopen_wait <= hwdata[5:0];
     end
--- a/tb/rre_model.sv
+++ b/tb/rre_model.sv
@@ -4,11 +4,43 @@
 
   localparam int SB_DEPTH = 48;
 
-  // DRAM limits in DRAM clocks
-  localparam int T_RCD = 52;
-  localparam int T_RP  = 54;
-  localparam int T_RAS = 112;
-  localparam int T_WR  = 100;
+  // DRAM limits in DRAM clocks at DDR5-6800
+  localparam int T_RCD_6800 = 52;
+  localparam int T_RP_6800  = 54;
+  localparam int T_RAS_6800 = 112;
+  localparam int T_WR_6800  = 100;
+
+  // DRAM limits in DRAM clocks of the run, which a run at a shorter DRAM clock scales
+  int T_RCD = T_RCD_6800;
+  int T_RP  = T_RP_6800;
+  int T_RAS = T_RAS_6800;
+  int T_WR  = T_WR_6800;
+
+  // DRAM times in ps that only a run at DDR5-8000 checks, 0 where unchecked
+  int dram_clock_ps = 294;
+  int t_rfc1_ps = 0;
+  int t_xs_ps = 0;
+  int t_rrd_l_ps = 0;
+  int t_faw_ps = 0;
+
+  // Count of DRAM clocks at the run's DRAM clock that covers count_6800 clocks of DDR5-6800
+  function automatic int grade_count(int count_6800);
+    return (count_6800 * 294 + dram_clock_ps - 1) / dram_clock_ps;
+  endfunction
+
+  // Keep the DDR5-6800 times in ns at a DRAM clock of clock_ps, and check the times that only the faster grade
+  // adds where check_times is set
+  function automatic void dram_grade(int clock_ps, bit check_times);
+    dram_clock_ps = clock_ps;
+    T_RCD = grade_count(T_RCD_6800);
+    T_RP  = grade_count(T_RP_6800);
+    T_RAS = grade_count(T_RAS_6800);
+    T_WR  = grade_count(T_WR_6800);
+    t_rfc1_ps = check_times ? 294000 : 0;
+    t_xs_ps = check_times ? 304600 : 0;
+    t_rrd_l_ps = check_times ? 5880 : 0;
+    t_faw_ps = check_times ? 23520 : 0;
+  endfunction
 
   typedef enum int {
     CMD_ACT, CMD_WR, CMD_RD, CMD_MRW, CMD_MRR,
@@ -100,12 +132,12 @@
     c.crc_pulse_max = 6;
     c.span_limit = 54;
     c.retry_limit = 3;
-    c.guard = 40;
-    c.trp = 13;
-    c.trfc = 250;
+    c.guard = 49;
+    c.trp = 16;
+    c.trfc = 296;
     c.trefi = 3316;
-    c.act_gap = 5;
-    c.reopen_wait = 28;
+    c.act_gap = 6;
+    c.reopen_wait = 33;
     c.rd_timeout = 64;
     return c;
   endfunction
@@ -1206,12 +1238,15 @@
       return 0;
     endfunction
 
-    // Power states for the sequencer rows: a rank within tXS of its self-refresh exit is not named
-    function logic [3:0] seq_bits();
+    // Power states for the sequencer rows of cycle at (this cycle by default): a rank within tXS of its
+    // self-refresh exit is not named
+    function logic [3:0] seq_bits(int at = -1);
       logic [3:0] bits;
+      if (at < 0)
+        at = cyc;
       bits = power_bits(hold);
       for (int r = 0; r < 2; r++)
-        if (hold.power[r] == PS_AWAKE && cyc <= hold.exit_slot[r] / 4 + cfg.trfc + 9) begin
+        if (hold.power[r] == PS_AWAKE && at <= hold.exit_slot[r] / 4 + cfg.trfc + 9) begin
           bits[r + 2] = 1'b1;
           cov_txs_skip++;
         end
@@ -2013,7 +2048,9 @@
             end else if (!rec_retry) begin
               index_idle();
             end
-            if (drain_limit_reported == 0 && cyc > rec_freeze + cfg.rd_timeout + 200) begin
+            // The drain waits for ALERT_n high again, however long the pulse
+            if (drain_limit_reported == 0 && !alert_low && cyc > rec_freeze + cfg.rd_timeout + 200 &&
+                cyc > alert_high_since + 200) begin
               fail("sequencer never sent precharge all");
               drain_limit_reported = 1;
             end
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -114,6 +114,9 @@
     int              act_at [64];
     int              act_ok [64];
     int              wr_end [64];
+    int              ref_at [2];
+    int              group_act_at [2][8];
+    int              recent_acts [2][$];
     int              garbage_reads = 0;
     int              power_events [4];
     logic [7:0]      passed_cs [int];
@@ -594,6 +597,12 @@
           wr_end[b] = -100000;
         end
       end
+      for (int r = 0; r < 2; r++) begin
+        ref_at[r] = -100000;
+        for (int g = 0; g < 8; g++)
+          group_act_at[r][g] = -100000;
+        recent_acts[r].delete();
+      end
       carry_reset(dram_carry);
       passed_cs.delete();
       lost_ranks = 2'b00;
@@ -663,6 +672,37 @@
       act_ok[bank] = slot + T_RP;
     endfunction
 
+    // DRAM clocks that cover a time in ps
+    function int clocks_of(int time_ps);
+      return (time_ps + dram_clock_ps - 1) / dram_clock_ps;
+    endfunction
+
+    // Check the times of the faster grade that count from a refresh, a self-refresh exit or other activates
+    function void check_grade_times(command_t command, int rank, int bank);
+      int group;
+      if (command.kind == CMD_NOP)
+        return;
+      if (t_rfc1_ps > 0 && command.slot - ref_at[rank] < clocks_of(t_rfc1_ps))
+        fail($sformatf("%s to rank %0d only %0d clocks after REF, tRFC1 is %0d clocks", cmd_name(command.kind), rank,
+                       command.slot - ref_at[rank], clocks_of(t_rfc1_ps)));
+      if (t_xs_ps > 0 && command.slot - dram_carry.exit_slot[rank] < clocks_of(t_xs_ps))
+        fail($sformatf("%s to rank %0d only %0d clocks after its self-refresh exit, tXS is %0d clocks",
+                       cmd_name(command.kind), rank, command.slot - dram_carry.exit_slot[rank], clocks_of(t_xs_ps)));
+      if (command.kind != CMD_ACT)
+        return;
+      group = bank % 32 / 4;
+      if (t_rrd_l_ps > 0 && command.slot - group_act_at[rank][group] < clocks_of(t_rrd_l_ps))
+        fail($sformatf("ACT to bank %0d only %0d clocks after an ACT to its bank group, tRRD_L is %0d clocks", bank,
+                       command.slot - group_act_at[rank][group], clocks_of(t_rrd_l_ps)));
+      if (t_faw_ps > 0 && recent_acts[rank].size() == 4 && command.slot - recent_acts[rank][0] < clocks_of(t_faw_ps))
+        fail($sformatf("ACT to bank %0d is the fifth to rank %0d in %0d clocks, tFAW is %0d clocks", bank, rank,
+                       command.slot - recent_acts[rank][0], clocks_of(t_faw_ps)));
+      group_act_at[rank][group] = command.slot;
+      recent_acts[rank].push_back(command.slot);
+      if (recent_acts[rank].size() > 4)
+        void'(recent_acts[rank].pop_front());
+    endfunction
+
     function void apply_command(command_t command);
       int bank;
       int at;
@@ -673,6 +713,7 @@
           fail($sformatf("%s to rank %0d %0d cycles after its self-refresh exit, within tXS", cmd_name(command.kind), rank,
                          command.slot / 4 - dram_carry.exit_slot[rank] / 4));
         bank = bank_of(rank, command.ca1);
+        check_grade_times(command, rank, bank);
         case (command.kind)
           CMD_ACT: begin
             if (bank_open[bank])
@@ -722,6 +763,7 @@
               else if (command.slot < act_ok[rank * 32 + b])
                 fail($sformatf("REF %0d clocks early for precharge", act_ok[rank * 32 + b] - command.slot));
             end
+            ref_at[rank] = command.slot;
           end
           CMD_SRE: begin
             for (int b = 0; b < 32; b++)
@@ -1741,7 +1783,7 @@
       bound_low[sub] = 0;
       return;
     end
-    power = model[sub].seq_bits();
+    power = model[sub].seq_bits(dcyc + 1);
     if (bound_onset[sub] >= 0 && dcyc >= bound_onset[sub] + 4 && selects(cs_n, power)) begin
       if (is_pair_row(addr, cs_n, 5'b01011, power))
         bound_onset[sub] = -1;
@@ -1758,8 +1800,8 @@
     bound_step(1, dfi_b_alert_n, dfi_b_address, dfi_b_cs_n);
     bound_a <= bound_onset[0] >= 0 && dcyc + 1 >= bound_onset[0] + 4;
     bound_b <= bound_onset[1] >= 0 && dcyc + 1 >= bound_onset[1] + 4;
-    held_a <= model[0].seq_bits();
-    held_b <= model[1].seq_bits();
+    held_a <= model[0].seq_bits(dcyc + 2);
+    held_b <= model[1].seq_bits(dcyc + 2);
   end
 
   a_bound_a: assert property (@(posedge domain_clk) disable iff (!dfi_rst_n)
@@ -1813,12 +1855,12 @@
     shadow[12'h020] = 6;
     shadow[12'h024] = 54;
     shadow[12'h028] = 3;
-    shadow[12'h02C] = 40;
-    shadow[12'h030] = 13;
-    shadow[12'h034] = 250;
+    shadow[12'h02C] = 49;
+    shadow[12'h030] = 16;
+    shadow[12'h034] = 296;
     shadow[12'h038] = 3316;
-    shadow[12'h03C] = 5;
-    shadow[12'h040] = 28;
+    shadow[12'h03C] = 6;
+    shadow[12'h040] = 33;
     shadow[12'h044] = 64;
   endfunction
 
@@ -2504,7 +2546,7 @@
     int polls;
 
     $display("CASE registers: identifier, reset values and field widths");
-    reg_expect(12'h000, 32'h5252_4501, "ID");
+    reg_expect(12'h000, 32'h5252_4502, "ID");
     for (addr = 12'h010; addr <= 12'h044; addr += 4)
       reg_expect(addr, shadow[addr], "reset value");
     reg_expect(12'h004, 32'h0, "CTRL");
@@ -2539,7 +2581,7 @@
     foreign_transfer(1, 2'b00, 1, 1, 12'h02C, 3'b000);
     foreign_transfer(1, 2'b10, 0, 1, 12'h02C, 3'b010);
     foreign_transfer(1, 2'b10, 0, 0, 12'h010, 3'b001);
-    reg_expect(12'h02C, 32'd40, "GUARD after transfers for another slave");
+    reg_expect(12'h02C, 32'd49, "GUARD after transfers for another slave");
     reg_expect(12'h004, 32'h0, "CTRL after transfers for another slave");
 
     $display("CASE registers: status of both subchannels in operation");
@@ -2621,7 +2663,7 @@
     reg_expect_error(12'h100, 0, 3'b010);
     reg_expect_error(12'h204, 0, 3'b010);
     reg_expect_error(12'h108, 1, 3'b010);
-    reg_expect(12'h000, 32'h5252_4501, "ID in dfi reset");
+    reg_expect(12'h000, 32'h5252_4502, "ID in dfi reset");
     reg_expect(12'h010, 32'd48, "WRLAT in dfi reset");
     status_settle();
     reg_read(12'h008, value);
@@ -3293,7 +3335,7 @@
     covered(model[0].cov_ckpt > 0, "A reopened a bank with its checkpoint row");
     check_status(0, 1);
     check_status(1, 1);
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     apply_config();
 
     // The second write leaves in the last row before the gate and its data fails CRC in the drain.
@@ -3353,7 +3395,7 @@
     check_status(0, 1);
     covered(model[0].cov_guard_retry > count,
             "alert at the end of the guard: A retry from the same s and L");
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     apply_config();
 
     // The read R follows a write W0 that fails CRC and precedes a write W to its address held back by the gate.
@@ -3390,7 +3432,7 @@
     covered(model[0].cov_resume_alert >= start + 3 && model[0].cov_resume_discard > count &&
             model[0].cov_resume_whole > retries,
             "alert in cycles R to R+2: A logs I = D + 1, reissues in the parity reach discarded, one outside it delivered whole");
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     set_latencies(48, 52, 32'h0C04, 32'h1E10);
 
     $display("CASE retry: A parity error on a read, then on its reissue in the replay");
@@ -3866,11 +3908,11 @@
             model[1].cov_down_rank[1] == 0 && agent[1].power_events[EV_PD_EXIT] == 1,
             "rank 0 in power-down during a recovery: B rank 0 high from A+2 to the resume, its open bank neither closed nor reopened");
     reg_write(12'h038, 32'd3316);
-    reg_write(12'h034, 32'd250);
+    reg_write(12'h034, 32'd296);
     restart("after the power states");
 
-    // TRFC 250 keeps rank 1 inside tXS until well after precharge all, TRFC 20 lets it out before
-    $display("CASE limits: A recovery soon after rank 1 leaves self-refresh, with TRFC 250 and with TRFC 20");
+    // TRFC 296 keeps rank 1 inside tXS until well after precharge all, TRFC 20 lets it out before
+    $display("CASE limits: A recovery soon after rank 1 leaves self-refresh, with TRFC 296 and with TRFC 20");
     count[0] = model[0].cov_txs_prea;
     count[1] = model[0].cov_txs_named;
     for (int round = 0; round < 2; round++) begin
@@ -3891,7 +3933,7 @@
       case_end(0, 1);
       check_status(0, 1);
     end
-    reg_write(12'h034, 32'd250);
+    reg_write(12'h034, 32'd296);
     apply_config();
     covered(model[0].cov_txs_prea > count[0],
             "recovery within tXS: A rank 1 awake but left out of precharge all with its chip select high");
@@ -4159,14 +4201,14 @@
       if (error || done_edge != want_edge || value !== 32'h5A)
         fail($sformatf("write on hclk edge %0d after hresetn: ended on edge %0d (expected %0d)%s, GUARD %h",
                        edge_no, done_edge, want_edge, error ? " with ERROR" : "", value));
-      reg_write(12'h02C, 32'd40);
+      reg_write(12'h02C, 32'd49);
 
       // Read GUARD after a write that the reset undoes
       reg_write(12'h02C, 32'h66);
       hreset_access(edge_no, 0, 12'h02C, 32'h0, 3'b010, done_edge, error, rdata);
       $display("INFO read on hclk edge %0d after hresetn ended on edge %0d with %h", edge_no, done_edge, rdata);
-      if (error || done_edge != want_edge || rdata !== 32'd40)
-        fail($sformatf("read on hclk edge %0d after hresetn: ended on edge %0d (expected %0d)%s with %h, expected 00000028",
+      if (error || done_edge != want_edge || rdata !== 32'd49)
+        fail($sformatf("read on hclk edge %0d after hresetn: ended on edge %0d (expected %0d)%s with %h, expected 00000031",
                        edge_no, done_edge, want_edge, error ? " with ERROR" : "", rdata));
     end
 
@@ -4186,7 +4228,7 @@
     $display("INFO byte write on hclk edge 1 after hresetn ended on edge %0d%s", done_edge, error ? " with ERROR" : "");
     if (!error || done_edge != 7)
       fail($sformatf("byte write on hclk edge 1 after hresetn: edge %0d%s", done_edge, error ? "" : " without ERROR"));
-    reg_expect(12'h02C, 32'd40, "GUARD after a refused byte write");
+    reg_expect(12'h02C, 32'd49, "GUARD after a refused byte write");
 
     // A write presented during hresetn is dropped, with hreadyout low for two cycles at most
     @(posedge hclk);
@@ -4212,7 +4254,7 @@
     repeat (8) @(posedge hclk);
     reg_read(12'h02C, value);
     $display("INFO write presented during hresetn: hreadyout low for %0d cycles, GUARD reads %h", waits, value);
-    if (waits > 2 || value !== 32'd40)
+    if (waits > 2 || value !== 32'd49)
       fail($sformatf("write presented during hresetn: hreadyout low for %0d cycles, GUARD %h", waits, value));
   endtask
 
@@ -4396,7 +4438,7 @@
       fail($sformatf("GUARD %h after hresetn, expected the 33 written in the first cycle after it", value));
     $display("INFO GUARD reads %h after the write in the first cycle after hresetn", value);
     shadow_reset();
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     reg_expect(12'h010, 32'd48, "WRLAT after hresetn");
     reg_expect(12'h004, 32'h0, "CTRL after hresetn");
     case_end(0, 1);
@@ -4579,7 +4621,7 @@
     #0.4;
     dfi_rst_n = 1'b1;
     reload("after test_mode");
-    reg_expect(12'h000, 32'h5252_4501, "ID after test_mode");
+    reg_expect(12'h000, 32'h5252_4502, "ID after test_mode");
     traffic(0, GEN_A, 30, 1, 0);
     traffic(1, GEN_A, 30, 1, 0);
     case_end(0, 1);
@@ -5594,7 +5636,7 @@
     join
     case_end(0, 1);
     case_end(1, 1);
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     apply_config();
     for (int sub = 0; sub < 2; sub++) begin
       covered(model[sub].cov_edge_keep > 0, $sformatf("subchannel %0d read starting at A+1 delivered whole", sub));
@@ -5621,10 +5663,10 @@
     check_status(0, 1);
     check_status(1, 1);
     covered(model[0].seq_refs > 1 && model[1].seq_refs > 1, "refreshes sent back to back");
-    reg_write(12'h030, 32'd13);
-    reg_write(12'h034, 32'd250);
+    reg_write(12'h030, 32'd16);
+    reg_write(12'h034, 32'd296);
     reg_write(12'h038, 32'd3316);
-    reg_write(12'h02C, 32'd40);
+    reg_write(12'h02C, 32'd49);
     apply_config();
 
     $display("CASE drain: alerts in the precharge, refresh and reopen steps");
@@ -5650,7 +5692,7 @@
                          model[sub].st_retries_hi - count[sub]));
     end
     reg_write(12'h038, 32'd3316);
-    reg_write(12'h034, 32'd250);
+    reg_write(12'h034, 32'd296);
     apply_config();
 
     $display("CASE drain: alert while the window is read for the rebuild, absorbed into the drain");
@@ -5716,6 +5758,135 @@
     case_end(1, 1);
   endtask
 
+  // Build the span of the reopen case on subchannel sub. Banks 32 to 36 and 40 of rank 1 are open at s, so the
+  // first activate after precharge all follows rank 1's in slot 1. Row s precharges bank 40, which is reopened
+  // last, and the span opens it again. Row L writes it with auto-precharge, and the activate of the next row
+  // waits for the resume.
+  function automatic void grade_span(int sub);
+    int banks [6] = '{32, 33, 34, 35, 36, 40};
+    foreach (banks[i]) begin
+      s_act(sub, banks[i], 18'(agent[sub].rand32()));
+      s_flush(sub);
+      s_rows(sub, 7);
+    end
+    s_rows(sub, 26);
+    s_pre(sub, 40);
+    s_flush(sub);
+    s_rows(sub, 16);
+    s_act(sub, 40, 18'h08888);
+    s_flush(sub);
+    s_rows(sub, 8);
+
+    // Keep the alert short, so that the drain ends WRLAT/4 + 4 rows after L and the guard alone sets the time
+    // from the write to the activate
+    s_inject(sub, INJ_PAR, 4, 8);
+    s_nop(sub);
+    s_flush(sub);
+    s_rows(sub, 7);
+    agent[sub].goto_slot(2);
+    agent[sub].wr(40, 13'h0480, 1, 2'b00);
+    s_flush(sub);
+    s_act(sub, 40, 18'h08889);
+    s_flush(sub);
+    s_rows(sub, 40);
+    agent[sub].prea(2'b11);
+    s_flush(sub);
+    s_rows(sub, 20);
+  endfunction
+
+  // Leave rank 1 in self-refresh for a while, wake it in slot 3 and keep bank 5 of rank 0 open. The alert comes
+  // lead cycles before precharge all is due, target cycles after the row of the exit. Return that row and the
+  // cycle of precharge all as the model saw it, or -1.
+  task automatic grade_exit_round(int sub, int target, int lead, output int exit_row, output int prea_cycle);
+    int old_exit;
+    int waited;
+    s_rows(sub, 2);
+    agent[sub].prea(2'b10);
+    s_flush(sub);
+    s_rows(sub, 20);
+    agent[sub].self_refresh_entry(1);
+    s_flush(sub);
+    s_rows(sub, 40);
+    agent[sub].goto_slot(3);
+    agent[sub].self_refresh_exit(1);
+    s_flush(sub);
+    s_rows(sub, 4);
+    s_act(sub, 5, 18'(agent[sub].rand32()));
+    s_flush(sub);
+    s_rows(sub, target + 100);
+    s_pre(sub, 5);
+    s_flush(sub);
+    s_rows(sub, 20);
+    old_exit = agent[sub].dram_carry.exit_slot[1];
+    while (agent[sub].dram_carry.exit_slot[1] == old_exit)
+      @(posedge dfi_clk);
+    exit_row = agent[sub].dram_carry.exit_slot[1] / 4;
+    while (dcyc < exit_row + target - lead)
+      @(posedge dfi_clk);
+    pulse(sub, 1, 8);
+    waited = 0;
+    while (model[sub].p_cycle < 0 && waited < 500) begin
+      @(posedge dfi_clk);
+      waited++;
+    end
+    prea_cycle = model[sub].p_cycle;
+    wait_idle(sub, 4000);
+  endtask
+
+  // Run at the faster grade's clock with a DRAM that keeps the bench's DDR5-6800 times in ns, the latencies
+  // programmed for the grade and every field of the sequence at its reset value
+  task automatic run_grade_8000();
+    int clock_ps;
+    int onset;
+    int lead;
+    int exit_row;
+    int prea_cycle;
+    int count [2];
+    clock_ps = int'(period_ns * 250.0);
+    dram_grade(clock_ps, 1);
+    $display("CASE grade_8000: DRAM clock %0d ps, tRCD %0d, tRP %0d, tRAS %0d, tWR %0d DRAM clocks", clock_ps,
+             T_RCD, T_RP, T_RAS, T_WR);
+    set_latencies(grade_count(48), grade_count(52), 32'h0C04, 32'h1E10);
+
+    $display("CASE grade_8000: A reopens six banks and replays a write with auto-precharge, then retries with a refresh owed");
+    $display("CASE grade_8000: B sends precharge all 280 and TRFC + 10 cycles after rank 1 leaves self-refresh");
+    count[0] = model[1].cov_txs_prea;
+    count[1] = model[1].cov_txs_named;
+    fork
+      // Send the second alert 150 cycles after the first, in the replay with the old reset values and with the
+      // new ones. It lasts TREFI cycles and holds the retry in its drain, so that the retry owes a refresh.
+      begin
+        grade_span(0);
+        wait_mode(0, M_DRAIN, 3000, "first alert of the reopen case");
+        onset = dcyc;
+        while (dcyc < onset + 150)
+          @(posedge dfi_clk);
+        pulse(0, 1, model[0].cfg.trefi);
+        wait_idle(0, 8000);
+      end
+
+      // Measure the time from the alert to precharge all in a first round well past tXS
+      begin
+        grade_exit_round(1, 400, 0, exit_row, prea_cycle);
+        lead = prea_cycle - (exit_row + 400);
+        $display("INFO B: precharge all %0d cycles after the alert", lead);
+        grade_exit_round(1, 280, lead, exit_row, prea_cycle);
+        $display("INFO B: precharge all %0d cycles after the exit row", prea_cycle - exit_row);
+        grade_exit_round(1, model[1].cfg.trfc + 10, lead, exit_row, prea_cycle);
+        $display("INFO B: precharge all %0d cycles after the exit row", prea_cycle - exit_row);
+      end
+    join
+    case_end(0, 1);
+    case_end(1, 1);
+    check_status(0, 1);
+    check_status(1, 1);
+    covered(model[0].seq_refs > 0, "refresh owed in a recovery: A precharge all, REF, then the reopen after TRFC");
+    covered(model[0].st_retries == 1, "A retry held in its drain by a long alert");
+    covered(model[1].cov_txs_prea > count[0], "B rank 1 left out of precharge all within tXS");
+    covered(model[1].cov_txs_named > count[1], "B rank 1 named again by precharge all TRFC + 10 cycles after its exit");
+    dram_grade(294, 0);
+  endtask
+
   // Reset both domains and start again from the reset values
   task automatic fresh_start(string what);
     @(posedge hclk);
@@ -5775,6 +5946,7 @@
         "tables": run_tables();
         "latencies": run_latencies();
         "drain": run_drain();
+        "grade_8000": run_grade_8000();
         default: fail($sformatf("no run named %s", names[i]));
       endcase
     end
