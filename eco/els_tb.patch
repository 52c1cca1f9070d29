--- tb/els_tb.sv
+++ tb/els_tb.sv
@@ -20,9 +20,10 @@
     G_CONFIG,
     G_PORTS,
     G_UNKNOWN,
-    G_COMPLETE
+    G_COMPLETE,
+    G_SCAN
   } group_t;
-  localparam int GROUPS = 15;
+  localparam int GROUPS = 16;
 
   string group_name[GROUPS];
   longint checks[GROUPS];
@@ -63,6 +64,14 @@
   // taken, for an address of a partition and for one of the top
   localparam int REPLY_SLOT_PARTITION = 12;
   localparam int REPLY_SLOT_TOP = 9;
+  // Core cycles of the scan phase
+  localparam int SCAN_CYCLES = 64;
+  // scan_en changes at least this far from every clock edge, so that the tx
+  // edge that first sees a change is never in doubt
+  localparam real SCAN_GUARD_NS = 0.02;
+  // Core cycles from the end of the reset that follows a scan phase until
+  // every link must have sent its abort word
+  localparam int SCAN_ABORT_WAIT = 48;
 
   // Ports
   logic core_clk;
@@ -250,6 +259,13 @@
   bit core_flush_unsure[PAIRS];
   real core_edge_time;
 
+  // Scan phase
+  bit scan_blind;
+  int scan_edges[PAIRS];
+  bit scan_fell[PAIRS];
+  int scan_shown;
+  logic [3:0] rx_last_code[LINKS];
+
   // Receivers
   bit rx_enabled;
   bit rx_abort_due[LINKS];
@@ -1086,6 +1102,7 @@
   endfunction
 
   function automatic void start_core_reset(int length);
+    scan_blind = 0;
     core_reset_left = length;
     core_assert_cycle = now;
     core_release_cycle = now + length;
@@ -1139,9 +1156,9 @@
     longint cycle = now - 1;
     longint reset_last = core_release_cycle + 1 > core_assert_cycle + RESET_STRETCH ? core_release_cycle + 1 :
                          core_assert_cycle + RESET_STRETCH;
-    bit ignore = cycle >= core_assert_cycle && cycle < core_assert_cycle + RESET_REACH;
+    bit ignore = scan_blind || (cycle >= core_assert_cycle && cycle < core_assert_cycle + RESET_REACH);
     bit quiet = cycle >= core_assert_cycle + RESET_REACH && cycle <= reset_last;
-    bit lost = cycle >= core_assert_cycle && cycle <= core_assert_cycle + RESET_LOSES;
+    bit lost = scan_blind || (cycle >= core_assert_cycle && cycle <= core_assert_cycle + RESET_LOSES);
     int ready_by = core_release_cycle - core_assert_cycle == 1 ? 10 : 12;
     int link;
     if (cycle > reset_last + 4 && !ignore) begin
@@ -1439,8 +1456,15 @@
     logic [3:0] code = word[131:128];
     logic [127:0] data = word[127:0];
     bit lenient;
+    if (scan_en) begin
+      checks[G_SCAN]++;
+      if (word !== 132'd0)
+        fail(G_SCAN, $sformatf("link %0d sent code %h%0s at tx edge %0d after scan_en rose; every word must be idle while scan_en is high",
+                               link, code, data != 0 ? " with data" : "", scan_edges[link / 2]));
+    end
     if (!rx_enabled)
       return;
+    rx_last_code[link] = code;
     if ($isunknown(word)) begin
       fail(G_UNKNOWN, $sformatf("tx_word%0d has unknown bits", link));
       return;
@@ -1520,6 +1544,12 @@
     end
 
     always @(posedge tx_clk[pair]) begin
+      if (scan_en)
+        scan_edges[pair]++;
+      if (scan_fell[pair]) begin
+        scan_fell[pair] = 0;
+        scan_shown += (tx_word[2 * pair] != 0) + (tx_word[2 * pair + 1] != 0);
+      end
       receive(2 * pair, tx_word[2 * pair]);
       receive(2 * pair + 1, tx_word[2 * pair + 1]);
       tx_edge_time[pair] = $realtime;
@@ -1574,6 +1604,7 @@
     group_name[G_PORTS] = "port protocol";
     group_name[G_UNKNOWN] = "unknown outputs";
     group_name[G_COMPLETE] = "completion";
+    group_name[G_SCAN] = "scan words";
     for (int group = 0; group < GROUPS; group++) begin
       checks[group] = 0;
       failures[group] = 0;
@@ -1652,6 +1683,7 @@
       rx_interleaved[link] = 0;
       rx_replies[link] = 0;
       rx_reply_aborts[link] = 0;
+      rx_last_code[link] = CODE_IDLE;
       measure_words[link] = 0;
       measure_cycles[link] = 0;
       measure_min_backlog[link] = 0;
@@ -1710,8 +1742,12 @@
       flush_core_edges[pair] = 2;
       core_flush_cycle[pair] = -FAR;
       core_flush_unsure[pair] = 0;
+      scan_edges[pair] = 0;
+      scan_fell[pair] = 0;
     end
     core_edge_time = -1.0;
+    scan_blind = 0;
+    scan_shown = 0;
     desc_valid = '0;
     desc_data = '0;
     pause_mask = '0;
@@ -2691,6 +2727,123 @@
                           pool_empty_cycles, highest_handle));
   endtask
 
