--- a/design.json
+++ b/design.json
@@ -64,17 +64,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=registers",
+      "+test=latencies,registers",
       "+test=parity",
       "+test=crc",
       "+test=retry",
       "+test=straddle",
       "+test=limits",
-      "+test=resets",
-      "+test=resets +period_ns=2.6",
+      "+test=resets,short_reset",
+      "+test=resets,short_reset +period_ns=2.6",
+      "+test=resets,short_reset +hclk_ns=9.408",
       "+test=tables",
-      "+test=latencies",
-      "+test=drain +period_ns=2.0"
+      "+test=drain,short_reset +period_ns=2.0"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -1430,6 +1430,7 @@
 
   // Clocks and resets
   real  period_ns = 1.176;
+  real  hclk_ns = 2.5;
   logic dfi_clk = 1'b0;
   logic hclk = 1'b0;
   logic scan_clk = 1'b0;
@@ -1565,11 +1566,25 @@
   // The first +period_ns counts, so a run entry can set its own before the default
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
-    $display("INFO dfi_clk period %.3f ns, hclk period 2.500 ns", period_ns);
-    forever #(period_ns / 2.0) dfi_clk = ~dfi_clk;
+    void'($value$plusargs("hclk_ns=%f", hclk_ns));
+    $display("INFO dfi_clk period %.3f ns, hclk period %.3f ns", period_ns, hclk_ns);
+    fork
+      forever #(period_ns / 2.0) dfi_clk = ~dfi_clk;
+      forever #(hclk_ns / 2.0) hclk = ~hclk;
+    join
   end
 
-  always #1.25 hclk = ~hclk;
+  // Time from the last rising hclk edge at or before t
+  function automatic real hclk_phase(realtime t);
+    real offset;
+    offset = t - hclk_ns / 2.0;
+    return offset - hclk_ns * $floor(offset / hclk_ns);
+  endfunction
+
+  // First rising hclk edge at or after t
+  function automatic realtime next_hclk_edge(realtime t);
+    return hclk_ns / 2.0 + hclk_ns * $ceil((t - hclk_ns / 2.0) / hclk_ns);
+  endfunction
 
   // Bench report
   int errors = 0;
@@ -1676,13 +1691,13 @@
   end
 
   always @(posedge hclk) begin
-    #0.625;
+    #(hclk_ns / 4.0);
     h_early = {hrdata, hreadyout, hresp, err_irq};
     h_rst_early = hresetn;
   end
 
   always @(negedge hclk) begin
-    #1.125;
+    #(hclk_ns * 0.45);
     if (h_settled && hresetn === h_rst_early && {hrdata, hreadyout, hresp, err_irq} !== h_early) begin
       edge_faults++;
       if (edge_faults <= 3)
@@ -1691,13 +1706,18 @@
   end
 
   // Check the three-cycle pass
+  // A reset on the edge that accepts a row, or on either edge after it, drops
+  // the row. disable iff covers that for long resets but not for a dfi_rst_n
+  // pulse of one or two cycles.
   a_pass_a: assert property (@(posedge domain_clk) disable iff (!dfi_rst_n)
-      ($past(sch_a_ready, 3) && $past(dfi_a_alert_n, 4) && $past(dfi_a_alert_n, 3) && $past(dfi_a_alert_n, 2)) |->
+      ($past(dfi_rst_n, 1) && $past(dfi_rst_n, 2) && $past(dfi_rst_n, 3) &&
+       $past(sch_a_ready, 3) && $past(dfi_a_alert_n, 4) && $past(dfi_a_alert_n, 3) && $past(dfi_a_alert_n, 2)) |->
       (dfi_a_address == $past(sch_a_address, 3) && dfi_a_cs_n == $past(sch_a_cs_n, 3)))
     else fail("assertion: row A did not leave three cycles after acceptance");
 
   a_pass_b: assert property (@(posedge domain_clk) disable iff (!dfi_rst_n)
-      ($past(sch_b_ready, 3) && $past(dfi_b_alert_n, 4) && $past(dfi_b_alert_n, 3) && $past(dfi_b_alert_n, 2)) |->
+      ($past(dfi_rst_n, 1) && $past(dfi_rst_n, 2) && $past(dfi_rst_n, 3) &&
+       $past(sch_b_ready, 3) && $past(dfi_b_alert_n, 4) && $past(dfi_b_alert_n, 3) && $past(dfi_b_alert_n, 2)) |->
       (dfi_b_address == $past(sch_b_address, 3) && dfi_b_cs_n == $past(sch_b_cs_n, 3)))
     else fail("assertion: row B did not leave three cycles after acceptance");
 
