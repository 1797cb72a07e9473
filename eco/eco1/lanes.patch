diff -ru a/rtl/lane_word_queue.sv b/rtl/lane_word_queue.sv
--- a/rtl/lane_word_queue.sv
+++ b/rtl/lane_word_queue.sv
@@ -10,7 +10,7 @@
   input  logic        push,
   input  logic [63:0] push_value,
   input  logic [10:0] push_index,
-  input  logic        push_op,
+  input  logic [1:0]  push_status,
 
   // HEAD TO THE ARBITER
   output logic        word_valid,
@@ -29,7 +29,7 @@
 
   logic [DEPTH-1:0][63:0] entry_value;
   logic [DEPTH-1:0][10:0] entry_index;
-  logic [DEPTH-1:0]       entry_op;
+  logic [DEPTH-1:0][1:0]  entry_status;
 
   assign pop = filled[0] & word_ready;
 
@@ -42,21 +42,21 @@
     logic entry_clk;
     logic [63:0] next_value;
     logic [10:0] next_index;
-    logic        next_op;
+    logic [1:0]  next_status;
     logic [63:0] value;
     logic [10:0] index;
-    logic        op;
+    logic [1:0]  status;
 
     if (entry == DEPTH - 1) begin : g_last
       assign next_filled = 1'b0;
       assign next_value  = '0;
       assign next_index  = '0;
-      assign next_op     = 1'b0;
+      assign next_status = '0;
     end else begin : g_inner
       assign next_filled = filled[entry + 1];
       assign next_value  = entry_value[entry + 1];
       assign next_index  = entry_index[entry + 1];
-      assign next_op     = entry_op[entry + 1];
+      assign next_status = entry_status[entry + 1];
     end
 
     if (entry == 0) begin : g_head
@@ -80,12 +80,12 @@
     always_ff @(posedge entry_clk) begin
       value <= push_here ? push_value : next_value;
       index <= push_here ? push_index : next_index;
-      op    <= push_here ? push_op : next_op;
+      status <= push_here ? push_status : next_status;
     end
 
     assign entry_value[entry] = value;
     assign entry_index[entry] = index;
-    assign entry_op[entry]    = op;
+    assign entry_status[entry] = status;
   end
 
   // OCCUPANCY
