diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -39,11 +39,25 @@
     longint      answered_cycle;
     logic [1:0]  status;
     int          checked_by;                       // history length once the lanes were seen idle
+    int          placement;
   } wait_entry;
 
   wait_entry wait_log[$];
   int        tag_owner[65536];
 
+  // PLACEMENT AND SPILL FLAGS
+  // A waiter's place is predicted from the word seen at the east port when
+  // the wait is accepted. The prediction is exact only while every wait
+  // meets a quiet lane, so tests compare flags and SPILLS with it only then.
+  localparam int PLACE_NONE   = 0;
+  localparam int PLACE_BUCKET = 1;
+  localparam int PLACE_STORE  = 2;
+
+  int     bucket_sleepers[LANE_COUNT][256];
+  int     store_sleepers[LANE_COUNT];
+  bit     spill_flag[LANE_COUNT];
+  longint spills_placed[LANE_COUNT];
+
   // SETTINGS
   // With the east ports always ready a wait is checked against its word well
   // within settle_cycles of its acceptance.
@@ -76,6 +90,12 @@
     end
     for (int t = 0; t < 65536; t++)
       tag_owner[t] = -1;
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      store_sleepers[lane] = 0;
+      spill_flag[lane]     = 1'b0;
+      for (int bucket = 0; bucket < 256; bucket++)
+        bucket_sleepers[lane][bucket] = 0;
+    end
     clear_counts();
   endfunction
 
@@ -86,6 +106,7 @@
       wakes_seen[lane]      = 0;
       rejects_seen[lane]    = 0;
       invalid_seen[lane]    = 0;
+      spills_placed[lane]   = 0;
     end
   endfunction
 
@@ -227,6 +248,40 @@
     return tag_owner[tag] < 0;
   endfunction
 
+  function automatic int place_wait(logic [10:0] index, logic [2:0] condition, logic [63:0] value);
+    int lane;
+    int bucket;
+    if (!condition_valid(condition) || condition_met(condition, word_history[index][$], value))
+      return PLACE_NONE;
+    lane   = lane_of(index);
+    bucket = bucket_of(index);
+    if (bucket_sleepers[lane][bucket] < BUCKET_WAYS) begin
+      bucket_sleepers[lane][bucket]++;
+      return PLACE_BUCKET;
+    end
+    if (store_sleepers[lane] < OVERFLOW_ENTRIES) begin
+      store_sleepers[lane]++;
+      spills_placed[lane]++;
+      spill_flag[lane] = 1'b1;
+      return PLACE_STORE;
+    end
+    return PLACE_NONE;
+  endfunction
+
+  function automatic void clear_spill_flags(logic [31:0] mask);
+    for (int lane = 0; lane < LANE_COUNT; lane++)
+      if (mask[lane])
+        spill_flag[lane] = 1'b0;
+  endfunction
+
+  function automatic logic [31:0] spill_flags_expected();
+    logic [31:0] flags;
+    flags = '0;
+    for (int lane = 0; lane < LANE_COUNT; lane++)
+      flags[lane] = spill_flag[lane];
+    return flags;
+  endfunction
+
   function automatic void note_wait(logic [10:0] index, logic [2:0] condition, logic [63:0] value, logic [15:0] tag);
     wait_entry entry;
     if (tag_owner[tag] >= 0)
@@ -241,6 +296,7 @@
     entry.answered_cycle = 0;
     entry.status         = '0;
     entry.checked_by     = -1;
+    entry.placement      = place_wait(index, condition, value);
     tag_owner[tag] = wait_log.size();
     wait_log.push_back(entry);
     waits_taken[lane_of(index)]++;
@@ -357,6 +413,11 @@
         report_error($sformatf("wake-up tag 0x%04h has status %0d", tag, status));
     endcase
 
+    if (wait_log[id].placement == PLACE_BUCKET)
+      bucket_sleepers[lane_of(wait_log[id].index)][bucket_of(wait_log[id].index)]--;
+    else if (wait_log[id].placement == PLACE_STORE)
+      store_sleepers[lane_of(wait_log[id].index)]--;
+    wait_log[id].placement      = PLACE_NONE;
     wait_log[id].answered       = 1'b1;
     wait_log[id].answered_cycle = cycle;
     wait_log[id].status         = status;
diff -ruN a/tb/signal_wait_engine_tb.sv b/tb/signal_wait_engine_tb.sv
--- a/tb/signal_wait_engine_tb.sv
+++ b/tb/signal_wait_engine_tb.sv
@@ -1387,6 +1387,9 @@
       "busy_recheck": return 20000;
       "init_acks":   return 8000;
       "close_register_reset": return 12000;