@@ -2037,11 +2057,12 @@
   localparam int STATUS_SLACK = 6;
 
   function automatic int status_window();
-    return int'($ceil(24.0 * 2.5 / period_ns)) + 24 + STATUS_SLACK;
+    return int'($ceil(24.0 * hclk_ns / period_ns)) + 24 + STATUS_SLACK;
   endfunction
 
-  // Check one status word against the window of model history before it was read
-  function automatic void check_fresh(int sub, int word, logic [31:0] value, int at);
+  // Check one status word against the window of model history before it was
+  // read, going back no further than cycle since
+  function automatic void check_fresh(int sub, int word, logic [31:0] value, int at, int since = 0);
     snap_t snap;
     int from;
     int low;
@@ -2049,10 +2070,9 @@
     bit hit [8];
     string name;
     from = at - status_window();
-    if (from < 0)
-      from = 0;
-    name = $sformatf("%s_%s", word == 0 ? "STATUS" : word == 1 ? "ALERTS" : word == 2 ? "RETRIES" : "LAST_ALERT",
-                     sub == 0 ? "A" : "B");
+    if (from < since)
+      from = since;
+    name = status_name(sub, word);
     foreach (hit[i])
       hit[i] = 0;
     low = 1 << 30;
@@ -4210,14 +4230,20 @@
     forever begin
       @(posedge dfi_clk);
       now = $realtime;
-      after_first = 1.25 + 2.5 * $ceil((now + period_ns - 1.25 + 0.01) / 2.5);
-      after_second = 1.25 + 2.5 * $ceil((now + 2.0 * period_ns - 1.25 + 0.01) / 2.5);
+      after_first = next_hclk_edge(now + period_ns + 0.01);
+      after_second = next_hclk_edge(now + 2.0 * period_ns + 0.01);
       if (after_first < now + 2.0 * period_ns - 0.1 && after_second > now + 2.0 * period_ns + 0.1)
         break;
     end
     #0.05;
     dfi_rst_n = 1'b1;
-    repeat (2) @(posedge dfi_clk);
+
+    // Start from the last hclk edge before the second dfi_clk edge. With dfi_clk
+    // slower than hclk, hclk can be low at that dfi_clk edge, and a transfer
+    // presented there would land on edge 2.
+    do
+      @(posedge hclk);
+    while ($realtime < after_second - hclk_ns - 0.01);
     repeat (edge_no - 1) @(posedge hclk);
     bus_transfer(0, 12'h100, 32'h0);
     #0.1;
@@ -4243,7 +4269,7 @@
     #(0.1 + 0.37 * phase);
     dfi_rst_n = 1'b1;
     released = $realtime;
-    earliest = released + 21.0 * period_ns + 5.0 * 2.5;
+    earliest = released + 21.0 * period_ns + 5.0 * hclk_ns;
     cleared = 0;
     fresh = 0;
     for (int i = 0; i < 40 && !fresh; i++) begin
@@ -4280,6 +4306,7 @@
     logic [34:0] h_held;
     int moved;
     int tries;
+    int long_cycles;
 
     $display("CASE resets: non-default latencies");
     reg_write(12'h010, 32'd44);
@@ -4473,15 +4500,27 @@
     // Transfers from the first edge after hresetn wait for the register block and are served
     $display("CASE resets: first transfer after hresetn and after dfi_rst_n, to the edge");
     first_access_checks();
-    for (int edge_no = 1; edge_no <= 4; edge_no++) begin
+    for (int edge_no = 1; edge_no <= 6; edge_no++) begin
       dfi_release_read(edge_no, refused);
       $display("INFO status read on hclk edge %0d after the dfi_rst_n release %s", edge_no,
                refused ? "refused" : "served");
-      if (refused != (edge_no <= 2))
+      if (refused != (edge_no <= 4))
         fail($sformatf("status read on hclk edge %0d after the dfi_rst_n release %s", edge_no,
                        refused ? "refused" : "served"));
     end
 
+    $display("CASE resets: status reads on every hclk edge from the dfi_rst_n fall, at four phases");
+    long_cycles = int'($ceil(8.0 * hclk_ns / period_ns));
+    for (int k = 0; k < 4; k++) begin
+      window_round(2 * k, hclk_ns * (k + 0.5) / 4.0, 1);
+      window_round(2 * k + 1, hclk_ns * (k + 0.5) / 4.0, long_cycles);
+    end
+
+    $display("CASE resets: first status words after a long hresetn in mid-traffic");
+    long_hreset_round(0);
+    $display("CASE resets: first status words after a long hresetn that outlasts a dfi_rst_n");
+    long_hreset_round(1);
+
     $display("CASE resets: status copies cleared until the first copy after dfi_rst_n");
     for (int phase = 0; phase < 4; phase++)
       cleared_copy_reads(phase);