@@ -105,6 +105,6 @@
   // HEAD
   assign word_valid  = filled[0];
   assign word_data   = {entry_value[0], 5'b0, entry_index[0]};
-  assign word_status = entry_op[0] ? WORD_ADD : WORD_SET;
+  assign word_status = entry_status[0];
 
 endmodule
diff -ru a/rtl/match_lane.sv b/rtl/match_lane.sv
--- a/rtl/match_lane.sv
+++ b/rtl/match_lane.sv
@@ -15,6 +15,7 @@
   input  logic         signal_op,
   input  logic [63:0]  signal_operand,
   output logic         signal_pop,
+  input  logic         flush,            // fence flush flag, taken at issue
 
   // WAIT REQUESTS FROM THE CROSSBAR
   input  logic         wait_valid,
@@ -91,9 +92,12 @@
   logic                         stage1_update;
   logic                         stage1_clk;
   logic                         stage1_clear;
+  logic                         stage1_flush_zero;
   logic [10:0]                  stage1_index;
   logic [63:0]                  stage1_operand;   // signal operand or wait value
   logic                         stage1_op;
+  logic                         stage1_flush;
+  logic [1:0]                   stage1_status;    // write-through status
   logic [2:0]                   stage1_condition;
   logic [15:0]                  stage1_tag;
 
@@ -228,7 +232,10 @@
   // STAGE 1 REGISTERS
   // During reset and initialisation they hold a set to zero, which the word
   // update then writes to every row, so the write data needs no zero mux.
+  // A signal issued during a flush becomes an add of zero, so its word is
+  // written back unchanged and wakes no waiter.
   assign stage1_clear = reset | initialising;
+  assign stage1_flush_zero = flush & choose_signal;
 
   clock_gate u_stage1_gate (
     .clk        (clk),
@@ -239,8 +246,9 @@
 
   always_ff @(posedge stage1_clk) begin
     stage1_index     <= issue_index;
-    stage1_operand   <= stage1_clear ? 64'b0 : (choose_signal ? signal_operand : wait_value);
-    stage1_op        <= stage1_clear ? OP_SET : signal_op;
+    stage1_operand   <= (stage1_clear | stage1_flush_zero) ? 64'b0 : (choose_signal ? signal_operand : wait_value);
+    stage1_op        <= stage1_clear ? OP_SET : (signal_op | flush);
+    stage1_flush     <= flush;
     stage1_condition <= wait_cond;
     stage1_tag       <= wait_tag;
   end
@@ -491,6 +499,16 @@
   );
 
   // WRITE-THROUGH QUEUE
+  always_comb begin
+    if (stage1_flush) begin
+      stage1_status = WORD_ERROR;
+    end else if (stage1_op == OP_ADD) begin
+      stage1_status = WORD_ADD;
+    end else begin
+      stage1_status = WORD_SET;
+    end
+  end
+
   lane_word_queue u_word_queue (
     .clk        (clk),
     .reset      (reset),
@@ -498,7 +516,7 @@
     .push       (stage1_update),
     .push_value (new_word),
     .push_index (stage1_index),
-    .push_op    (stage1_op),
+    .push_status(stage1_status),
     .word_valid (word_valid),
     .word_data  (word_data),
     .word_status(word_status),
diff -ru a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -41,7 +41,8 @@
   input  logic              fence_idle,
   input  logic              crossbar_idle,
   input  logic [LANES-1:0]  lane_idle,
-  input  logic              arbiter_idle
+  input  logic              arbiter_idle,
+  input  logic              flush_busy
 );
 
   localparam int LANE_COUNTERS = 5;
@@ -293,6 +294,7 @@
     case (access_address)
       REG_ID:           read_value = ENGINE_ID;
       REG_STATUS:       read_value = {27'b0, arbiter_idle, &lane_idle, crossbar_idle, fence_idle, core_ready};
+      REG_FLUSH_STATUS: read_value = {31'b0, flush_busy};
       REG_CLOSE_STATUS: read_value = {30'b0, close_pending, close_last_refused};
       REG_DROPPED_ACKS: read_value = dropped_count;
       REG_FREE_SLOTS:   read_value = {21'b0, free_slots};
diff -ru a/rtl/signal_wait_engine.sv b/rtl/signal_wait_engine.sv
--- a/rtl/signal_wait_engine.sv
+++ b/rtl/signal_wait_engine.sv
@@ -127,9 +127,16 @@
   logic                    fence_idle;
   logic                    crossbar_idle;
   logic                    arbiter_idle;
+  logic                    flush_active;
+  logic                    flush_busy;
 
   assign core_ready = fence_init_done & (&lane_init_done);
 
+  // The fence drives both flush signals once its side of the ack flush is in.
+  // Until then they are held low and no ack flushes.
+  assign flush_active = 1'b0;
+  assign flush_busy   = 1'b0;
+
   // FENCE UNIT
   fence_unit u_fence (
     .clk              (core_clk),
@@ -203,6 +210,7 @@
       .signal_op     (lane_signal_op[lane]),
       .signal_operand(lane_signal_operand[lane]),
       .signal_pop    (lane_signal_pop[lane]),
+      .flush         (flush_active),
       .wait_valid    (lane_wait_valid[lane]),
       .wait_index    (lane_wait_index[lane]),
       .wait_cond     (lane_wait_cond[lane]),
@@ -284,7 +292,8 @@
     .fence_idle      (fence_idle),
     .crossbar_idle   (crossbar_idle),
     .lane_idle       (lane_idle),
-    .arbiter_idle    (arbiter_idle)
+    .arbiter_idle    (arbiter_idle),
+    .flush_busy      (flush_busy)
   );
 
 endmodule
