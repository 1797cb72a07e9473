diff -ru a/rtl/fence_ack_buffer.sv b/rtl/fence_ack_buffer.sv
--- a/rtl/fence_ack_buffer.sv
+++ b/rtl/fence_ack_buffer.sv
@@ -7,10 +7,12 @@
   input  logic        push,
   input  logic [8:0]  push_connection,
   input  logic [23:0] push_psn,
+  input  logic        push_reserved,
   input  logic        pop,
   output logic        head_valid,
   output logic [8:0]  head_connection,
   output logic [23:0] head_psn,
+  output logic        head_reserved,    // registered
   output logic        dropped,          // registered pulse
   output logic        credit_return     // registered pulse
 );
@@ -22,8 +24,10 @@
   logic [DEPTH-1:0]       entry_write;
   logic [8:0]             entry_connection [DEPTH];   // read view of the entries
   logic [23:0]            entry_psn [DEPTH];
+  logic                   entry_reserved [DEPTH];
   logic [2:0]             write_pointer;
   logic [2:0]             read_pointer;
+  logic [2:0]             read_next;
   logic [3:0]             count;
   logic                   full;
   logic                   accept;
@@ -51,14 +55,17 @@
 
     logic [8:0]  connection;
     logic [23:0] psn;
+    logic        reserved;
 
     always_ff @(posedge entry_clk[i]) begin
       connection <= push_connection;
       psn        <= push_psn;
+      reserved   <= push_reserved;
     end
 
     assign entry_connection[i] = connection;
     assign entry_psn[i]        = psn;
+    assign entry_reserved[i]   = reserved;
   end
 
   always_ff @(posedge clk) begin
@@ -85,6 +92,18 @@
   assign head_connection = entry_connection[read_pointer];
   assign head_psn        = entry_psn[read_pointer];
 