@@ -4590,6 +4629,587 @@
     case_end(1, 1);
   endtask
 
+  // One-cycle dfi_rst_n pulses
+  // The pulse falls SHORT_LEAD before a rising dfi_clk edge and rises one
+  // period later. Pulses are placed so that no hclk edge comes within
+  // EDGE_MARGIN of the fall or of D2, where the synchronizers would race.
+  localparam real SHORT_LEAD = 0.03;
+  localparam real EDGE_MARGIN = 0.04;
+
+  realtime pulse_at = 0;
+  int      pulse_cycle = 0;
+  int      short_unseen = 0;
+  real     short_phases [$];
+
+  function automatic real hclk_distance(realtime t);
+    real phase;
+    phase = hclk_phase(t);
+    return (phase < hclk_ns - phase) ? phase : hclk_ns - phase;
+  endfunction
+
+  function automatic bit phase_used(real phase);
+    foreach (short_phases[i])
+      if (phase > short_phases[i] - 0.005 && phase < short_phases[i] + 0.005)
+        return 1;
+    return 0;
+  endfunction
+
+  // Pick the dfi_clk edge after start that a reset low across cycles edges
+  // falls SHORT_LEAD before, nearest target ns after a rising hclk edge and
+  // no sooner than lead hclk periods. The fall and D2 stay clear of hclk
+  // edges, and with fresh also of the phases used before.
+  function automatic int pulse_edge(realtime start, real target, int cycles, int lead, bit fresh);
+    realtime fall;
+    realtime d2;
+    real error;
+    real best_error;
+    int best;
+    best = -1;
+    best_error = hclk_ns;
+    for (int n = int'($ceil(lead * hclk_ns / period_ns)) + 2; n < 400; n++) begin
+      fall = start + n * period_ns - SHORT_LEAD;
+      d2 = start + (n + cycles + 1) * period_ns;
+      error = hclk_phase(fall) - target;
+      if (error < 0.0)
+        error = -error;
+      if (hclk_distance(fall) >= EDGE_MARGIN && hclk_distance(d2) >= EDGE_MARGIN &&
+          !(fresh && phase_used(hclk_phase(fall))) && error < best_error - 0.002) begin
+        best = n;
+        best_error = error;
+      end
+    end
+    return best;
+  endfunction
+
+  // Present a read on the bus, with its address phase on the next rising edge
+  function automatic void bus_read(logic [11:0] addr);
+    bus_hsel = 1'b1;
+    bus_htrans = 2'b10;
+    bus_hwrite = 1'b0;
+    bus_haddr = addr;
+    bus_hsize = 3'b010;
+  endfunction
+
+  // Check an ALERTS word read after a pulse: the cleared copy or one taken after the pulse
+  task automatic check_after_pulse(int round, int sub, string when, logic [31:0] value, logic [31:0] prior,
+                                   int at);
+    if (prior !== 32'h0 && value === prior) begin
+      fail($sformatf("round %0d: ALERTS_%s %h read %s is the word from before the dfi_rst_n pulse", round,
+                     sub == 0 ? "A" : "B", value, when));
+    end else if (value !== 32'h0) begin
+      repeat (3) @(posedge dfi_clk);
+      check_fresh(sub, 1, value, at, pulse_cycle);
+    end
+  endtask
+
+  // Pulse dfi_rst_n across one rising dfi_clk edge in mid-traffic, falling
+  // about target ns after a rising hclk edge. STATUS is read on every hclk
+  // edge up to edge 4 after D2, and ALERTS of one subchannel on edge 5.
+  task automatic short_reset_round(int round, real target);
+    logic [31:0] prior [2];
+    logic [31:0] value;
+    logic [11:0] alerts [2] = '{12'h104, 12'h204};
+    int recoveries [2];
+    int sub;
+    int tries;
+    int best;
+    realtime start;
+    realtime fall;
+    realtime d2;
+    realtime edge_time;
+    int edges_in;
+    int after_fall;
+    int after_d2;
+    int next_d2;
+    int ending;
+    int current;
+    int next;
+    int first_set;
+    int last_set;
+    int open_fall;
+    int open_d2;
+    bit seen;
+    bit fell;
+    bit refused;
+    bit done;
+    int at;
+
+    // Count a parity alert on each subchannel, so that neither ALERTS word is 0 before the pulse
+    sub = round % 2;
+    for (int s = 0; s < 2; s++) begin
+      recoveries[s] = model[s].st_recoveries;
+      s_plan(s, 20, INJ_PAR, ON_ACT, 4, 30);
+      traffic(s, GEN_A, 2000, 0, 0);
+    end
+    wait_resume(0, recoveries[0], "alert before the pulse");
+    wait_resume(1, recoveries[1], "alert before the pulse");
+    for (int s = 0; s < 2; s++) begin
+      tries = 0;
+      do begin
+        reg_read(alerts[s], prior[s]);
+        tries++;
+      end while (prior[s] === 32'h0 && tries < 40);
+    end
+    $display("INFO round %0d: ALERTS_A %h and ALERTS_B %h before the pulse", round, prior[0], prior[1]);
+    if (prior[0] === 32'h0 || prior[1] === 32'h0)
+      fail($sformatf("round %0d: an ALERTS word reads 0 before the pulse, so a stale word would pass as cleared",
+                     round));
+
+    // Find the dfi_clk edge whose pulse falls nearest the target phase
+    @(posedge dfi_clk);
+    start = $realtime;
+    best = pulse_edge(start, target, 1, 3, 1);
+    if (best < 0) begin
+      fail($sformatf("round %0d: no dfi_clk edge clear of the hclk edges for the pulse", round));
+      return;
+    end
+    fall = start + best * period_ns - SHORT_LEAD;
+    d2 = start + (best + 2) * period_ns;
+    short_phases.push_back(hclk_phase(fall));
+    edges_in = 0;
+    edge_time = next_hclk_edge(fall);
+    while (edge_time < d2) begin
+      edges_in++;
+      edge_time += hclk_ns;
+    end
+    if (edges_in == 0)
+      short_unseen++;
+    $display("INFO round %0d: dfi_rst_n falls %.3f ns after an hclk edge, synchronized reset low for %.3f ns %s",
+             round, hclk_phase(fall), d2 - fall,
+             $sformatf("with %0d hclk edges in it", edges_in));
+
+    // Start the pulse and read STATUS from three hclk edges before it
+    #(fall - 3.0 * hclk_ns - $realtime);
+    if (!agent_busy(0) || !agent_busy(1))
+      fail($sformatf("round %0d: traffic ended before the pulse", round));
+    pulse_at = fall;
+    fork
+      begin
+        #(pulse_at - $realtime);
+        dfi_rst_n = 1'b0;
+        pulse_cycle = dcyc + 1;
+        #(period_ns);
+        dfi_rst_n = 1'b1;
+      end
+    join_none
+    after_fall = 0;
+    after_d2 = 0;
+    ending = 0;
+    current = 0;
+    first_set = -1;
+    last_set = -1;
+    open_fall = 0;
+    open_d2 = 0;
+    seen = 0;
+    fell = 0;
+    refused = 0;
+    done = 0;
+    value = 32'h0;
+    at = 0;
+    while (!done) begin
+      @(posedge hclk);
+      edge_time = $realtime;
+      if (edge_time > fall)
+        after_fall++;
+      if (edge_time > d2)
+        after_d2++;
+
+      // Take the data phase that ends on this edge
+      if (ending == 1) begin
+        if (h_early[2] !== 1'b1 || h_early[1] !== 1'b0)
+          fail($sformatf("round %0d: STATUS read not served (hreadyout %b hresp %b)", round, h_early[2], h_early[1]));
+        if (h_early[4] === 1'b1) begin
+          seen = 1;
+          if (first_set < 0)
+            first_set = after_fall;
+          last_set = after_d2;
+        end
+        if (h_early[8:7] !== 2'b11)
+          fell = 1;
+        if (after_fall >= 3 && after_d2 <= 4 && h_early[4] !== 1'b1 && open_fall == 0) begin
+          open_fall = after_fall;
+          open_d2 = after_d2;
+        end
+      end else if (ending == 2) begin
+        if (h_early[2] === 1'b1 && h_early[1] === 1'b0) begin
+          value = h_early[34:3];
+          at = dcyc;
+        end else if (h_early[2] === 1'b0 && h_early[1] === 1'b1) begin
+          refused = 1;
+        end else begin
+          fail($sformatf("round %0d: response hreadyout %b hresp %b to the ALERTS read", round, h_early[2],
+                         h_early[1]));
+        end
+        done = 1;
+      end
+
+      // Present the transfer for the next edge
+      next_d2 = after_d2 + ((edge_time + hclk_ns > d2) ? 1 : 0);
+      if (next_d2 <= 4) begin
+        bus_read(12'h008);
+        next = 1;
+      end else if (next_d2 == 5) begin
+        bus_read(alerts[sub]);
+        next = 2;
+      end else begin
+        ahb_drive_idle();
+        next = 0;
+      end
+      ending = current;
+      current = next;
+    end
+    repeat (2) @(posedge hclk);
+
+    // Check that the hclk side held the dfi_clk domain in reset up to edge 4 after D2
+    if (seen)
+      $display("INFO round %0d: STATUS bit 1 read 1 in data phases ending on hclk edge %0d after the fall to %s",
+               round, first_set, $sformatf("edge %0d after D2", last_set));
+    if (!seen)
+      fail($sformatf("round %0d: STATUS bit 1 never read 1, so the hclk side missed the dfi_rst_n pulse", round));
+    else if (open_fall > 0)
+      fail($sformatf("round %0d: STATUS bit 1 read 0 in the data phase ending on hclk edge %0d after the fall %s",
+                     round, open_fall, $sformatf("(edge %0d after D2)", open_d2)));
+    if (seen && first_set < 3)
+      fail($sformatf("round %0d: STATUS bit 1 read 1 in the data phase ending on hclk edge %0d after the fall, %s",
+                     round, first_set, "before the reset can have reached the register block"));
+    if (!fell)
+      fail($sformatf("round %0d: the configured bits of STATUS never fell after the pulse", round));
+
+    // Check the word read on edge 5 after D2 and the other subchannel's word after it
+    $display("INFO round %0d: ALERTS_%s read with its address phase on hclk edge 5 after D2 %s %h", round,
+             sub == 0 ? "A" : "B", refused ? "refused," : "served with", value);
+    if (refused)
+      fail($sformatf("round %0d: ALERTS_%s read with its address phase on hclk edge 5 after D2 got an ERROR response",
+                     round, sub == 0 ? "A" : "B"));
+    else
+      check_after_pulse(round, sub, "with its address phase on hclk edge 5 after D2", value, prior[sub],
+                        at);
+    reg_read(alerts[1 - sub], value);
+    at = ahb_dcyc;
+    $display("INFO round %0d: ALERTS_%s read next with %h", round, sub == 0 ? "B" : "A", value);
+    check_after_pulse(round, 1 - sub, "next", value, prior[1 - sub], at);
+
+    // Check that the configuration transfer follows and traffic restarts
+    reload("after the one-cycle dfi_rst_n pulse");
+    status_settle();
+    reg_expect(12'h008, 32'h30, "STATUS after the one-cycle dfi_rst_n pulse");
+    traffic(0, GEN_A, 30, 1, 0);
+    traffic(1, GEN_A, 30, 1, 0);
+    case_end(0, 1);
+    case_end(1, 1);
+  endtask
+
+  // Run one-cycle dfi_rst_n pulses, first one that fits between two hclk edges if the clocks allow it
+  task automatic run_short_reset();
+    real gap;
+    real targets [$];
+    $display("CASE short_reset: dfi_rst_n low across one dfi_clk edge in mid-traffic, at several hclk phases");
+    gap = hclk_ns - 2.0 * period_ns - SHORT_LEAD;
+    if (gap > 2.0 * EDGE_MARGIN)
+      targets.push_back(gap / 2.0);
+    for (int k = 0; k < 4; k++)
+      targets.push_back(hclk_ns * (k + 0.5) / 4.0);
+    short_unseen = 0;
+    short_phases.delete();
+    foreach (targets[i])
+      short_reset_round(i, targets[i]);
+    if (gap > 2.0 * EDGE_MARGIN)
+      covered(short_unseen > 0, "one-cycle dfi_rst_n pulse with no hclk edge while the synchronized reset is low");
+    else
+      $display("INFO the synchronized reset of a one-cycle pulse is low for %.3f ns or more, %s",
+               2.0 * period_ns + SHORT_LEAD, "so every pulse holds an hclk edge");
+    check_status(0, 0);
+    check_status(1, 0);
+  endtask
+
+  // Status reads around a dfi_rst_n fall
+  real window_low = 0.0;
+
+  // Name a status word
+  // Keep the names as strings, because one of the simulators pads a choice
+  // between literals to the longest of them.
+  function automatic string status_name(int sub, int word);
+    string names [4] = '{"STATUS", "ALERTS", "RETRIES", "LAST_ALERT"};
+    string subchannels [2] = '{"A", "B"};
+    return {names[word], "_", subchannels[sub]};
+  endfunction
+
+  // Pulse dfi_rst_n in mid-traffic, low across cycles rising dfi_clk edges
+  // and falling about target ns after a rising hclk edge, and read the status
+  // words on every hclk edge that can take a transfer, from three edges before
+  // the fall to edge 6 after D2. A read with its address phase from hclk edge
+  // 3 after the fall up to edge 4 after D2 must end with an ERROR response,
+  // and every other one is served.
+  task automatic window_round(int round, real target, int cycles);
+    realtime start;
+    realtime fall;
+    realtime d2;
+    realtime edge_time;
+    int n;
+    int after_fall;
+    int after_d2;
+    int reads;
+    int sub;
+    int word;
+    int last_served;
+    int first_refused;
+    int last_refused;
+    int first_served;
+    bit presented;
+    bit refused;
+    bit expect_refused;
+    int read_sub [$];
+    int read_word [$];
+    int read_at [$];
+    int read_since [$];
+    logic [31:0] read_value [$];
+
+    // Find the dfi_clk edge whose pulse falls nearest the target phase, in mid-traffic
+    traffic(0, GEN_A, 2000, 0, 0);
+    traffic(1, GEN_A, 2000, 0, 0);
+    wait_cycles(100);
+    @(posedge dfi_clk);
+    start = $realtime;
+    n = pulse_edge(start, target, cycles, 5, 0);
+    if (n < 0) begin
+      fail($sformatf("round %0d: no dfi_clk edge clear of the hclk edges for the reset", round));
+      return;
+    end
+    fall = start + n * period_ns - SHORT_LEAD;
+    d2 = start + (n + cycles + 1) * period_ns;
+    $display("INFO round %0d: dfi_rst_n low across %0d dfi_clk edges, falling %.3f ns after an hclk edge, %s", round,
+             cycles, hclk_phase(fall), $sformatf("D2 %.3f ns after one", hclk_phase(d2)));
+
+    // Start the reset and read from three hclk edges before it
+    #(fall - 4.0 * hclk_ns - $realtime);
+    if (!agent_busy(0) || !agent_busy(1))
+      fail($sformatf("round %0d: traffic ended before the reset", round));
+    pulse_at = fall;
+    window_low = cycles * period_ns;
+    fork
+      begin
+        #(pulse_at - $realtime);
+        dfi_rst_n = 1'b0;
+        pulse_cycle = dcyc + 1;
+        #(window_low);
+        dfi_rst_n = 1'b1;
+      end
+    join_none
+    after_fall = 0;
+    after_d2 = 0;
+    reads = 0;
+    sub = 0;
+    word = 0;
+    last_served = 0;
+    first_refused = 0;
+    last_refused = 0;
+    first_served = 0;
+    presented = 0;
+    refused = 0;
+    do begin
+      @(posedge hclk);
+      edge_time = $realtime;
+      if (edge_time > fall)
+        after_fall++;
+      if (edge_time > d2)
+        after_d2++;
+      #(hclk_ns * 0.3);
+
+      // Take the response to the read whose address phase was on this edge
+      if (presented) begin
+        expect_refused = after_fall >= 3 && after_d2 <= 4;
+        if (hreadyout === 1'b1 && hresp === 1'b0) begin
+          refused = 0;
+          read_sub.push_back(sub);
+          read_word.push_back(word);
+          read_value.push_back(hrdata);
+          read_at.push_back(dcyc);
+          read_since.push_back(after_fall >= 3 ? pulse_cycle : 0);
+          if (first_refused == 0)
+            last_served = after_fall;
+          else if (first_served == 0)
+            first_served = after_d2;
+        end else begin
+          if (hreadyout !== 1'b0 || hresp !== 1'b1)
+            fail($sformatf("round %0d: response hreadyout %b hresp %b to a status read", round, hreadyout, hresp));
+          refused = 1;
+          if (first_refused == 0)
+            first_refused = after_fall;
+          last_refused = after_d2;
+        end
+        if (refused && !expect_refused)
+          fail($sformatf("round %0d: %s read with its address phase on hclk edge %0d after the dfi_rst_n fall %s",
+                         round, status_name(sub, word), after_fall,
+                         $sformatf("(edge %0d after D2) got an ERROR response", after_d2)));
+        else if (!refused && expect_refused)
+          fail($sformatf("round %0d: %s read with its address phase on hclk edge %0d after the dfi_rst_n fall %s",
+                         round, status_name(sub, word), after_fall,
+                         $sformatf("(edge %0d after D2) was served", after_d2)));
+      end
+
+      // Present the next read, unless the first cycle of an ERROR response holds the bus
+      if ((presented && refused) || after_d2 >= 6) begin
+        ahb_drive_idle();
+        presented = 0;
+      end else begin
+        sub = reads % 2;
+        word = reads / 2 % 4;
+        bus_read(12'(sub == 0 ? 12'h100 : 12'h200) + 12'(4 * word));
+        reads++;
+        presented = 1;
+      end
+    end while (presented || after_d2 < 6);
+    repeat (2) @(posedge hclk);
+    $display("INFO round %0d: status reads served up to hclk edge %0d after the fall, refused from edge %0d %s",
+             round, last_served, first_refused, $sformatf("after the fall to edge %0d after D2", last_refused));
+    $display("INFO round %0d: status reads served again from hclk edge %0d after D2, %0d served reads in all", round,
+             first_served, read_value.size());
+
+    // Check the age of every word served, and that none after the window comes from before the reset
+    repeat (3) @(posedge dfi_clk);
+    foreach (read_value[i])
+      check_fresh(read_sub[i], read_word[i], read_value[i], read_at[i], read_since[i]);
+
+    // Check that the configuration transfer follows and traffic restarts
+    reload("after the timed dfi_rst_n");
+    traffic(0, GEN_A, 30, 1, 0);
+    traffic(1, GEN_A, 30, 1, 0);
+    case_end(0, 1);
+    case_end(1, 1);
+  endtask
+
+  // Hold hresetn for 3000 dfi_clk cycles in mid-traffic, with a parity alert
+  // on each subchannel every 600 cycles of it, or with a dfi_rst_n inside it.
+  // Then read the status words on every hclk edge from edge 5 after the
+  // release, and check each word that is not the cleared copy against the age
+  // bound until both subchannels have given one.
+  task automatic long_hreset_round(bit dfi_inside);
+    int recoveries [2];
+    int counted [2];
+    int first_edge [2];
+    int stale;
+    int edge_count;
+    int reads;
+    int words;
+    int sub;
+    int word;
+    bit presented;
+    int read_sub [$];
+    int read_word [$];
+    int read_at [$];
+    int read_edge [$];
+    logic [31:0] read_value [$];
+
+    // Count a parity alert on each subchannel before hresetn
+    for (int s = 0; s < 2; s++) begin
+      recoveries[s] = model[s].st_recoveries;
+      s_plan(s, 20, INJ_PAR, ON_ACT, 4, 30);
+      traffic(s, GEN_A, 1800, 1, 0);
+    end
+    wait_resume(0, recoveries[0], "alert before hresetn");
+    wait_resume(1, recoveries[1], "alert before hresetn");
+    @(posedge hclk);
+    #0.6;
+    hresetn = 1'b0;
+    for (int s = 0; s < 2; s++)
+      counted[s] = model[s].st_parity_hi;
+    $display("INFO cycle %0d: hresetn asserted in mid-traffic with %0d and %0d parity alerts counted", dcyc,
+             counted[0], counted[1]);
+
+    // Hold hresetn with an alert on each subchannel every 600 cycles, or a dfi_rst_n after the first 600
+    for (int step = 0; step < 5; step++) begin
+      if (dfi_inside && step == 1) begin
+        dfi_reset(20);
+        $display("INFO cycle %0d: dfi_rst_n released inside hresetn", dcyc);
+      end else if (!dfi_inside) begin
+        for (int s = 0; s < 2; s++)
+          if (agent[s].gen_left > 20)
+            s_plan(s, agent[s].gen_k + 4, INJ_PAR, ON_ACT, 4, 30);
+      end
+      wait_cycles(600);
+    end
+    if (!dfi_inside && (!agent_busy(0) || !agent_busy(1)))
+      fail("traffic ended during hresetn");
+    @(posedge hclk);
+    #0.5;
+    hresetn = 1'b1;
+    shadow_reset();
+    if (dfi_inside) begin
+      $display("INFO cycle %0d: hresetn released", dcyc);
+    end else begin
+      $display("INFO cycle %0d: hresetn released with %0d and %0d parity alerts counted", dcyc,
+               model[0].st_parity_hi, model[1].st_parity_hi);
+      if (model[0].st_parity_hi == counted[0] || model[1].st_parity_hi == counted[1])
+        fail("no parity alert counted during hresetn, so a status word from before it would pass as current");
+    end
+
+    // Read back to back from edge 5 after the release, the first edge without a wait state
+    words = dfi_inside ? 4 : 2;
+    first_edge = '{0, 0};
+    reads = 0;
+    edge_count = 4;
+    repeat (4) @(posedge hclk);
+    presented = 0;
+    forever begin
+      #(hclk_ns * 0.3);
+      if (presented) begin
+        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+          fail($sformatf("%s read on hclk edge %0d after hresetn: hreadyout %b hresp %b", status_name(sub, word),
+                         edge_count, hreadyout, hresp));
+          break;
+        end
+        if (hrdata !== 32'h0) begin
+          read_sub.push_back(sub);
+          read_word.push_back(word);
+          read_value.push_back(hrdata);
+          read_at.push_back(dcyc);
+          read_edge.push_back(edge_count);
+          if (first_edge[sub] == 0)
+            first_edge[sub] = edge_count;
+        end
+      end
+      if ((first_edge[0] > 0 && first_edge[1] > 0 && reads >= 16) || edge_count >= 400)
+        break;
+      sub = reads % 2;
+      word = (dfi_inside ? 0 : 1) + reads / 2 % words;
+      bus_read(12'(sub == 0 ? 12'h100 : 12'h200) + 12'(4 * word));
+      reads++;
+      presented = 1;
+      @(posedge hclk);
+      edge_count++;
+    end
+    ahb_drive_idle();
+    repeat (2) @(posedge hclk);
+    for (int s = 0; s < 2; s++)
+      if (first_edge[s] == 0)
+        fail($sformatf("no status word of subchannel %s other than the cleared copy in %0d hclk cycles after hresetn",
+                       s == 0 ? "A" : "B", edge_count));
+
+    // Check the words against the model's history
+    repeat (3) @(posedge dfi_clk);
+    stale = errors;
+    foreach (read_value[i]) begin
+      if (read_edge[i] == first_edge[read_sub[i]])
+        $display("INFO first status word after hresetn that is not the cleared copy: %s %h on hclk edge %0d",
+                 status_name(read_sub[i], read_word[i]), read_value[i], read_edge[i]);
+      check_fresh(read_sub[i], read_word[i], read_value[i], read_at[i]);
+    end
+    if (errors > stale)
+      fail($sformatf("%0d of %0d status words read after hresetn are older than the age bound", errors - stale,
+                     read_value.size()));
+
+    // Check that traffic goes on, after the configuration transfer if dfi_rst_n came inside hresetn
+    if (dfi_inside) begin
+      reload("after hresetn that outlasted dfi_rst_n");
+      traffic(0, GEN_A, 30, 1, 0);
+      traffic(1, GEN_A, 30, 1, 0);
+    end
+    case_end(0, 1);
+    case_end(1, 1);
+    check_status(0, 0);
+    check_status(1, 0);
+  endtask
+
   // Bank roles of a table round
   localparam int R_KEEP         = 0;
   localparam int R_KEEP_RW      = 1;
@@ -5096,9 +5716,40 @@
     case_end(1, 1);
   endtask
 
-  // Reset, configure, run
+  // Reset both domains and start again from the reset values
+  task automatic fresh_start(string what);
+    @(posedge hclk);
+    #0.5;
+    hresetn = 1'b0;
+    dfi_rst_n = 1'b0;
+    repeat (8) @(posedge hclk);
+    repeat (8) @(posedge dfi_clk);
+    @(posedge hclk);
+    #0.5;
+    hresetn = 1'b1;
+    shadow_reset();
+    repeat (4) @(posedge dfi_clk);
+    #0.4;
+    dfi_rst_n = 1'b1;
+    reload(what);
+  endtask
+
+  // Split a comma-separated list of run names
+  function automatic void split_names(string list, ref string names [$]);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
+  // Reset, configure, run each named run in turn
   initial begin : main
+    string names [$];
     void'($value$plusargs("test=%s", test_name));
+    split_names(test_name, names);
     shadow_reset();
     repeat (20) @(posedge hclk);
     hresetn <= 1'b1;
@@ -5106,20 +5757,27 @@
     dfi_rst_n = 1'b1;
     wait_ready("start");
     $display("INFO cycle %0d: both subchannels ready, run %s", dcyc, test_name);
-    case (test_name)
-      "workload": run_workload();
-      "registers": run_registers();
-      "parity": run_parity();
-      "crc": run_crc();
-      "retry": run_retry();
-      "straddle": run_straddle();
-      "limits": run_limits();
-      "resets": run_resets();
-      "tables": run_tables();
-      "latencies": run_latencies();
-      "drain": run_drain();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    foreach (names[i]) begin
+      if (i > 0) begin
+        fresh_start($sformatf("start of run %s", names[i]));
+        $display("INFO cycle %0d: both domains reset, run %s", dcyc, names[i]);
+      end
+      case (names[i])
+        "workload": run_workload();
+        "registers": run_registers();
+        "parity": run_parity();
+        "crc": run_crc();
+        "retry": run_retry();
+        "straddle": run_straddle();
+        "limits": run_limits();
+        "resets": run_resets();
+        "short_reset": run_short_reset();
+        "tables": run_tables();
+        "latencies": run_latencies();
+        "drain": run_drain();
+        default: fail($sformatf("no run named %s", names[i]));
+      endcase
+    end
     finish_run();
   end
 