+  // Scan phase
+
+  function automatic bit clock_edge_near();
+    real half;
+    real position;
+    for (int pair = 0; pair <= PAIRS; pair++) begin
+      half = pair < PAIRS ? tx_period[pair] / 2.0 : core_period / 2.0;
+      position = ($realtime - (pair < PAIRS ? tx_phase[pair] : 0.0)) / half;
+      if ((position - $floor(position)) * half < SCAN_GUARD_NS || ($floor(position) + 1.0 - position) * half < SCAN_GUARD_NS)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic scan_change(bit level);
+    @(posedge core_clk);
+    #(0.01 * stimulus.range(5, 50));
+    while (clock_edge_near())
+      #0.01;
+    scan_en = level;
+  endtask
+
+  function automatic bit links_busy();
+    for (int link = 0; link < LINKS; link++)
+      if (taken_for(link) < 4 || rx_last_code[link] < CODE_NEXT || rx_last_code[link] >= CODE_REPLY)
+        return 0;
+    return 1;
+  endfunction
+
+  // scan_en raised in mid-traffic and dropped again, then both domains reset
+  // as at power-up. A netlist really shifts its chains here, so neither side
+  // is judged from the rise until that reset has taken hold, and the
+  // receivers start afresh once every pair's words are surely idle.
+  task automatic scan_phase();
+    longint start;
+    longint aborts_before[LINKS];
+    longint cells_before[LINKS];
+    bit waiting;
+    workload_mix();
+    release_mode = 0;
+    cycles(300);
+    start = now;
+    while (!links_busy() && now - start < 2000)
+      @(posedge core_clk);
+    expect_that(G_SCAN, links_busy(), "no cycle in 2000 found every link backlogged and sending data");
+
+    // Rise
+    scan_change(1);
+    rx_enabled = 0;
+    scan_blind = 1;
+    for (int pair = 0; pair < PAIRS; pair++)
+      scan_edges[pair] = 0;
+    #0.01;
+    for (int link = 0; link < LINKS; link++)
+      expect_that(G_SCAN, tx_word[link] === 132'd0, $sformatf("link %0d sent code %h 10 ps after scan_en rose, not an idle word", link,
+                                                              tx_word[link][131:128]));
+    repeat (SCAN_CYCLES) begin
+      @(posedge core_clk);
+      scan_in <= 16'(noise.next());
+    end
+
+    // Fall, and the reset that restores the design
+    scan_change(0);
+    scan_in <= '0;
+    for (int pair = 0; pair < PAIRS; pair++)
+      scan_fell[pair] = 1;
+    cycles(4);
+    $display("SCAN scan_en high for %0d core cycles; %0d of 8 links sent a word other than idle at the first tx edge after it fell",
+             SCAN_CYCLES, scan_shown);
+    core_reset_request = 24;
+    for (int pair = 0; pair < PAIRS; pair++)
+      tx_reset_left[pair] = 24;
+    for (int pair = 0; pair < PAIRS; pair++)
+      wait (tx_low_edges[pair] >= 4);
+
+    // Receivers afresh, each expecting an abort word first
+    for (int link = 0; link < LINKS; link++) begin
+      rx_abort_due[link] = 1;
+      rx_hold[link] = tx_reset_active[link / 2];
+      rx_reported[link] = 0;
+      rx_clean[link] = 0;
+      rx_leak_end[link] = $realtime;
+      frag_active[link] = 0;
+      for (int class_index = 0; class_index < CLASSES; class_index++)
+        rx_open_key[link][class_index] = -1;
+      aborts_before[link] = rx_aborts[link];
+      cells_before[link] = rx_cells[link];
+    end
+    rx_enabled = 1;
+    while (now <= core_release_cycle)
+      @(posedge core_clk);
+    wait_intake();
+    for (int pair = 0; pair < PAIRS; pair++)
+      wait (!tx_reset_active[pair]);
+
+    // Every word follows its register again: an abort word, then traffic
+    start = now;
+    waiting = 1;
+    while (waiting && now - start < SCAN_ABORT_WAIT) begin
+      @(posedge core_clk);
+      waiting = 0;
+      for (int link = 0; link < LINKS; link++)
+        if (rx_aborts[link] == aborts_before[link])
+          waiting = 1;
+    end
+    for (int link = 0; link < LINKS; link++)
+      expect_that(G_SCAN, rx_aborts[link] > aborts_before[link],
+                  $sformatf("link %0d sent no abort word within %0d cycles of the reset that followed the scan phase", link,
+                            SCAN_ABORT_WAIT));
+    if (!waiting)
+      $display("SCAN every link sent its abort word within %0d core cycles of the end of both resets", now - start);
+    cycles(600);
+    for (int link = 0; link < LINKS; link++)
+      expect_that(G_SCAN, rx_cells[link] > cells_before[link],
+                  $sformatf("link %0d sent no cell in the 600 cycles after the scan phase's reset", link));
+  endtask
+
   task automatic run_core_reset();
     config_request request;
     workload_mix();
@@ -2723,6 +2876,8 @@
       workload_mix();
       cycles(300);
     end
+
+    scan_phase();
   endtask
 
   // Core cycle in which pair 0's core side would enter a SerDes reset asked