+  // The reserved bit of the head is kept in a register of its own, so that
+  // the ack stage's take decision needs no entry select.
+  assign read_next = read_pointer + 3'(pop);
+
+  always_ff @(posedge clk) begin
+    if (accept & (write_pointer == read_next)) begin
+      head_reserved <= push_reserved;
+    end else begin
+      head_reserved <= entry_reserved[read_next];
+    end
+  end
+
   // CREDIT RETURN
   // Every slot is owed once after reset, and once more each time an ack leaves.
   assign credit_due = core_ready & (credits_owed != 4'd0);
diff -ru a/rtl/fence_unit.sv b/rtl/fence_unit.sv
--- a/rtl/fence_unit.sv
+++ b/rtl/fence_unit.sv
@@ -26,6 +26,7 @@
   output logic         release_op,
   output logic [63:0]  release_operand,
   input  logic         release_ready,
+  input  logic         signal_queues_empty,  // crossbar signal queues
 
   // CLOSE COMMAND AND STATUS
   input  logic         close_request,
@@ -34,7 +35,11 @@
   output logic         close_refused,
   output logic         ack_dropped,
   output logic [10:0]  free_slots,
-  output logic         idle
+  output logic         idle,
+
+  // ACK FLUSH
+  output logic         flush_active,
+  output logic         flush_busy
 );
 
   typedef struct packed {
@@ -191,6 +196,7 @@
   logic        ack_port_open;
   logic [8:0]  ack_port_connection;
   logic [23:0] ack_port_psn;
+  logic        ack_port_reserved;
   logic        ack_port_clk;
 
   clock_gate u_ack_port_gate (
@@ -215,6 +221,7 @@
   always_ff @(posedge ack_port_clk) begin
     ack_port_connection <= ack_connection;
     ack_port_psn        <= ack_psn;
+    ack_port_reserved   <= ack_reserved;
   end
 
   // ACK BUFFER
@@ -222,6 +229,7 @@
   logic        ack_head_valid;
   logic [8:0]  ack_head_connection;
   logic [23:0] ack_head_psn;
+  logic        ack_head_reserved;
 
   fence_ack_buffer u_ack_buffer (
     .clk            (clk),
@@ -231,10 +239,12 @@
     .push           (ack_port_valid & ack_port_open),
     .push_connection(ack_port_connection),
     .push_psn       (ack_port_psn),
+    .push_reserved  (ack_port_reserved),
     .pop            (ack_pop),
     .head_valid     (ack_head_valid),
     .head_connection(ack_head_connection),
     .head_psn       (ack_head_psn),
+    .head_reserved  (ack_head_reserved),
     .dropped        (ack_dropped),
     .credit_return  (credit_return)
   );
@@ -300,9 +310,11 @@
   logic        stage_in_use;
   logic [9:0]  stage_tail;
 
-  logic        take_ack;
+  (* keep *) logic take_ack_base;
+  (* keep *) logic take_ack;
   logic        take_close;
-  logic        take_recheck;
+  (* keep *) logic take_recheck_base;
+  (* keep *) logic take_recheck;
   logic        take_any;
   logic [8:0]  read_connection;
   logic [9:0]  read_tail;
@@ -319,6 +331,15 @@
   logic [8:0]  close_free_connection;
   logic [9:0]  close_free_slot;
 
+  // FLUSH STATE
+  logic        flush_head;          // flush ack at the head of the ack buffer
+  logic        flush_hold;          // holds acks, the intake and closes
+  logic        flush_take;
+  logic        path_empty;
+  logic        path_quiet;          // path empty and nothing entered it last cycle
+  logic        stage_flush;
+  logic        flush_push;          // the ack stage posts the flush walk
+
   // WALKER STATE
   logic [1:0]       walker_mode;
   logic [8:0]       walker_connection;
@@ -474,14 +495,16 @@
   // INTAKE, NORMAL ENQUEUE
   // An enqueue writes the descriptor into the list's reserved tail slot and
   // links a newly allocated slot as the next reserved tail.
-  logic        enqueue;
+  (* keep *) logic enqueue_base;
+  (* keep *) logic enqueue;
   logic [9:0]  enqueue_slot;
   logic [9:0]  enqueue_new;
   queue_row_t  enqueue_row;
 
   assign close_active = close_go | (stage_valid & (stage_kind == KIND_CLOSE));
   assign close_block  = close_active | close_free;
-  assign enqueue      = intake_valid & intake_in_use & free_available & !buffer_full & !close_block;
+  assign enqueue_base = intake_valid & intake_in_use & free_available & !buffer_full & !close_block;
+  assign enqueue      = enqueue_base & !flush_hold;
   assign enqueue_slot = intake_tail;
   assign enqueue_new  = free_slot;
 
@@ -496,7 +519,10 @@
   // WALKER, STEP OF THE CURRENT WALK
   queue_row_t  walker_data;
   logic [9:0]  walker_tail_now;
-  logic        walker_passed;
+  (* keep *) logic walker_passed_base;
+  (* keep *) logic walker_passed;
+  (* keep *) logic walker_beyond_base;
+  (* keep *) logic walker_beyond;
   logic        walker_continue;
   logic        walker_onward;
   logic        ahead_valid;
@@ -522,11 +548,16 @@
   // on that row without reading it, when the row is not passed. The test
   // uses registers alone, so it stays off the queue's read data. A claim
   // keeps the walk going with its later PSN.
-  assign ahead_passed = is_passed(walker_psn, ahead_psn);
+  assign ahead_passed = is_passed(walker_psn, ahead_psn) | flush_active;
   assign ahead_stop   = ahead_valid & !ahead_passed & !walker_claimed;
 
-  assign walker_passed   = is_passed(walker_psn, walker_data.psn);
-  assign walker_continue = is_after(walker_psn, walker_data.psn) & (walker_data.next != walker_tail_now) & !ahead_stop;
+  // A flush walk takes every entry as passed and runs on to the tail, so it
+  // stops only on the tail and never posts a recheck.
+  assign walker_passed_base = is_passed(walker_psn, walker_data.psn);
+  assign walker_beyond_base = is_after(walker_psn, walker_data.psn);
+  assign walker_passed      = walker_passed_base | flush_active;
+  assign walker_beyond      = walker_beyond_base | flush_active;
+  assign walker_continue    = walker_beyond & (walker_data.next != walker_tail_now) & !ahead_stop;
 
   always_comb begin
     stopped             = 1'b0;
@@ -606,7 +637,7 @@
   // cycle, as a continuing walk does. The claim comes from registers, so the
   // read decision gains only an OR.
   assign walker_onward = walker_passed & (walker_data.next != walker_tail_now)
-                         & (is_after(walker_psn, walker_data.psn) | walker_claimed) & !walker_yield & !ahead_stop;
+                         & (walker_beyond | walker_claimed) & !walker_yield & !ahead_stop;
 
   // RELEASE ROOM
   // A close writes its record in its update cycle and frees its slot in the
@@ -639,13 +670,17 @@
   logic [8:0]  walker_write_connection;
   logic [1:0]  walker_write_mask;
   ack_record_t walker_write_value;
-  logic        ack_write;
+  (* keep *) logic ack_write_base;
+  (* keep *) logic ack_write;
   logic [1:0]  ack_write_mask;
   ack_record_t ack_write_value;
   logic [9:0]  stage_tail_now;
   logic        walker_psn_forward;
   logic        close_accepted;
-  logic        push_request;
+  (* keep *) logic push_request_base;
+  (* keep *) logic push_request;
+  (* keep *) logic [7:0] walk_push_distance_base;
+  (* keep *) logic [7:0] walk_push_distance;
   logic        push_from_record;
   logic        bypass_start;
 
@@ -680,22 +715,23 @@
   end
 
   always_comb begin
-    push_request         = 1'b0;
+    push_request_base    = 1'b0;
     push_from_record     = 1'b0;
+    flush_push           = 1'b0;
     walk_push_connection = stage_connection;
     walk_push_value      = table_update.value;
     walk_push_head_valid = stage_in_use;
     walk_push_tail       = stage_tail_now;
     walk_update          = 1'b0;
     walker_psn_forward   = 1'b0;
-    ack_write            = 1'b0;
+    ack_write_base       = 1'b0;
     ack_write_mask       = stage_in_use ? MASK_ACK : MASK_ACK_UNUSED;
     ack_write_value      = table_update.value;
     free_release         = release_push | close_free;
     free_release_slot    = close_free ? close_free_slot : walker_slot;
 
     if (stage_valid & (stage_kind == KIND_CLOSE)) begin
-      ack_write       = close_accepted;
+      ack_write_base  = close_accepted;
       ack_write_mask  = MASK_FULL;
       ack_write_value = '0;
     end else if (stage_valid & hit_walker) begin
@@ -703,7 +739,7 @@
       // A yield hands that copy to the walk list.
       walker_psn_forward = walker_claimed & !stopped & !walker_yield;
       if (walker_yield) begin
-        push_request         = 1'b1;
+        push_request_base    = 1'b1;
         walk_push_value      = yield_value;
         walk_push_head_valid = 1'b1;
         walk_push_tail       = walker_tail_now;
@@ -715,7 +751,7 @@
       walk_update        = list_update.changed;
       walker_psn_forward = walk_hit_head & start_from_list & list_update.changed;
       if (walk_hit_head & write_only & list_update.changed) begin
-        push_request         = 1'b1;
+        push_request_base            = 1'b1;
         walk_push_value              = list_update.value;
         walk_push_value.head         = walk_head_value.head;
         walk_push_value.second       = walk_head_value.second;
@@ -724,22 +760,31 @@
         walk_push_tail       = start_tail_now;
       end
     end else if (stage_valid) begin
+      flush_push = stage_flush & stage_in_use;
       if (walk_needed(stage_kind, table_update, stage_in_use)) begin
-        push_request     = 1'b1;
-        push_from_record = 1'b1;
+        push_request_base = 1'b1;
+        push_from_record  = 1'b1;
       end else if (table_update.changed) begin
         // The walker and a first enqueue write first. An ack that may meet
         // either on the same bank goes to the walk list as a write of its own.
         if ((walker_may_write & (walker_write_connection[1:0] == stage_connection[1:0]))
             | (first_enqueue & (intake_connection[1:0] == stage_connection[1:0]))) begin
-          push_request = 1'b1;
+          push_request_base = 1'b1;
         end else begin
-          ack_write = 1'b1;
+          ack_write_base = 1'b1;
         end
       end
     end
   end
 
+  // FLUSH WALK POST
+  // A flush walk is posted with distance unknown and replaces the ack write,
+  // whatever the ack's own update would have done.
+  assign walk_push_distance_base = walk_push_value.distance;
+  assign walk_push_distance      = walk_push_distance_base & {8{!flush_push}};
+  assign push_request            = push_request_base | flush_push;
+  assign ack_write               = ack_write_base & !flush_push;
+
   // RECHECK ABSORPTION
   // An ack that moves a connection's PSN on walks that connection's whole
   // list, or finds its head not passed, so a recheck of it waiting in the
@@ -769,11 +814,15 @@
   // decided, which keeps the walk decision off the queue address. The decision
   // then only loads the walker. The read gives way to the oldest buffered row
   // of its bank, and only a walk whose head was read this way starts at once.
-  logic speculative_read;
-
-  assign speculative_read = stage_valid & (stage_kind != KIND_CLOSE) & stage_in_use & (walker_mode == WALK_IDLE)
-                            & !walk_head_valid & (release_room != 3'd0)
-                            & !buffer_banks_waiting[stage_value.head[1:0]];
+  // A flush walk always starts from the walk list, because this start carries
+  // the ack's own PSN and a stale one would be written back at the stop.
+  (* keep *) logic speculative_read_base;
+  (* keep *) logic speculative_read;
+
+  assign speculative_read_base = stage_valid & (stage_kind != KIND_CLOSE) & stage_in_use & (walker_mode == WALK_IDLE)
+                                 & !walk_head_valid & (release_room != 3'd0)
+                                 & !buffer_banks_waiting[stage_value.head[1:0]];
+  assign speculative_read      = speculative_read_base & !stage_flush;
   // Only a walk posted from the table record can start here, because the
   // read needs an idle walker and an empty walk list, so the test reads that
   // record and keeps a yield's queue-dependent head off the push.
@@ -1059,7 +1108,8 @@
   // INTAKE, FIRST ENQUEUE OF A CONNECTION
   // The first descriptor after reset or close allocates the reserved slot and
   // writes the head into the ack record, in a cycle that leaves its bank free.
-  logic first_wanted;
+  (* keep *) logic first_wanted_base;
+  (* keep *) logic first_wanted;
   logic first_starved;
   logic first_enqueue;
 
@@ -1067,8 +1117,9 @@
   // of the walk list could write the same bank. An ack write in the same cycle
   // gives way. Acks that give way to a walk list write keep that bank's walk
   // list head busy, which only a cycle without an ack breaks.
-  assign first_wanted  = intake_valid & !intake_in_use & free_available & !close_block
-                         & !((walker_mode == WALK_READ) & (walker_connection[1:0] == intake_connection[1:0]));
+  assign first_wanted_base = intake_valid & !intake_in_use & free_available & !close_block
+                             & !((walker_mode == WALK_READ) & (walker_connection[1:0] == intake_connection[1:0]));
+  assign first_wanted      = first_wanted_base & !flush_hold;
   assign first_starved = first_wanted & walk_head_valid & (walk_head_connection[1:0] == intake_connection[1:0]);
   assign first_enqueue = first_wanted & !first_starved;
   assign free_allocate = enqueue | first_enqueue;
@@ -1218,7 +1269,8 @@
   logic       recheck_open;
   logic       recheck_held;
   logic       recheck_ready;
-  logic       recheck_starved;
+  (* keep *) logic recheck_starved_base;
+  (* keep *) logic recheck_starved;
   logic       starved;
   logic [4:0] starved_cycles;
   logic       claim_recheck;
@@ -1229,7 +1281,8 @@
   assign recheck_held    = walk_recheck_hit | (stage_valid & (stage_connection == recheck_pick_connection));
   assign recheck_ready   = recheck_open & !recheck_held;
   assign recheck_pass    = recheck_pick_valid & recheck_held;
-  assign recheck_starved = recheck_open & (ack_head_valid | walk_head_valid);
+  assign recheck_starved_base = recheck_open & (ack_head_valid | walk_head_valid);
+  assign recheck_starved      = recheck_starved_base & (!flush_hold | walk_head_valid);
   assign starved         = recheck_starved | first_starved;
   assign claim_used      = (claim_recheck & recheck_ready) | (claim_first & first_starved);
 
@@ -1257,10 +1310,15 @@
 
   assign ack_may_pop     = core_ready & (walk_free >= 4'd2) & !close_active
                            & !(claim_first & first_starved) & !(claim_recheck & recheck_ready);
-  assign take_ack        = ack_head_valid & ack_may_pop;
+  assign take_ack_base     = ack_head_valid & ack_may_pop;
+  assign take_recheck_base = recheck_ready & (!(ack_head_valid | walk_head_valid) | claim_recheck)
+                             & !(claim_first & first_starved);
+
+  // A held ack leaves the read port to rechecks. No first enqueue is wanted
+  // under the hold, so a recheck has no claim to give way to there.
+  assign take_ack        = take_ack_base & (!flush_hold | flush_take);
   assign take_close      = close_go;
-  assign take_recheck    = recheck_ready & (!(ack_head_valid | walk_head_valid) | claim_recheck)
-                           & !(claim_first & first_starved);
+  assign take_recheck    = take_recheck_base | (flush_hold & recheck_ready & !walk_head_valid);
   assign take_any        = take_ack | take_close | take_recheck;
   assign ack_pop         = take_ack;
   assign read_connection = take_ack ? ack_head_connection : (take_close ? close_target : recheck_pick_connection);
@@ -1277,6 +1335,7 @@
     stage_kind       <= take_ack ? KIND_ACK : (take_close ? KIND_CLOSE : KIND_RECHECK);
     stage_connection <= read_connection;
     stage_psn        <= ack_head_psn;
+    stage_flush      <= take_ack & ack_head_reserved;
     stage_in_use     <= read_in_use & !(close_free & (close_free_connection == read_connection));
     stage_tail       <= (enqueue & (intake_connection == read_connection)) ? enqueue_new : read_tail;
   end
@@ -1305,7 +1364,7 @@
       end else if (close_go) begin
         close_pending <= 1'b0;
       end
-      close_go <= close_pending & !close_go & close_clear & init_done;
+      close_go <= close_pending & !close_go & close_clear & init_done & !flush_hold;
       close_done <= stage_valid & (stage_kind == KIND_CLOSE);
       if (stage_valid & (stage_kind == KIND_CLOSE)) begin
         close_refused <= !close_accepted;
@@ -1329,6 +1388,34 @@
     end
   end
 
+  // ACK FLUSH
+  // A flush ack waits at the head of the ack buffer until the signal path is
+  // empty, and is then taken with the flag set. The flag clears once the path
+  // has drained again, so exactly the flush walk's signals pass under it.
+  // The start uses the path test of the cycle before, which holds in this
+  // cycle too when nothing was taken or queued, and keeps it off the table
+  // read port select.
+  assign flush_head  = ack_head_valid & ack_head_reserved;
+  assign flush_hold  = flush_head | flush_active;
+  assign path_empty  = !stage_valid & !walk_head_valid & (walker_mode == WALK_IDLE) & !recheck_any
+                       & !release_valid & signal_queues_empty;
+  assign flush_take  = flush_head & !flush_active & path_quiet;
+  assign flush_busy  = flush_hold;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flush_active <= 1'b0;
+      path_quiet   <= 1'b0;
+    end else begin
+      if (flush_active) begin
+        flush_active <= !path_empty;
+      end else begin
+        flush_active <= flush_take & ack_may_pop;
+      end
+      path_quiet <= path_empty & !take_any & !enqueue;
+    end
+  end
+
   // WALK LIST
   fence_walk_list u_walk_list (
     .clk               (clk),
@@ -1339,7 +1426,7 @@
     .push_seen         (walk_push_value.seen),
     .push_psn          (walk_push_value.psn),
     .push_head         (walk_push_value.head),
-    .push_distance     (walk_push_value.distance),
+    .push_distance     (walk_push_distance),
     .push_second       (walk_push_value.second),
     .push_second_known (walk_push_value.second_known),
     .push_head_valid   (walk_push_head_valid),
diff -ru a/rtl/signal_wait_engine.sv b/rtl/signal_wait_engine.sv
--- a/rtl/signal_wait_engine.sv
+++ b/rtl/signal_wait_engine.sv
@@ -129,13 +129,12 @@
   logic                    arbiter_idle;
   logic                    flush_active;
   logic                    flush_busy;
+  logic                    signal_queues_empty;
 
   assign core_ready = fence_init_done & (&lane_init_done);
 
-  // The fence drives both flush signals once its side of the ack flush is in.
-  // Until then they are held low and no ack flushes.
-  assign flush_active = 1'b0;
-  assign flush_busy   = 1'b0;
+  // The ack flush waits on the signal path, which ends in these queues.
+  assign signal_queues_empty = ~|lane_signal_valid;
 
   // FENCE UNIT
   fence_unit u_fence (
@@ -157,13 +156,16 @@
     .release_op       (release_op),
     .release_operand  (release_operand),
     .release_ready    (release_ready),
+    .signal_queues_empty(signal_queues_empty),
     .close_request    (close_request),
     .close_connection (close_connection),
     .close_done       (close_done),
     .close_refused    (close_refused),
     .ack_dropped      (ack_dropped),
     .free_slots       (free_slots),
-    .idle             (fence_idle)
+    .idle             (fence_idle),
+    .flush_active     (flush_active),
+    .flush_busy       (flush_busy)
   );
 
   // LANE CROSSBAR