+      "spill_flags": return 40000;
+      "spill_race":  return 150000;
+      "spill_resets": return 40000;
       default:       return 60000;
     endcase
   endfunction
@@ -1414,6 +1417,9 @@
       "busy_recheck": test_busy_recheck();
       "init_acks":   test_init_acks();
       "close_register_reset": test_close_register_reset();
+      "spill_flags": test_spill_flags();
+      "spill_race":  test_spill_race();
+      "spill_resets": test_spill_resets();
       default:       report_error($sformatf("no test named %s", test));
     endcase
   endtask
@@ -4454,6 +4460,8 @@
     model_pipeline_cases();
   endtask
 
+  `include "spill_flag_tests.svh"
+
   // CLOCK GENERATION
   // The clocks read their own plusargs, so they never depend on the order in
   // which processes start. cfg_clk starts at a phase that follows the seed.
@@ -4479,18 +4487,35 @@
   string  test_name;
   longint watchdog_limit;
 
+  // A revision runs its own tests after a base test of the same run, from a
+  // core reset, so that the bench keeps its twelve runs.
+  string also_name;
+  string run_names[$];
+
   initial begin
     int seed;
 
     test_name = "workload";
+    also_name = "";
     seed      = 1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("also=%s", also_name));
     void'($value$plusargs("seed=%d", seed));
     seed_random(seed);
 
     start_bench(seed);
     watchdog_limit = watchdog_cycles(test_name);
-    run_test(test_name);
+    if (also_name != "")
+      watchdog_limit += watchdog_cycles(also_name);
+    // One call of run_test, so that the simulator builds the tests once.
+    run_names.push_back(test_name);
+    if (also_name != "")
+      run_names.push_back(also_name);
+    foreach (run_names[run]) begin
+      if (run > 0)
+        assert_core_reset();
+      run_test(run_names[run]);
+    end
     finish_run(test_name);
   end
 
diff -ruN a/tb/spill_flag_tests.svh b/tb/spill_flag_tests.svh
--- a/tb/spill_flag_tests.svh
+++ b/tb/spill_flag_tests.svh
@@ -0,0 +1,376 @@
+  // SPILL FLAG TASKS
+  // Each lane keeps one bucket full of waiters on the sibling index, which no
+  // signal touches, so that every further unmet waiter of the bucket spills.
+  // The spilled waiters wait for one value of their word, and a set to that
+  // value empties the overflow store again.
+  localparam int SPILL_CONNECTION = 420;   // + lane
+
+  logic [10:0] spill_index[LANE_COUNT];
+  logic [63:0] spill_value[LANE_COUNT];
+  logic [31:0] spills_baseline[LANE_COUNT];
+
+  task automatic fill_spill_buckets(int first_word);
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      logic [10:0] sibling;
+      spill_index[lane] = index_in_lane(lane, empty_bucket_word(lane, first_word));
+      spill_value[lane] = 64'h5F11_0000_0000_0000 + 64'(lane << 8) + 64'(operand_sequence);
+      operand_sequence++;
+      sibling = spill_index[lane] ^ 11'h401;
+      for (int way = 0; way < BUCKET_WAYS; way++)
+        void'(queue_wait(sibling, COND_EQ, ~word_now(sibling)));
+    end
+    settle("spill buckets filled");
+  endtask
+
+  function automatic void spill_wait(int lane);
+    void'(queue_wait(spill_index[lane], COND_EQ, spill_value[lane]));
+  endfunction
+
+  // Wakes every spilled waiter of the lane and picks a new value for the next.
+  task automatic empty_spill_store(int lane);
+    int connection;
+    connection = SPILL_CONNECTION + lane;
+    void'(put_at(connection, next_psn[connection], spill_index[lane], OP_SET, spill_value[lane], 0));
+    settle($sformatf("overflow store of lane %0d emptied", lane));
+    spill_value[lane] = 64'h5F11_0000_0000_0000 + 64'(lane << 8) + 64'(operand_sequence);
+    operand_sequence++;
+  endtask
+
+  task automatic clear_spill_counters();
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      u_registers.write_register(counter_address(lane, CNT_SPILLS), 32'd0);
+      spills_baseline[lane] = 32'(reference_model::spills_placed[lane]);
+    end
+  endtask
+
+  task automatic write_spill_flags(logic [31:0] data);
+    u_registers.write_register(REG_SPILL_FLAGS, data);
+    reference_model::clear_spill_flags(data);
+  endtask
+
+  // Needs the block settled, since the placement model is exact only then.
+  task automatic check_spills(string what);
+    logic [31:0] value;
+    read_register(REG_SPILL_FLAGS, value);
+    if (value !== reference_model::spill_flags_expected())
+      report_error($sformatf("%s: SPILL_FLAGS 0x%08h, expected 0x%08h", what, value, reference_model::spill_flags_expected()));
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      logic [31:0] expected;
+      expected = 32'(reference_model::spills_placed[lane]) - spills_baseline[lane];
+      expect_register(counter_address(lane, CNT_SPILLS), expected, $sformatf("%s: lane %0d SPILLS", what, lane));
+    end
+  endtask
+
+  // Every lane whose SPILLS counted since both were cleared has its flag
+  // set, and no other.
+  task automatic check_flags_follow_spills(string what, logic [31:0] required);
+    logic [31:0] flags;
+    logic [31:0] count;
+    read_register(REG_SPILL_FLAGS, flags);
+    if (flags[31:LANE_COUNT] !== '0)
+      report_error($sformatf("%s: SPILL_FLAGS 0x%08h has bits above the lanes", what, flags));
+    if ((flags & required) !== required)
+      report_error($sformatf("%s: SPILL_FLAGS 0x%08h, lanes 0x%0h spilled", what, flags, required));
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      read_register(counter_address(lane, CNT_SPILLS), count);
+      if (flags[lane] !== (count != 0))
+        report_error($sformatf("%s: lane %0d SPILL_FLAGS bit %b with SPILLS %0d", what, lane, flags[lane], count));
+    end
+  endtask
+
+  // SPILL FLAGS
+  task automatic test_spill_flags();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [11:0] other_addresses[6];
+
+    other_addresses = '{REG_ID, 12'h02F, REG_FLUSH_STATUS, 12'h070, 12'h430, 12'hC30};
+    clear_spill_counters();
+    expect_register(REG_SPILL_FLAGS, 32'd0, "SPILL_FLAGS after initialisation");
+    fill_spill_buckets(100);
+    check_spills("bucket fillers");
+
+    // A spill in each lane, one at a time
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      spill_wait((lane * 2) % LANE_COUNT + lane / 2);
+      settle("spill of one lane");
+      check_spills($sformatf("spill number %0d", lane + 1));
+    end
+    read_register(REG_SPILL_FLAGS, first);
+    read_register(REG_SPILL_FLAGS, second);
+    if (first !== 32'h0000_000F || second !== first)
+      report_error($sformatf("two reads of SPILL_FLAGS give 0x%08h and 0x%08h, expected 0x0000000f twice", first, second));
+
+    // Write-one-to-clear
+    write_spill_flags(32'h0000_0005);
+    check_spills("lanes 0 and 2 cleared");
+    write_spill_flags(32'h0000_0000);
+    check_spills("write of zero");
+    write_spill_flags(32'hFFFF_FFF0);
+    check_spills("write of the bits above the lanes");
+
+    // SPILLS and the flags apart
+    u_registers.write_register(counter_address(1, CNT_SPILLS), 32'hFFFF_FFFF);
+    spills_baseline[1] = 32'(reference_model::spills_placed[1]);
+    check_spills("SPILLS of lane 1 cleared");
+
+    // Writes of ones elsewhere, the neighbours of SPILL_FLAGS included
+    foreach (other_addresses[k])
+      u_registers.write_register(other_addresses[k], 32'hFFFF_FFFF);
+    check_spills("writes of ones to other addresses");
+    write_spill_flags(32'h0000_000F);
+    check_spills("every flag cleared");
+    spill_wait(3);
+    settle("second spill of lane 3");
+    check_spills("second spill of lane 3");
+    spill_wait(1);
+    settle("second spill of lane 1");
+    check_spills("second spill of lane 1");
+
+    // A full overflow store rejects, and a rejection sets nothing
+    for (int k = 0; k < OVERFLOW_ENTRIES - 1; k++)
+      spill_wait(2);
+    settle("overflow store of lane 2 full");
+    check_spills("overflow store of lane 2 full");
+    write_spill_flags(32'h0000_0004);
+    spill_wait(2);
+    settle("wait rejected in lane 2");
+    if (reference_model::rejects_seen[2] == 0)
+      report_error("no wait of lane 2 was rejected with its overflow store full");
+    check_spills("wait rejected in lane 2");
+
+    // Stores emptied, then spills again
+    for (int lane = 0; lane < LANE_COUNT; lane++)
+      empty_spill_store(lane);
+    check_spills("overflow stores emptied");
+    write_spill_flags(32'h0000_000F);
+    spill_wait(2);
+    spill_wait(0);
+    settle("spills after the stores emptied");
+    check_spills("spills after the stores emptied");
+    for (int lane = 0; lane < LANE_COUNT; lane++)
+      empty_spill_store(lane);
+    check_registers("spill flags");
+
+    // Spills among traffic
+    write_spill_flags(32'h0000_000F);
+    clear_spill_counters();
+    random_traffic_defaults();
+    tick(400);
+    spill_wait(1);
+    tick(300);
+    write_spill_flags(32'h0000_0002);
+    spill_wait(2);
+    tick(200);
+    spill_wait(1);
+    tick(400);
+    stop_traffic();
+    ack_everything();
+    settle("spills among traffic");
+    check_flags_follow_spills("spills among traffic", 32'h0000_0006);
+    check_registers("spills among traffic");
+  endtask
+
+  // CLEAR AND SPILL IN ONE CYCLE
+  // A clearing write to SPILLS takes effect in a fixed cycle after csr_req
+  // is first seen at a core_clk edge, and a spill in that cycle leaves the
+  // counter at 1. A write to SPILL_FLAGS is carried out in the same cycle, so
+  // over a sweep of the spill's delay the flag must stay set in exactly the
+  // trials in which the counter ends at 1. Each trial starts on a cfg_clk
+  // edge of the same phase against core_clk, which repeats every 20 ns.
+  task automatic aligned_start();
+    do
+      @(posedge cfg_clk);
+    while (longint'(($realtime - cfg_phase - cfg_period / 2.0) / cfg_period + 0.5) % 2 != 0);
+  endtask
+
+  task automatic clear_beside_spill(logic [11:0] address, logic [31:0] data, int lane, int delay,
+                                    output longint request_delay);
+    bit     written;
+    longint start;
+    aligned_start();
+    written = 1'b0;
+    fork
+      begin
+        u_registers.write_register(address, data);
+        written = 1'b1;
+      end
+    join_none
+    @(posedge core_clk);
+    start = cycle;
+    tick(delay);
+    spill_wait(lane);
+    while (!written)
+      tick();
+    request_delay = request_core_edge - start;
+    settle("spill beside a clearing write");
+  endtask
+
+  task automatic spill_clear_sweep(int lane);
+    int     counted_trials;
+    int     cleared_trials;
+
+    counted_trials = 0;
+    cleared_trials = 0;
+    for (int delay = 0; delay <= 22; delay++) begin
+      logic [31:0] count;
+      logic [31:0] flags;
+      logic [31:0] count_after;
+      longint      counter_request;
+      longint      flag_request;
+
+      // Counter cleared beside the spill
+      clear_beside_spill(counter_address(lane, CNT_SPILLS), 32'd0, lane, delay, counter_request);
+      read_register(counter_address(lane, CNT_SPILLS), count);
+      empty_spill_store(lane);
+
+      // Flag cleared beside the spill
+      spill_wait(lane);
+      settle("flag set before the clear");
+      u_registers.write_register(counter_address(lane, CNT_SPILLS), 32'd0);
+      clear_beside_spill(REG_SPILL_FLAGS, 32'(1) << lane, lane, delay, flag_request);
+      read_register(REG_SPILL_FLAGS, flags);
+      read_register(counter_address(lane, CNT_SPILLS), count_after);
+      empty_spill_store(lane);
+
+      if (counter_request != flag_request)
+        report_error($sformatf("lane %0d delay %0d: csr_req seen %0d and %0d cycles after the start in the two trials",
+                               lane, delay, counter_request, flag_request));
+      if (count_after !== 32'd1)
+        report_error($sformatf("lane %0d delay %0d: SPILLS %0d after one spill, expected 1", lane, delay, count_after));
+      if (count === 32'd1)
+        counted_trials++;
+      else if (count === 32'd0)
+        cleared_trials++;
+      else
+        report_error($sformatf("lane %0d delay %0d: SPILLS %0d after one spill and a clear", lane, delay, count));
+      if (flags[lane] !== (count === 32'd1))
+        report_error($sformatf("lane %0d, spill wait %0d cycles after the start: SPILL_FLAGS bit %b after a clearing write, but a clear of SPILLS at the same delay left %0d",
+                               lane, delay, flags[lane], count));
+    end
+    $display("bench: lane %0d: %0d delays with the spill before the clear, %0d at or after it", lane, cleared_trials, counted_trials);
+    if (counted_trials == 0 || cleared_trials == 0)
+      report_error($sformatf("lane %0d: the sweep never placed a spill on both sides of the clear", lane));
+    write_spill_flags(32'(1) << lane);
+    u_registers.write_register(counter_address(lane, CNT_SPILLS), 32'd0);
+    spills_baseline[lane] = 32'(reference_model::spills_placed[lane]);
+    check_spills($sformatf("after the sweep of lane %0d", lane));
+  endtask
+
+  task automatic test_spill_race();
+    clear_spill_counters();
+    fill_spill_buckets(140);
+    spill_clear_sweep(0);
+    spill_clear_sweep(3);
+    check_registers("spill race");
+  endtask
+
+  // SPILL FLAGS AND RESETS
+  task automatic test_spill_resets();
+    logic [31:0] value;
+    logic [31:0] during_value;
+    bit          during_done;
+
+    clear_spill_counters();
+    fill_spill_buckets(100);
+    spill_wait(0);
+    spill_wait(2);
+    settle("spills before a core reset");
+    check_spills("spills before a core reset");
+
+    // Core reset alone in mid-traffic, a read requested in reset
+    random_traffic_defaults();
+    tick(600);
+    spill_wait(1);
+    tick(20);
+    stop_traffic();
+    assert_core_reset();
+    during_done = 1'b0;
+    fork
+      begin
+        tick(4);
+        read_register(REG_SPILL_FLAGS, during_value);
+        during_done = 1'b1;
+      end
+    join_none
+    tick(4);
+    release_core_reset();
+    wait_core_ready();
+    while (!during_done)
+      tick();
+    if (during_value !== 32'd0)
+      report_error($sformatf("SPILL_FLAGS requested in core reset reads 0x%08h, expected 0", during_value));
+    clear_spill_counters();
+    check_spills("after a core reset");
+
+    // Read in the first cycle after a core reset
+    fill_spill_buckets(100);
+    spill_wait(3);
+    settle("spill before the second core reset");
+    check_spills("spill before the second core reset");
+    assert_core_reset();
+    tick(4);
+    release_core_reset();
+    read_register(REG_SPILL_FLAGS, value);
+    if (value !== 32'd0)
+      report_error($sformatf("SPILL_FLAGS requested right after a core reset reads 0x%08h, expected 0", value));
+    wait_core_ready();
+    clear_spill_counters();
+
+    // Register port reset alone, with descriptors and acks running
+    fill_spill_buckets(100);
+    spill_wait(1);
+    spill_wait(3);
+    settle("spills before a register port reset");
+    check_spills("spills before a register port reset");
+    random_traffic_defaults();
+    waits_on = 1'b0;
+    tick(300);
+    assert_cfg_reset();
+    repeat (4) @(negedge cfg_clk);
+    release_cfg_reset();
+    read_register(REG_SPILL_FLAGS, value);
+    if (value !== 32'h0000_000A)
+      report_error($sformatf("SPILL_FLAGS read first after a register port reset reads 0x%08h, expected 0x0000000a", value));
+    tick(200);
+    stop_traffic();
+    ack_everything();
+    settle("traffic across a register port reset");
+    check_spills("after a register port reset");
+
+    // Clearing writes abandoned by a register port reset
+    for (int variant = 0; variant < 6; variant++) begin
+      bit          abandoned_done;
+      logic [31:0] previous_flags;
+      logic [31:0] ignored;
+      read_register(REG_SPILL_FLAGS, previous_flags);
+      abandoned_done = 1'b0;
+      fork
+        begin
+          bit completed;
+          u_registers.access(1'b1, REG_SPILL_FLAGS, 32'h0000_0002, ignored, completed);
+          abandoned_done = 1'b1;
+        end
+      join_none
+      while (csr_req !== 1'b1)
+        @(posedge cfg_clk);
+      repeat (variant) @(posedge cfg_clk);
+      assert_cfg_reset();
+      repeat (4) @(negedge cfg_clk);
+      release_cfg_reset();
+      while (!abandoned_done)
+        @(posedge cfg_clk);
+      read_register(REG_SPILL_FLAGS, value);
+      if (value !== previous_flags && value !== (previous_flags & 32'hFFFF_FFFD))
+        report_error($sformatf("SPILL_FLAGS 0x%08h after an abandoned clear of lane 1, expected 0x%08h or 0x%08h",
+                               value, previous_flags, previous_flags & 32'hFFFF_FFFD));
+      if (value[1] === 1'b0)
+        reference_model::clear_spill_flags(32'h0000_0002);
+      spill_wait(1);
+      settle("spill after an abandoned clear");
+      check_spills("spill after an abandoned clear");
+    end
+    for (int lane = 0; lane < LANE_COUNT; lane++)
+      empty_spill_store(lane);
+    check_registers("spill resets");
+  endtask
