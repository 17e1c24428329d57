diff -ru a/tb/kcal_tb_tests.svh b/tb/kcal_tb_tests.svh
--- a/tb/kcal_tb_tests.svh
+++ b/tb/kcal_tb_tests.svh
@@ -10,18 +10,43 @@
     end
   end
 
-  // Load the sets of every lane in the mask, with taps, and clear the state
-  task automatic prepare_lanes(input bit [3:0] lanes, input int strips, input int cells, input bit [2:0] stages,
-                               input int wide_percent, input profile_t tap_profile);
-    for (int lane = 0; lane < LANES; lane++) begin
-      if (lanes[lane]) begin
-        choose_sets(lane, strips, cells);
-        load_sets(lane, stages, wide_percent);
-        load_taps(lane, tap_profile);
+  // Load the sets of every lane in the mask, with taps, and clear the state.
+  // The loading runs in one process, like register transfers.
+  bit [3:0] prepare_mask;
+  int prepare_strips;
+  int prepare_cells;
+  bit [2:0] prepare_stages;
+  int prepare_wide;
+  profile_t prepare_profile;
+  event prepare_posted;
+  event prepare_done;
+
+  initial begin
+    forever begin
+      @(prepare_posted);
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (prepare_mask[lane]) begin
+          choose_sets(lane, prepare_strips, prepare_cells);
+          load_sets(lane, prepare_stages, prepare_wide);
+          load_taps(lane, prepare_profile);
+        end
       end
+      configure(1, '1, 4'hf);
+      clear_idle_lanes(prepare_mask);
+      -> prepare_done;
     end
-    configure(1, '1, 4'hf);
-    clear_idle_lanes(lanes);
+  end
+
+  task automatic prepare_lanes(input bit [3:0] lanes, input int strips, input int cells, input bit [2:0] stages,
+                               input int wide_percent, input profile_t tap_profile);
+    prepare_mask = lanes;
+    prepare_strips = strips;
+    prepare_cells = cells;
+    prepare_stages = stages;
+    prepare_wide = wide_percent;
+    prepare_profile = tap_profile;
+    -> prepare_posted;
+    @(prepare_done);
   endtask
 
   // Full-load power workload and throughput
@@ -45,11 +70,14 @@
     end
     check_status(0, 0, 0);
     check_counters();
+    expect_equal("last words of the workload", last_words, model.bursts.size());
   endtask
 
   // Clocks running, no valid input
   task automatic test_idle();
     int unsigned no_selects[MACROS];
+    cycle_t plan[$];
+    logic [31:0] value;
 
     // Select no macro for a configuration write, which opens every lane clock
     no_selects = '{default: 0};
