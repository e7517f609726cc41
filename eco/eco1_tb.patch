--- a/tb/darkhan_mbx_tb.sv
+++ b/tb/darkhan_mbx_tb.sv
@@ -1060,6 +1060,56 @@
     end
   endfunction
 
+  // Stream valid in a PCIe reset, judged at every change rather than at a
+  // clock edge, since pcie_clk can stop through the reset. Outputs that settle
+  // within one time step are zero-delay logic, so only a state that outlasts
+  // its time step is a miss.
+  bit      pcie_watch_on   = 0;
+  int      pcie_edges_out  = 0;
+  realtime pcie_held_since = -1.0;
+
+  wire pcie_valid_held = pcie_watch_on && (pcie_rst_n !== 1'b1 || pcie_edges_out < 2) && pcie_tx_valid !== 1'b0;
+
+  always @(negedge pcie_rst_n) begin
+    pcie_watch_on  = 1;
+    pcie_edges_out = 0;
+  end
+
+  always @(posedge g_clock[CLK_PCIE].clk) begin
+    if (pcie_rst_n === 1'b1 && pcie_edges_out < 2) begin
+      pcie_edges_out++;
+    end
+  end
+
+  function automatic void pcie_valid_missed(realtime since);
+    if (pcie_rst_n !== 1'b1) begin
+      miss($sformatf("pcie_tx_valid %b in PCIe reset since %0.3f ns", pcie_tx_valid, since));
+    end else begin
+      miss($sformatf("pcie_tx_valid %b since %0.3f ns, %0d pcie_clk edges after the PCIe reset", pcie_tx_valid, since,
+                     pcie_edges_out));
+    end
+  endfunction
+
+  always @(pcie_valid_held) begin
+    if (pcie_valid_held) begin
+      pcie_held_since = $realtime;
+    end else if (pcie_held_since >= 0.0) begin
+      if ($realtime > pcie_held_since) begin
+        pcie_valid_missed(pcie_held_since);
+      end
+      pcie_held_since = -1.0;
+    end
+  end
+
+  // A state that never ends is reported one time step (1 ps) after it began.
+  always @(posedge pcie_valid_held) begin
+    #0.001;
+    if (pcie_valid_held && pcie_held_since >= 0.0 && $realtime > pcie_held_since) begin
+      pcie_valid_missed(pcie_held_since);
+      pcie_held_since = -1.0;
+    end
+  end
+
   function automatic void pcie_beat();
     last_pcie_beat = $realtime;
     if (!in_write) begin
@@ -1828,6 +1878,55 @@
     end
   endtask
 
+  // +test=pcie and +test=pcie_reset power up with pcie_clk stopped, and the
+  // PCIe reset then counts only from the clock's start.
+  bit pcie_clock_late = 0;
+
+  task automatic hold_power_up();
+    int list[$];
+    if (!pcie_clock_late) begin
+      hold_every_reset();
+      return;
+    end
+    list = '{core_clock(), CLK_AON};
+    for (int p = 0; p < PORTS; p++) begin
+      list.push_back(port_clock(p));
+    end
+    wait_clocks(list, 16);
+  endtask
+
+  // The clock watch turns off the leg of a pcie_clk that it has declared
+  // stopped, and the root passes the clock again only after the watch has seen
+  // it run. The reset is counted from then, since a stopped clock does not count.
+  task automatic start_pcie_clock();
+    logic [31:0] status;
+    int          tries;
+    clock_run[CLK_PCIE] = 1;
+    tries = 0;
+    do begin
+      reg_read(16'h0004, status);
+      tries++;
+    end while (status[3] && tries < 50);
+    if (status[3]) begin
+      miss($sformatf("status 0x%08h still shows pcie_clk stopped after it started", status));
+    end
+    wait_clock(CLK_AON, 16);
+  endtask
+
+  task automatic late_pcie_clock();
+    logic [31:0] status;
+    reg_read(16'h0004, status);
+    if (status[3:2] != 2'b11) begin
+      miss($sformatf("status 0x%08h does not show the PCIe domain in reset and pcie_clk stopped", status));
+    end
+    if (pcie_tx_valid !== 1'b0) begin
+      miss($sformatf("pcie_tx_valid %b at power-up with pcie_clk stopped", pcie_tx_valid));
+    end
+    note("pcie_clk starts");
+    start_pcie_clock();
+    hold_every_reset();
+  endtask
+
   task automatic bring_up();
     core_clk_sel  = 1'b1;
     port_clk_sel  = 8'hFF;
@@ -1858,8 +1957,12 @@
       own_expect[p]     = 1;
     end
     start_clocks();
+    if (pcie_clock_late) begin
+      clock_level[CLK_PCIE] = 1'b0;
+      clock_run[CLK_PCIE]   = 0;
+    end
     #50;
-    hold_every_reset();
+    hold_power_up();
 
     // The roots stay off while aon_rst_n and a domain's own reset are both
     // low, and a reset counts only while its clock runs. The always-on reset
@@ -1867,8 +1970,11 @@
     // has started and run for the minimum length.
     aon_rst_n  = 1'b1;
     aon_released = 1;
-    hold_every_reset();
-    hold_every_reset();
+    hold_power_up();
+    hold_power_up();
+    if (pcie_clock_late) begin
+      late_pcie_clock();
+    end
     #(real'(random_gen.range(0, 5)));
     pcie_rst_n = 1'b1;
     core_rst_n = 1'b1;
@@ -1919,6 +2025,7 @@
     ready_mode   = READY_ALWAYS;
     watchdog_ns  = 200000;
     $display("test=%s seed=%0d", test_name, seed);
+    pcie_clock_late = (test_name == "pcie" || test_name == "pcie_reset");
     bring_up();
     case (test_name)
       "formats":      test_formats();
@@ -1934,6 +2041,7 @@
       "pcie":         test_pcie();
       "single":       test_single();
       "core_release": test_core_release();
+      "pcie_reset":   test_pcie_reset();
       default:        miss($sformatf("no test named %s", test_name));
     endcase
     finish_run();
--- a/tb/darkhan_mbx_tests.svh
+++ b/tb/darkhan_mbx_tests.svh
@@ -569,6 +569,11 @@
     stalled_queue();
     held_port_reset(7);
     finish_traffic(40000);
+
+    // parts of test=pcie_reset
+    check_drained("test=pcie");
+    pcie_reset_setup();
+    pcie_reset_parts();
   endtask
 
   // PCIe held off while port 1 sends five 8-beat records to each channel, more than a ring holds. Egress
@@ -2309,3 +2314,194 @@
     finish_traffic(20000);
     print_figures("core_release_");
   endtask
+
+  // ==========================================================================
+  // test=pcie_reset: pcie_tx_valid through PCIe resets, with pcie_clk stopped
+  // ==========================================================================
+  // The run powers up with pcie_clk stopped through the PCIe reset (bring-up), as test=pcie does, which
+  // then runs both parts after its own.
+  localparam int CUT_BATCHES  = 4;
+  localparam int RESET_ROUNDS = 6;
+
+  task automatic test_pcie_reset();
+    watchdog_ns = 120000;
+    pcie_reset_setup();
+
+    // traffic after the power-up
+    ready_mode = READY_RANDOM;
+    set_profile(PROFILE_NATIVE, 10, 40, 2);
+    #3000;
+    finish_traffic(40000);
+    check_posted_counts();
+    if (lost_messages != 0) begin
+      miss($sformatf("%0d messages lost after a power-up with pcie_clk stopped", lost_messages));
+    end
+
+    pcie_reset_parts();
+  endtask
+
+  task automatic pcie_reset_setup();
+    set_tick(90);
+    set_flush(4);
+    for (int p = 0; p < PORTS; p++) begin
+      set_nibble_filters(p, 2);
+    end
+  endtask
+
+  task automatic pcie_reset_parts();
+    if (run_part("cut_write")) begin
+      pcie_reset_in_write();
+    end
+    if (run_part("first_cycle")) begin
+      pcie_reset_first_cycle();
+    end
+    finish_traffic(40000);
+    check_posted_counts();
+  endtask
+
+  // The cut write compares the posted and lost counters with the writes that it sees, so no record of an
+  // earlier part may still wait in a ring, a batch or the PCIe FIFO. With ready high, anything left there
+  // would reach the PCIe side within the flush timeout.
+  task automatic check_drained(input string where);
+    int      queued;
+    realtime start;
+    hold_all();
+    wait_ports_idle(10000);
+    ready_mode = READY_ALWAYS;
+    start = $realtime;
+    #2000;
+    queued = 0;
+    for (int g = 0; g < CHANNELS; g++) begin
+      queued += expected[g].size();
+    end
+    if (queued != 0 || in_write || last_pcie_beat >= start || pcie_tx_valid !== 1'b0) begin
+      miss($sformatf("%s not drained: %0d records listed as due, write open %0d, last beat at %0.1f ns", where,
+                     queued, in_write, last_pcie_beat));
+    end
+    check_posted_counts();
+  endtask
+
+  // Port 2 sends CUT_BATCHES batches of one 13-beat record each, two to each of its channels so that every
+  // ring holds its records, while ready is low. The first write gives up one beat, and the PCIe reset then
+  // cuts it and pcie_clk stops at once.
+  task automatic pcie_reset_in_write();
+    tb_frame     frame;
+    logic [31:0] lost_before;
+    logic [31:0] lost_after;
+    logic [31:0] posted_before;
+    logic [31:0] posted_after;
+    logic [31:0] status;
+    int          seen_before;
+    realtime     start;
+    note("PCIe reset inside a posted write, pcie_clk stopped");
+    hold_all();
+    wait_ports_idle(10000);
+    reg_read(16'h0140, lost_before);
+    reg_read(16'h0144, posted_before);
+    seen_before = batches_seen;
+    ready_mode  = READY_NEVER;
+    for (int i = 0; i < CUT_BATCHES; i++) begin
+      send(native_frame(2, 16'h9100 + i % 2, 200), 8);
+    end
+    wait_port_sent(2);
+    #2000;
+
+    // one beat of the first write
+    ready_mode = READY_ALWAYS;
+    start = $realtime;
+    while (!in_write && $realtime - start < 1000.0) begin
+      #0.1;
+    end
+    ready_mode = READY_NEVER;
+    wait_clock(CLK_PCIE, 2);
+    if (!in_write || write_data.size() != 1 || write_len < 2 || pcie_tx_valid !== 1'b1) begin
+      miss($sformatf("no posted write held after its first beat: %0d of %0d beats, pcie_tx_valid %b",
+                     write_data.size(), write_len, pcie_tx_valid));
+    end
+
+    assert_pcie_reset();
+    clock_level[CLK_PCIE] = 1'b0;
+    clock_run[CLK_PCIE]   = 0;
+    #0.5;
+    if (pcie_tx_valid !== 1'b0) begin
+      miss($sformatf("pcie_tx_valid %b after a PCIe reset inside a write, pcie_clk stopped", pcie_tx_valid));
+    end
+    #300;
+    reg_read(16'h0004, status);
+    if (status[3:2] != 2'b11) begin
+      miss($sformatf("status 0x%08h does not show the PCIe domain in reset and pcie_clk stopped", status));
+    end
+    ready_mode = READY_ALWAYS;
+    start_pcie_clock();
+    hold_pcie_reset();
+    pcie_rst_n = 1'b1;
+    wait_core_ready();
+    #2000;
+
+    // every batch read from the ring is either posted whole or lost
+    reg_read(16'h0140, lost_after);
+    reg_read(16'h0144, posted_after);
+    note($sformatf("cut write: %0d batches lost, %0d posted after the reset", lost_after - lost_before,
+                   posted_after - posted_before));
+    if (posted_after - posted_before != 32'(batches_seen - seen_before) || lost_after == lost_before
+        || lost_after - lost_before + posted_after - posted_before != 32'(CUT_BATCHES)) begin
+      miss($sformatf("cut write: BATCHES_LOST moved by %0d and BATCHES_POSTED by %0d, %0d batches seen, %0d read",
+                     lost_after - lost_before, posted_after - posted_before, batches_seen - seen_before,
+                     CUT_BATCHES));
+    end
+
+    frame = native_frame(2, 16'h9100, 200);
+    send(frame, 8);
+    wait_port_sent(2);
+    wait_delivered(20000, "frame after a cut write", 2);
+    check_whole(frame, 1, "frame after a cut write");
+  endtask
+
+  // PCIe resets under load with pcie_tx_ready high from each reset's end, released at several phases of
+  // pcie_clk. Ready is low for a while before each reset, so no write ends just ahead of it and the posted
+  // counters stay exact.
+  task automatic pcie_reset_first_cycle();
+    longint  released_edge;
+    realtime start;
+    int      writes_before;
+    note("PCIe resets under load, pcie_tx_ready high from the end of each");
+    set_profile(PROFILE_NATIVE, 10, 40, 2);
+    ready_mode = READY_ALWAYS;
+    #1500;
+    for (int round = 0; round < RESET_ROUNDS; round++) begin
+      ready_mode = READY_NEVER;
+      #200;
+      assert_pcie_reset();
+      hold_pcie_reset();
+      ready_mode = READY_ALWAYS;
+      wait_clock(CLK_PCIE, 2);
+      #(0.35 * real'(round));
+      pcie_rst_n    = 1'b1;
+      released_edge = clock_edges[CLK_PCIE];
+      writes_before = batches_seen + descriptors_seen;
+
+      // the first beat after the reset opens a write
+      start = $realtime;
+      while (!in_write && batches_seen + descriptors_seen == writes_before && $realtime - start < 2000.0) begin
+        #0.1;
+      end
+      if (!in_write && batches_seen + descriptors_seen == writes_before) begin
+        miss("no posted write within 2 us of a PCIe reset under load");
+        continue;
+      end
+      if (clock_edges[CLK_PCIE] - released_edge < 2) begin
+        miss($sformatf("beat taken at pcie_clk edge %0d after the PCIe reset", clock_edges[CLK_PCIE] - released_edge + 1));
+      end
+      note($sformatf("first beat after the PCIe reset at pcie_clk edge %0d", clock_edges[CLK_PCIE] - released_edge + 1));
+
+      // and the write ends whole
+      start = $realtime;
+      while (in_write && $realtime - start < 200.0) begin
+        #0.1;
+      end
+      if (in_write) begin
+        miss("first posted write after a PCIe reset not finished in 200 ns with pcie_tx_ready high");
+      end
+      #(real'(random_gen.range(100, 400)));
+    end
+  endtask