@@ -58,6 +86,20 @@
     idle(50);
     check_activity("a configuration write", '0, no_selects);
 
+    // Send one burst of illegal samples, which need no table, before the window
+    progress("one burst before the idle window");
+    for (int i = 0; i < 4; i++) begin
+      cycle_t cycle;
+      cycle = empty_cycle();
+      for (int lane = 0; lane < LANES; lane++) begin
+        put_sample(cycle, lane, lane, 4 * i + lane, 0, 3, $urandom_range(0, 16383));
+      end
+      plan.push_back(cycle);
+    end
+    play(plan);
+    drain();
+    check_burst_count();
+
     // Stop every lane clock, since no root gate enable is high in idle
     progress("idle window: no macro clock edge and no macro selected");
     mark_activity();
@@ -66,6 +108,10 @@
     $display("FIGURE idle_end_ns %0.0f", $realtime);
     check_activity("the idle window", '1, no_selects);
 
+    // A transfer flag left set after the last word would count every idle cycle
+    reg_read(ADDR_BURST, value);
+    expect_equal("BURST_COUNT after the idle window", value, last_words);
+
     mark_activity();
     expect_equal("mbist_done in function mode", {mbist_done, mbist_fail}, 2'b00);
     reg_check(ADDR_ID);
@@ -123,6 +169,7 @@
     end
     check_status(0, 0, 0);
     check_counters();
+    expect_equal("last words of the one-lane load", last_words, model.bursts.size());
   endtask
 
   // Regions of interest of four to seven strips that return to one cell
@@ -178,10 +225,21 @@
     check_counters();
   endtask
 
+  // Bursts whose word with m_axis_tlast was dropped at the stream buffer
+  function automatic int lost_last_words();
+    int count;
+    count = 0;
+    foreach (model.bursts[i]) begin
+      count += int'(model.bursts[i].last_dropped);
+    end
+    return count;
+  endfunction
+
   // Back-pressure and overflow
   task automatic test_backpressure();
     bit [3:0] partial_lanes[8] = '{4'b0011, 4'b0111, 4'b0001, 4'b1110, 4'b0101, 4'b1000, 4'b1011, 4'b0110};
     cycle_t plan[$];
+    int lost_before;
 
     progress("loading tables");
     prepare_lanes(4'hf, 6, 2, 3'b111, 20, PROFILE_REALISTIC);
@@ -211,8 +269,10 @@
     join
     drain();
 
-    // Ready low across two bursts
+    // Ready low across two bursts. The first one loses its last word, which
+    // BURST_COUNT must not count.
     progress("ready low across two bursts");
+    lost_before = lost_last_words();
     plan.delete();
     plan_burst(plan, 6, 4'hf, 3'b111, 0);
     gap_plan(plan, BURST_GAP + 4);
@@ -223,6 +283,10 @@
     idle(40);
     m_axis_tready = 1;
     drain();
+    if (lost_last_words() == lost_before) begin
+      fail("no burst lost its last word at the stream buffer");
+    end
+    check_burst_count();
 
     // Words of one to three results dropped while the buffer is full
     progress("partial words dropped");
@@ -279,9 +343,133 @@
     check_status(0, 0, 0);
   endtask
 
+  // Wait for a reg_clk falling edge in one band of the clk phase. Requests
+  // raised there all reach the core the same number of clk edges after
+  // reg_req, so one measured STATUS write places every later write.
+  task automatic align_to_clk();
+    realtime phase;
+    int waited;
+    repeat (4) begin
+      @(negedge reg_clk);
+    end
+    waited = 0;
+    do begin
+      @(negedge reg_clk);
+      phase = $realtime - clk_rise_time;
+      waited++;
+    end while ((phase < 0.6 * clk_period || phase >= 0.725 * clk_period) && waited < 64);
+    if (waited >= 64) begin
+      fail("no reg_clk edge falls in the clk phase band");
+    end
+  endtask
+
+  // Count the clk edges from reg_req to the write's edge, on which a STATUS
+  // write clears m_axis_ovf
+  task automatic measure_write_edge(output int delay);
+    cycle_t plan[$];
+    logic [31:0] value;
+    bit acknowledged;
+    int raised;
+
+    // Overflow the stream buffer to set the flag
+    plan_burst(plan, 5, 4'hf, 3'b111, 0);
+    @(negedge clk);
+    m_axis_tready = 0;
+    play(plan);
+    idle(30);
+    m_axis_tready = 1;
+    drain();
+    expect_equal("m_axis_ovf before the STATUS write", m_axis_ovf, 1);
+
+    ovf_unsure = 1;
+    ovf_fall_edge = -1;
+    align_to_clk();
+    raised = edge_count;
+    reg_transfer(1, ADDR_STATUS, 32'h4, value, acknowledged, 0, 1);
+    model.apply_write(ADDR_STATUS, 32'h4);
+    ovf_unsure = 0;
+    delay = ovf_fall_edge - raised;
+    progress($sformatf("STATUS write raised on edge %0d cleared m_axis_ovf on edge %0d", raised, ovf_fall_edge));
+    if (ovf_fall_edge < 0 || !acknowledged) begin
+      fail("the STATUS write did not clear m_axis_ovf");
+    end
+  endtask
+
+  // BURST_COUNT writes on each edge around a last-word transfer. The write's
+  // edge counts the transfer, the two edges before it lose it.
+  task automatic test_burst_write();
+    int delay;
+    int delay_after;
+    int lane;
+
+    progress("BURST_COUNT writes around a last-word transfer");
+    measure_write_edge(delay);
+    lane = $urandom_range(0, 3);
+    for (int offset = -5; offset <= 2; offset++) begin
+      cycle_t plan[$];
+      logic [31:0] value;
+      bit acknowledged;
+      int raised;
+      int write_edge;
+      int wanted;
+
+      // Let one burst leave, so that the write has a count to clear
+      plan_burst(plan, 1, 4'(1 << lane), 3'b111, 0);
+      play(plan);
+      drain();
+
+      // Hold the last word of a second burst at the output
+      plan.delete();
+      plan_burst(plan, 1, 4'(1 << lane), 3'b111, 0);
+      @(negedge clk);
+      m_axis_tready = 0;
+      play(plan);
+      idle(BURST_GAP + LATENCY_LIMIT);
+      if (m_axis_tvalid !== 1 || m_axis_tlast !== 1) begin
+        fail("no last word is held before the BURST_COUNT write");
+      end
+
+      // Transfer it on the chosen edge while the write goes through
+      align_to_clk();
+      raised = edge_count;
+      write_edge = raised + delay;
+      fork
+        reg_transfer(1, ADDR_BURST, $urandom, value, acknowledged, 0, 1);
+        begin
+          while (edge_count < write_edge + offset - 1) begin
+            @(negedge clk);
+          end
+          m_axis_tready = 1;
+          @(negedge clk);
+          m_axis_tready = 0;
+        end
+      join
+      model.clear_burst_count(write_edge, write_edge);
+      m_axis_tready = 1;
+      drain();
+
+      // Only a transfer on the write's edge or later is left
+      reg_read(ADDR_BURST, value);
+      wanted = last_word_edge >= write_edge ? 1 : 0;
+      progress($sformatf("write on edge %0d, last word on edge %0d: BURST_COUNT %0d", write_edge, last_word_edge, value));
+      if (last_word_edge != write_edge + offset) begin
+        fail($sformatf("the last word left on edge %0d, not on edge %0d", last_word_edge, write_edge + offset));
+      end
+      expect_equal($sformatf("BURST_COUNT after a write %0d edges after the last word", -offset), value, wanted);
+    end
+
+    // The write's edge has not moved
+    measure_write_edge(delay_after);
+    if (delay_after != delay) begin
+      fail($sformatf("a write acted %0d edges after reg_req, and later %0d", delay, delay_after));
+    end
+    check_status(0, 0, 0);
+    check_counters();
+  endtask
+
   // Table upload and read-back, and uploads that meet a burst
   task automatic test_upload();
-    logic [15:0] unlisted[5] = '{16'h000a, 16'h0010, 16'h0100, 16'h1234, 16'h7fff};
+    logic [15:0] unlisted[5] = '{16'h000b, 16'h0010, 16'h0100, 16'h1234, 16'h7fff};
     int entries[$];
     int lane;
     cycle_t plan[$];
@@ -992,6 +1180,7 @@
   task automatic test_burst_end();
     cycle_t plan[$];
     logic [31:0] value;
+    int empty_before;
 
     progress("loading tables");
     prepare_lanes(4'hf, 6, 2, 3'b111, 10, PROFILE_REALISTIC);
@@ -1040,6 +1229,7 @@
 
     // The last samples of a burst are dropped by a state clear
     progress("burst whose last samples a clear drops");
+    empty_before = empty_last_words;
     reg_write(ADDR_CLEAR, 32'h4);
     model.clear_mode[2] = CLEAR_RUNNING;
     plan.delete();
@@ -1055,6 +1245,10 @@
     model.clear_done(2);
     check_counters();
     check_status(0, 0, 0);
+    progress($sformatf("%0d bursts ended in an empty last word", empty_last_words - empty_before));
+    if (empty_last_words == empty_before) begin
+      fail("no burst ended in an empty last word, so BURST_COUNT never had to count one");
+    end
     plan.delete();
     plan_visit(plan, 4'b0100);
     play(plan);
@@ -1070,9 +1264,14 @@
     progress("loading tables");
     prepare_lanes(4'hf, 6, 2, 3'b111, 0, PROFILE_REALISTIC);
 
-    // Core reset alone in mid-traffic
+    // Core reset alone in mid-traffic, after one burst has been counted
     progress("rst_n in mid-burst");
-    plan_burst(plan, 80, 4'hf, 3'b111, 1);
+    plan_burst(plan, 4, 4'hf, 3'b111, 0);
+    play(plan);
+    drain();
+    check_burst_count();
+    plan.delete();
+    plan_burst(plan, 160, 4'hf, 3'b111, 1);
     fork
       play(plan);
       begin
@@ -1080,6 +1279,10 @@
         core_reset(RESET_CYCLES);
         reg_transfer(0, ADDR_ID, 0, value, acknowledged, 0, 1);
         expect_equal("ID read in the first cycle after rst_n", value, ID_VALUE);
+        check_burst_count();
+        if (last_word_edge >= core_release_edge) begin
+          fail("a last word left before BURST_COUNT was read after rst_n");
+        end
       end
     join
     drain();
@@ -1512,7 +1715,10 @@
     check_counters();
   endtask
 
-  // Each run has its own process, so that each coroutine stays small enough to compile
+  // Each run has its own process, so that each coroutine stays small enough to compile.
+  // The back-pressure run goes on with BURST_COUNT writes in a second one.
+  event burst_write_start;
+
   initial begin
     @(run_start);
     case (test_name)
@@ -1561,11 +1767,17 @@
     @(run_start);
     if (test_name == "backpressure") begin
       test_backpressure();
-      -> run_done;
+      -> burst_write_start;
     end
   end
 
   initial begin
+    @(burst_write_start);
+    test_burst_write();
+    -> run_done;
+  end
+
+  initial begin
     @(run_start);
     if (test_name == "upload") begin
       test_upload();
diff -ru a/tb/kinglet_cal_tb.sv b/tb/kinglet_cal_tb.sv
--- a/tb/kinglet_cal_tb.sv
+++ b/tb/kinglet_cal_tb.sv
@@ -146,6 +146,7 @@
   bit cap_tready;
   bit cap_mbist_en;
   int last_tready_low;
+  realtime clk_rise_time;
 
   always @(posedge clk) begin
     edge_count++;
@@ -158,6 +159,7 @@
     cap_pt_data = pt_in_data;
     cap_tready = m_axis_tready;
     cap_mbist_en = mbist_en;
+    clk_rise_time = $realtime;
     if (!m_axis_tready) begin
       last_tready_low = edge_count;
     end
@@ -184,6 +186,11 @@
   int last_handshake;
   int partial_words;
   int watch_full_burst;
+  int last_words;
+  int empty_last_words;
+  int last_word_edge;
+  bit prev_ovf;
+  int ovf_fall_edge;
 
   function automatic void checker_reset();
     next_result = model.results.size();
@@ -387,8 +394,22 @@
           end
         end
 
+        // Flag falls on the edge of a STATUS write
+        if (prev_ovf && m_axis_ovf === 0) begin
+          ovf_fall_edge = edge_count;
+        end
+        prev_ovf = m_axis_ovf === 1;
+
         // Stream handshakes and held words
         handshake = prev_tvalid && cap_tready;
+        if (handshake && prev_tlast) begin
+          model.burst_sent(edge_count);
+          last_words++;
+          last_word_edge = edge_count;
+          if (prev_tkeep == 0) begin
+            empty_last_words++;
+          end
+        end
         if (handshake && presented_burst == measured_burst && measured_burst >= 0) begin
           if (first_handshake < 0) begin
             first_handshake = edge_count;
@@ -530,6 +551,7 @@
   logic [31:0] request_wdata;
   int request_hold;
   bit request_immediate;
+  int request_edge;
   logic [31:0] answer_rdata;
   bit answer_acknowledged;
   event request_posted;
@@ -566,6 +588,7 @@
         @(negedge reg_clk);
       end
       epoch = reg_reset_epoch;
+      request_edge = edge_count;
       reg_req = 1;
       reg_we = request_write;
       reg_addr = request_address;
@@ -637,6 +660,9 @@
       fail($sformatf("write of 0x%04h was not acknowledged", address));
     end
     model.apply_write(address, value);
+    if (address == ADDR_BURST) begin
+      model.clear_burst_count(request_edge + 1, last_ack_edge);
+    end
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
@@ -667,12 +693,40 @@
     expect_equal("STATUS", value, model.status_value(clear_busy, bist_done, bist_fail));
   endtask
 
+  // Compare BURST_COUNT with the last-word transfers seen on the stream
+  task automatic check_burst_count();
+    logic [31:0] value;
+    int low;
+    int high;
+    reg_read(ADDR_BURST, value);
+    if (!model.burst_range(request_edge, last_ack_edge, low, high)) begin
+      fail("BURST_COUNT cannot be checked, because a write met a last-word transfer");
+    end else if (value < low || value > high) begin
+      fail($sformatf("BURST_COUNT is %0d, expected %0d to %0d from the stream", value, low, high));
+    end
+  endtask
+
+  // Counter checks run in one process too, for the same reason as register
+  // transfers, since the runs call them from many places
+  event counters_posted;
+  event counters_checked;
+
+  initial begin
+    forever begin
+      @(counters_posted);
+      reg_check(ADDR_COLLISION);
+      reg_check(ADDR_HAZARD);
+      reg_check(ADDR_OVERFLOW);
+      reg_check(ADDR_ILLEGAL);
+      reg_check(ADDR_CLEAR_DROP);
+      check_burst_count();
+      -> counters_checked;
+    end
+  end
+
   task automatic check_counters();
-    reg_check(ADDR_COLLISION);
-    reg_check(ADDR_HAZARD);
-    reg_check(ADDR_OVERFLOW);
-    reg_check(ADDR_ILLEGAL);
-    reg_check(ADDR_CLEAR_DROP);
+    -> counters_posted;
+    @(counters_checked);
   endtask
 
   // Clear STATUS and counters so that the next part starts from zero
@@ -683,6 +737,7 @@
     reg_write(ADDR_OVERFLOW, 0);
     reg_write(ADDR_ILLEGAL, 0);
     reg_write(ADDR_CLEAR_DROP, 0);
+    reg_write(ADDR_BURST, 0);
   endtask
 
   task automatic configure(input bit retention, input bit [NTAP-1:0] taps, input bit [3:0] lanes);
@@ -912,27 +967,54 @@
                lane_cells[lane][$urandom_range(0, lane_cells[lane].size() - 1)], stage, $urandom_range(0, 16383));
   endfunction
 
-  // Plan of a burst with one sample per cycle in each lane of a mask
-  function automatic void plan_burst(ref cycle_t plan[$], input int cycles, input bit [3:0] lanes, input bit [2:0] stages,
-                                     input bit pass_through);
-    for (int i = 0; i < cycles; i++) begin
-      cycle_t cycle;
-      int slots[4];
-      cycle = empty_cycle();
-      shuffle_slots(slots);
-      for (int lane = 0; lane < LANES; lane++) begin
-        if (lanes[lane]) begin
-          random_sample(cycle, slots[lane], lane, stages);
+  // Plan of a burst with one sample per cycle in each lane of a mask. It is
+  // built in one process, like register transfers, because the runs call it
+  // from many places.
+  cycle_t planned[$];
+  int planned_cycles;
+  bit [3:0] planned_lanes;
+  bit [2:0] planned_stages;
+  bit planned_pass;
+  event plan_posted;
+  event plan_built;
+
+  initial begin
+    forever begin
+      @(plan_posted);
+      planned.delete();
+      for (int i = 0; i < planned_cycles; i++) begin
+        cycle_t cycle;
+        int slots[4];
+        cycle = empty_cycle();
+        shuffle_slots(slots);
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (planned_lanes[lane]) begin
+            random_sample(cycle, slots[lane], lane, planned_stages);
+          end
         end
+        if (planned_pass) begin
+          cycle.pt_valid = 1;
+          cycle.pt_data = random_wide();
+        end
+        planned.push_back(cycle);
+        plan_cycle++;
       end
-      if (pass_through) begin
-        cycle.pt_valid = 1;
-        cycle.pt_data = random_wide();
-      end
-      plan.push_back(cycle);
-      plan_cycle++;
+      -> plan_built;
     end
-  endfunction
+  end
+
+  task automatic plan_burst(ref cycle_t plan[$], input int cycles, input bit [3:0] lanes, input bit [2:0] stages,
+                            input bit pass_through);
+    planned_cycles = cycles;
+    planned_lanes = lanes;
+    planned_stages = stages;
+    planned_pass = pass_through;
+    -> plan_posted;
+    @(plan_built);
+    foreach (planned[i]) begin
+      plan.push_back(planned[i]);
+    end
+  endtask
 
   task automatic gap_plan(ref cycle_t plan[$], input int cycles);
     repeat (cycles) begin
@@ -1009,7 +1091,7 @@
   event run_start;
   event run_done;
 
-  `include "tb/kcal_tb_tests.svh"
+  `include "kcal_tb_tests.svh"
 
   // Watchdog
   initial begin
@@ -1115,8 +1197,8 @@
       fail("no result was checked");
     end
     $display("FIGURE latency_cycles %0d", max_latency);
-    $display("%s: %0d results and %0d words checked, %0d bursts, %0d errors", test_name, checked_results, checked_words,
-             model.bursts.size(), errors);
+    $display("%s: %0d results and %0d words checked, %0d bursts, %0d last words (%0d empty), %0d errors", test_name,
+             checked_results, checked_words, model.bursts.size(), last_words, empty_last_words, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
