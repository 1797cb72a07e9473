diff -ruN a/tb/ack_flush_tests.svh b/tb/ack_flush_tests.svh
--- a/tb/ack_flush_tests.svh
+++ b/tb/ack_flush_tests.svh
@@ -0,0 +1,324 @@
+  // FLUSH TASKS
+  function automatic void flush_now(int connection, logic [23:0] psn);
+    u_transport.push_flush(9'(connection), psn, cycle);
+  endfunction
+
+  typedef int signal_ids[$];
+
+  // Unwritten signals of a connection, oldest first
+  function automatic signal_ids pending_of(int connection);
+    signal_ids ids;
+    for (int k = 0; k < reference_model::connection_queue[connection].size(); k++)
+      ids.push_back(reference_model::connection_queue[connection][k]);
+    return ids;
+  endfunction
+
+  function automatic void expect_flushed(int ids[$], bit flushed, string what);
+    string wanted;
+    string found;
+    wanted = flushed ? "a flush" : "a release";
+    found  = flushed ? "released with status 0 or 1" : "flushed";
+    foreach (ids[k]) begin
+      int id;
+      id = ids[k];
+      if (!reference_model::signal_log[id].written)
+        report_error($sformatf("%s: signal on connection %0d PSN 0x%06h index 0x%03h still pending, expected %s",
+                               what, reference_model::signal_log[id].connection, reference_model::signal_log[id].psn,
+                               reference_model::signal_log[id].index, wanted));
+      else if (reference_model::signal_log[id].flushed != flushed)
+        report_error($sformatf("%s: signal on connection %0d PSN 0x%06h index 0x%03h was %s",
+                               what, reference_model::signal_log[id].connection, reference_model::signal_log[id].psn,
+                               reference_model::signal_log[id].index, found));
+    end
+  endfunction
+
+  function automatic void expect_pending(int id, string what);
+    if (reference_model::signal_log[id].written)
+      report_error($sformatf("%s: signal on connection %0d PSN 0x%06h index 0x%03h was written through, expected it pending",
+                             what, reference_model::signal_log[id].connection, reference_model::signal_log[id].psn,
+                             reference_model::signal_log[id].index));
+  endfunction
+
+  function automatic int newest_signal();
+    return reference_model::signal_log.size() - 1;
+  endfunction
+
+  // Descriptors for a flush to take. Each index first gets a known word and
+  // then a waiter that the descriptor would meet if it were applied.
+  task automatic flush_victims(int connection, int count, int lane, int first_word, logic [23:0] first_psn,
+                               output signal_ids ids);
+    logic [10:0] index;
+    logic [63:0] operand;
+    logic        op;
+    for (int k = 0; k < count; k++) begin
+      index = lane < 0 ? index_in_lane(k % LANE_COUNT, 9'(first_word + k)) : index_in_lane(lane, 9'(first_word + k));
+      void'(put_at(490, next_psn[490], index, OP_SET, fresh_operand(OP_SET), 0));
+    end
+    settle("flush: known words");
+    for (int k = 0; k < count; k++) begin
+      index   = lane < 0 ? index_in_lane(k % LANE_COUNT, 9'(first_word + k)) : index_in_lane(lane, 9'(first_word + k));
+      op      = k % 3 == 1 ? OP_ADD : OP_SET;
+      operand = fresh_operand(op);
+      void'(put_at(connection, first_psn + 24'(2 * (k / 2)), index, op, operand, ACK_NONE));
+      if (k < 16)
+        void'(queue_wait(index, COND_EQ, op == OP_SET ? operand : word_now(index) + operand));
+    end
+    settle("flush: descriptors pending");
+    ids = pending_of(connection);
+    if (ids.size() != count)
+      report_error($sformatf("flush: %0d descriptors of connection %0d pending, expected %0d", ids.size(), connection, count));
+  endtask
+
+  task automatic expect_flush_status(logic [31:0] expected, string what);
+    expect_register(REG_FLUSH_STATUS, expected, what);
+  endtask
+
+  // ACK FLUSH
+  task automatic test_flush();
+    signal_ids   ids;
+    signal_ids   later;
+    int          first_id;
+    int          dropped_id;
+    logic [23:0] base;
+    longint      flushed_before;
+    longint      edge_seen;
+    int          other;
+    logic [31:0] value;
+
+    expect_flush_status(32'd0, "FLUSH_STATUS after initialisation");
+
+    // SEVERAL PSNS
+    base = next_psn[100];
+    ack_now(100, base);
+    settle("flush: first ack");
+    flushed_before = reference_model::flushed_total;
+    flush_victims(100, 10, -1, 300, base + 24'd3, ids);
+    flush_now(100, base + 24'd1);
+    settle("flush of descriptors of several PSNs");
+    expect_flushed(ids, 1'b1, "flush of several PSNs");
+    if (reference_model::flushed_total - flushed_before != 10)
+      report_error($sformatf("flush of several PSNs gave %0d write-throughs with status 2, expected 10",
+                             reference_model::flushed_total - flushed_before));
+    expect_flush_status(32'd0, "FLUSH_STATUS after a flush");
+
+    // The flush ack's PSN was applied as for any ack.
+    first_id = reference_model::signal_log.size();
+    void'(put_at(100, base + 24'd1, index_in_lane(0, 9'd320), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    void'(put_at(100, base + 24'd2, index_in_lane(1, 9'd321), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("descriptors after a flush");
+    later.delete();
+    later.push_back(first_id);
+    expect_flushed(later, 1'b0, "descriptor passed by the flush ack's PSN");
+    expect_pending(newest_signal(), "descriptor beyond the flush ack's PSN");
+    ack_now(100, base + 24'd2);
+    settle("ack after a flush");
+    check_registers("flush of several PSNs");
+
+    // EMPTY LISTS
+    flushed_before = reference_model::flushed_total;
+    flush_now(100, base + 24'd30);
+    settle("flush of an emptied list");
+    void'(put_at(100, base + 24'd25, index_in_lane(2, 9'd322), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("descriptor passed by the PSN of a flush of an emptied list");
+    base = next_psn[110];
+    flush_now(110, base + 24'd5);
+    settle("flush of a connection not in use");
+    void'(put_at(110, base + 24'd5, index_in_lane(3, 9'd323), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    void'(put_at(110, base + 24'd6, index_in_lane(3, 9'd324), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("descriptors after a flush of a connection not in use");
+    expect_pending(newest_signal(), "descriptor beyond the PSN of a flush of a connection not in use");
+    if (reference_model::flushed_total != flushed_before)
+      report_error("a flush of an empty list released a signal with status 2");
+    expect_flush_status(32'd0, "FLUSH_STATUS after flushes of empty lists");
+    ack_now(110, base + 24'd6);
+    settle("ack after a flush of a connection not in use");
+
+    // FLUSH, THEN A NORMAL ACK IN THE NEXT CYCLE
+    base = next_psn[120];
+    ack_now(120, base);
+    settle("flush then ack: first ack");
+    flush_victims(120, 6, -1, 330, base + 24'd2, ids);
+    flush_now(120, base + 24'd1);
+    ack_now(120, base + 24'd10);
+    settle("flush, then a normal ack in the next cycle");
+    expect_flushed(ids, 1'b1, "flush, then a normal ack");
+    first_id = reference_model::signal_log.size();
+    void'(put_at(120, base + 24'd8, index_in_lane(0, 9'd340), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    void'(put_at(120, base + 24'd12, index_in_lane(1, 9'd341), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("descriptors after a flush and a normal ack");
+    later.delete();
+    later.push_back(first_id);
+    expect_flushed(later, 1'b0, "descriptor passed by the normal ack after a flush");
+    expect_pending(newest_signal(), "descriptor beyond the normal ack after a flush");
+    ack_now(120, base + 24'd12);
+    settle("flush then ack: last ack");
+
+    // NORMAL ACK, THEN A FLUSH IN THE NEXT CYCLE
+    base = next_psn[130];
+    ack_now(130, base);
+    settle("ack then flush: first ack");
+    flush_victims(130, 8, -1, 350, base + 24'd2, ids);
+    ack_now(130, base + 24'd4);
+    flush_now(130, base + 24'd5);
+    settle("normal ack, then a flush in the next cycle");
+    later.delete();
+    for (int k = 0; k < 4; k++)
+      later.push_back(ids[k]);
+    expect_flushed(later, 1'b0, "signals passed by the normal ack ahead of a flush");
+    later.delete();
+    for (int k = 4; k < 8; k++)
+      later.push_back(ids[k]);
+    expect_flushed(later, 1'b1, "signals left to the flush");
+
+    // TWO FLUSH ACKS IN A ROW
+    base = next_psn[134];
+    ack_now(134, base);
+    settle("two flushes: first ack");
+    flush_victims(134, 4, -1, 370, base + 24'd2, ids);
+    flush_now(134, base + 24'd1);
+    flush_now(134, base + 24'd1);
+    settle("two flush acks in a row");
+    expect_flushed(ids, 1'b1, "two flush acks in a row");
+    check_registers("flushes beside normal acks");
+
+    // FLUSH STATUS DURING A FLUSH HELD AT THE EAST PORT
+    // Forty flushed signals to one lane fill its write-through queue, the
+    // crossbar queue and the release queue, so with word_ready low the flush
+    // cannot end.
+    base = next_psn[140];
+    ack_now(140, base);
+    other = 150;
+    void'(put_at(other, next_psn[other], index_in_lane(0, 9'd390), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("held flush: first ack");
+    flush_victims(140, 40, 1, 400, base + 24'd2, ids);
+    u_word_sink.hold_low = 1'b1;
+    flush_now(140, base);
+    tick(40);
+    expect_flush_status(32'd1, "FLUSH_STATUS during a flush");
+    u_registers.write_register(REG_FLUSH_STATUS, 32'hFFFF_FFFF);
+    expect_flush_status(32'd1, "FLUSH_STATUS after a write during a flush");
+
+    // An ack behind the flush keeps its credit, and a descriptor accepted
+    // after the flush ack is not flushed.
+    ack_now(other, next_psn[other] - 24'd1);
+    first_id = reference_model::signal_log.size();
+    void'(put_at(140, base + 24'd200, index_in_lane(2, 9'd391), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    while (u_transport.backlog() > 0 || u_descriptors.backlog() > 0)
+      tick();
+    edge_seen = cycle;
+    tick(200);
+    if (last_credit_edge > edge_seen)
+      report_error($sformatf("credit returned at edge %0d while a flush held the acks behind it", last_credit_edge));
+    expect_flush_status(32'd1, "FLUSH_STATUS late in a held flush");
+
+    // A flush ack without a credit is dropped and flushes nothing.
+    void'(put_at(152, next_psn[152], index_in_lane(3, 9'd392), OP_SET, fresh_operand(OP_SET), ACK_NONE));
+    for (int k = 0; k < ACK_SLOTS - 1; k++)
+      ack_now(other, next_psn[other] - 24'd2);
+    while (u_transport.credits > 0 || u_transport.backlog() > 0 || u_descriptors.backlog() > 0)
+      tick();
+    dropped_id = reference_model::signal_log.size() - 1;
+    u_transport.push_uncredited(9'd152, next_psn[152], 1'b1);
+    tick(40);
+    if (acks_dropped == 0)
+      report_error("flush ack sent with every credit out was not dropped");
+
+    // A register port reset leaves the flush running.
+    assert_cfg_reset();
+    repeat (4) @(negedge cfg_clk);
+    release_cfg_reset();
+    expect_flush_status(32'd1, "FLUSH_STATUS read first after a register port reset");
+    u_word_sink.hold_low = 1'b0;
+    settle("held flush released");
+    expect_flush_status(32'd0, "FLUSH_STATUS after a held flush");
+    expect_flushed(ids, 1'b1, "held flush");
+    expect_pending(first_id, "descriptor accepted during a flush");
+    expect_pending(dropped_id, "descriptor of a dropped flush ack");
+    ack_now(152, next_psn[152] - 24'd1);
+    ack_now(140, base + 24'd200);
+    settle("descriptor accepted during a flush, acked");
+    check_registers("held flush");
+
+    // CORE RESET DURING A FLUSH
+    base = next_psn[160];
+    ack_now(160, base);
+    settle("flush and core reset: first ack");
+    flush_victims(160, 40, 2, 450, base + 24'd2, ids);
+    u_word_sink.hold_low = 1'b1;
+    flush_now(160, base);
+    tick(40);
+    expect_flush_status(32'd1, "FLUSH_STATUS before a core reset");
+    assert_core_reset();
+    u_word_sink.hold_low = 1'b0;
+    tick(4);
+    release_core_reset();
+    // Sent with the first credit after initialisation
+    flush_now(160, 24'h00_1000);
+    read_register(REG_FLUSH_STATUS, value);
+    if (value !== 32'd0)
+      report_error($sformatf("FLUSH_STATUS requested right after a core reset reads 0x%08h, expected 0", value));
+    wait_core_ready();
+    settle("flush ack with the first credit");
+    void'(put_at(160, 24'h00_1000, index_in_lane(1, 9'd500), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    void'(put_at(160, 24'h00_1001, index_in_lane(1, 9'd501), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
+    settle("descriptors after a flush with the first credit");
+    expect_pending(newest_signal(), "descriptor beyond the PSN of the first flush after a core reset");
+    if (flush_acks_seen != 1)
+      report_error($sformatf("%0d flush acks taken after the core reset, expected 1", flush_acks_seen));
+    ack_now(160, 24'h00_1001);
+    settle("ack after the first flush");
+    expect_flush_status(32'd0, "FLUSH_STATUS after a core reset");
+    check_registers("flush and core reset");
+  endtask
+
+  // FLUSHES AMONG TRAFFIC
+  // Connections 200 to 203 are flushed while random traffic runs on
+  // connections 0 to 63. Their descriptors were accepted long before, so
+  // each flush takes all of them.
+  task automatic flush_traffic_round(string name);
+    signal_ids   ids[4];
+    logic [23:0] base[4];
+
+    for (int r = 0; r < 4; r++) begin
+      base[r] = next_psn[200 + r];
+      ack_now(200 + r, base[r]);
+      for (int k = 0; k < 6 + 2 * r; k++)
+        void'(put_at(200 + r, base[r] + 24'(3 + k), index_in_lane((k + r) % LANE_COUNT, 9'(20 * r + k + 10)),
+                     k % 2 == 0 ? OP_SET : OP_ADD, fresh_operand(k % 2 == 0 ? OP_SET : OP_ADD), ACK_NONE));
+    end
+    settle($sformatf("%s: lists to flush", name));
+    for (int r = 0; r < 4; r++)
+      ids[r] = pending_of(200 + r);
+
+    random_traffic_defaults();
+    random_first_connection = 0;
+    random_connection_count = 64;
+    tick(300);
+    for (int r = 0; r < 4; r++) begin
+      flush_now(200 + r, base[r] + 24'd1);
+      tick(120 + 40 * r);
+      void'(put_at(200 + r, base[r] + 24'd60, index_in_lane(r, 9'(100 + r)), OP_ADD, fresh_operand(OP_ADD), 0));
+    end
+    tick(300);
+    stop_traffic();
+    u_wake_sink.always_ready();
+    u_word_sink.always_ready();
+    ack_everything();
+    settle(name, 8000);
+    for (int r = 0; r < 4; r++)
+      expect_flushed(ids[r], 1'b1, $sformatf("%s: connection %0d", name, 200 + r));
+    expect_flush_status(32'd0, $sformatf("%s: FLUSH_STATUS", name));
+  endtask
+
+  task automatic test_flush_traffic();
+    longint flushed_before;
+    flushed_before = reference_model::flushed_total;
+    flush_traffic_round("flushes among traffic");
+    check_registers("flushes among traffic");
+
+    u_wake_sink.ready_percent = 70;
+    u_word_sink.ready_percent = 80;
+    flush_traffic_round("flushes among traffic with the east ports stalling");
+    check_registers("flushes among traffic with the east ports stalling");
+    $display("bench: %0d signals flushed, %0d flush acks", reference_model::flushed_total - flushed_before, flush_acks_seen);
+  endtask
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -14,6 +14,7 @@
     logic [63:0] operand;
     longint      accepted;
     bit          written;
+    bit          flushed;
   } signal_entry;
 
   signal_entry signal_log[$];
@@ -23,6 +24,22 @@
   logic [23:0] acked_psn[CONNECTIONS];
   bit          list_open[CONNECTIONS];               // holds a reserved slot
 
+  // FLUSH ACKS
+  // Acks leave the buffer in order and none behind a flush ack is taken
+  // before its flush ends, so the flush has started by the time that every
+  // credit out when it was sampled has come back. Only descriptors accepted
+  // before then can be flushed.
+  typedef struct {
+    int          connection;
+    longint      sampled;
+    int          returns_left;
+    longint      closed;                               // -1 until those credits are back
+    bit          done;                                 // nothing it may flush is left
+  } flush_entry;
+
+  flush_entry flush_log[$];
+  longint     flushed_total;
+
   // WORDS
   logic [63:0] word_history[INDICES][$];
   longint      word_seen[INDICES][$];                // cycle of each write-through
@@ -61,6 +78,8 @@
   function automatic void clear();
     signal_log.delete();
     wait_log.delete();
+    flush_log.delete();
+    flushed_total = 0;
     for (int c = 0; c < CONNECTIONS; c++) begin
       connection_queue[c].delete();
       ack_seen[c]  = 1'b0;
@@ -101,6 +120,7 @@
     entry.operand    = operand;
     entry.accepted   = cycle;
     entry.written    = 1'b0;
+    entry.flushed    = 1'b0;
     id = signal_log.size();
     signal_log.push_back(entry);
     connection_queue[connection].push_back(id);
@@ -118,6 +138,111 @@
     end
   endfunction
 
+  function automatic void note_flush_ack(logic [8:0] connection, int credits_out);
+    flush_entry entry;
+    entry.connection   = int'(connection);
+    entry.sampled      = cycle;
+    entry.returns_left = credits_out;
+    entry.closed       = -1;
+    entry.done         = 1'b0;
+    flush_log.push_back(entry);
+  endfunction
+
+  function automatic void note_credit();
+    foreach (flush_log[k])
+      if (flush_log[k].returns_left > 0) begin
+        flush_log[k].returns_left--;
+        if (flush_log[k].returns_left == 0)
+          flush_log[k].closed = cycle;
+      end
+  endfunction
+
+  // A flush may still run while its credits are out or a descriptor that
+  // it may flush is still unwritten.
+  function automatic bit flush_in_progress();
+    bit busy;
+    busy = 1'b0;
+    foreach (flush_log[k]) begin
+      bit left;
+      int c;
+      if (flush_log[k].done)
+        continue;
+      if (flush_log[k].closed < 0) begin
+        busy = 1'b1;
+        continue;
+      end
+      left = 1'b0;
+      c = flush_log[k].connection;
+      for (int j = 0; j < connection_queue[c].size(); j++)
+        if (signal_log[connection_queue[c][j]].accepted < flush_log[k].closed)
+          left = 1'b1;
+      if (left)
+        busy = 1'b1;
+      else
+        flush_log[k].done = 1'b1;
+    end
+    return busy;
+  endfunction
+
+  function automatic bit flushable(int id);
+    foreach (flush_log[k])
+      if (flush_log[k].connection == signal_log[id].connection && flush_log[k].sampled < cycle
+          && (flush_log[k].closed < 0 || signal_log[id].accepted < flush_log[k].closed))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void remove_signal(int id);
+    int c;
+    c = signal_log[id].connection;
+    signal_log[id].written = 1'b1;
+    for (int k = 0; k < index_queue[signal_log[id].index].size(); k++)
+      if (index_queue[signal_log[id].index][k] == id) begin
+        index_queue[signal_log[id].index].delete(k);
+        break;
+      end
+    for (int k = 0; k < connection_queue[c].size(); k++)
+      if (connection_queue[c][k] == id) begin
+        connection_queue[c].delete(k);
+        break;
+      end
+  endfunction
+
+  // A flushed signal leaves its word as it was and wakes nobody. Candidates
+  // are the oldest unwritten signal of each connection for this index.
+  function automatic void note_flushed_word(logic [10:0] index, logic [63:0] value);
+    logic [63:0] previous;
+    int          found;
+    bit          seen_connection[int];
+
+    previous = word_history[index][$];
+    if (value != previous)
+      report_error($sformatf("flushed write-through index 0x%03h carries 0x%016h, but the word was 0x%016h",
+                             index, value, previous));
+    found = -1;
+    for (int k = 0; k < index_queue[index].size(); k++) begin
+      int id;
+      id = index_queue[index][k];
+      if (seen_connection.exists(signal_log[id].connection))
+        continue;
+      seen_connection[signal_log[id].connection] = 1'b1;
+      if (flushable(id)) begin
+        found = id;
+        break;
+      end
+    end
+    if (found < 0) begin
+      report_error($sformatf("write-through index 0x%03h status 2 matches no queued signal of a flushed connection", index));
+    end else begin
+      signal_log[found].flushed = 1'b1;
+      remove_signal(found);
+      flushed_total++;
+    end
+    signals_written[lane_of(index)]++;
+    word_history[index].push_back(previous);
+    word_seen[index].push_back(cycle);
+  endfunction
+
   function automatic void note_close(logic [8:0] connection);
     ack_seen[connection]  = 1'b0;
     list_open[connection] = 1'b0;
@@ -181,6 +306,10 @@
     int          found;
     bit          seen_connection[int];
 
+    if (status == WORD_ERROR) begin
+      note_flushed_word(index, value);
+      return;
+    end
     previous = word_history[index][$];
     found = -1;
     for (int k = 0; k < index_queue[index].size(); k++) begin
diff -ruN a/tb/signal_wait_engine_tb.sv b/tb/signal_wait_engine_tb.sv
--- a/tb/signal_wait_engine_tb.sv
+++ b/tb/signal_wait_engine_tb.sv
@@ -188,6 +188,7 @@
     bit          exact;                  // due at the fourth edge
     bit          held;                   // met east back-pressure
     bit          late;                   // already reported
+    bit          flush_wait;             // sampled while a flush may run
     logic [8:0]  connection;
     logic [23:0] psn;
   } credit_entry;
@@ -209,6 +210,7 @@
   longint longest_after_clear;
   longint acks_dropped;
   longint baseline_dropped;
+  longint flush_acks_seen;
 
   // TRAFFIC BOOKKEEPING
   typedef struct {
@@ -338,6 +340,7 @@
     east_held        = 1'b0;
     acks_dropped     = 0;
     baseline_dropped = 0;
+    flush_acks_seen  = 0;
   endfunction
 
   function automatic void start_bench(int seed);
@@ -607,6 +610,10 @@
         releases_ahead = walk_allowance ? reference_model::releases_due() : 0;
         reference_model::note_ack(ack_connection, ack_psn);
         take_credit();
+        if (ack_reserved === 1'b1) begin
+          reference_model::note_flush_ack(ack_connection, credits_out.size());
+          flush_acks_seen++;
+        end
         if (review_recording) begin
           review_ack_seen[cycle]       = 1'b1;
           review_ack_connection[cycle] = int'(ack_connection);
@@ -686,9 +693,22 @@
     end else begin
       entry.deadline = cycle + CREDIT_LIMIT + RELEASE_CYCLES * releases_ahead;
     end
+    // A flush ack, and every ack behind it, waits for the signal path to
+    // drain twice and for the flush walk, which together release at most
+    // every pending signal once more.
+    entry.flush_wait = ack_reserved === 1'b1 || reference_model::flush_in_progress();
+    if (entry.flush_wait) begin
+      entry.exact = 1'b0;
+      if (entry.deadline != NO_DEADLINE)
+        entry.deadline += flush_allowance();
+    end
     credits_out.push_back(entry);
   endfunction
 
+  function automatic longint flush_allowance();
+    return CREDIT_LIMIT + 2 * RELEASE_CYCLES * reference_model::signals_pending();
+  endfunction
+
   function automatic void return_credit();
     int     pick;
     longint lag;
@@ -701,6 +721,7 @@
     foreach (credits_out[k])
       if (credits_out[k].deadline < credits_out[pick].deadline)
         pick = k;
+    reference_model::note_credit();
     lag = cycle - credits_out[pick].ack_edge;
     if (lag > part_longest_lag) begin
       part_longest_lag      = lag;
@@ -775,7 +796,7 @@
       east_clear_edge = cycle;
       foreach (credits_out[k])
         if (credits_out[k].deadline == NO_DEADLINE)
-          credits_out[k].deadline = cycle + CREDIT_LIMIT;
+          credits_out[k].deadline = cycle + CREDIT_LIMIT + (credits_out[k].flush_wait ? flush_allowance() : 0);
     end
   endfunction
 
@@ -1364,6 +1385,8 @@
       "close_bank":  return 40000;
       "long_walk":   return 12000;
       "review":      return 50000;
+      "flush":       return 60000;
+      "flush_traffic": return 60000;
       default:       return 60000;
     endcase
   endfunction
@@ -1387,6 +1410,8 @@
       "long_walk":   test_long_walk();
       "review":      test_review();
       "random":      test_random();
+      "flush":       test_flush();
+      "flush_traffic": test_flush_traffic();
       default:       report_error($sformatf("no test named %s", test));
     endcase
   endtask
@@ -1401,6 +1426,8 @@
       $display("bench: %0d credits late, the latest came %0d cycles after its ack", late_credits, latest_late_lag);
     if (acks_dropped > 0)
       $display("bench: %0d acks dropped for want of a credit", acks_dropped);
+    $display("bench: %0d flush acks taken since the last core reset, %0d signals flushed", flush_acks_seen,
+             reference_model::flushed_total);
     if (!core_in_reset && credit_state == 2 && credits_out.size() > 0)
       report_error($sformatf("%0d credits still out at the end of the run, the oldest for the ack of edge %0d",
                              credits_out.size(), credits_out[0].ack_edge));
@@ -4093,6 +4120,8 @@
     model_pipeline_cases();
   endtask
 
+  `include "ack_flush_tests.svh"
+
   // CLOCK GENERATION
   // The clocks read their own plusargs, so they never depend on the order in
   // which processes start. cfg_clk starts at a phase that follows the seed.
@@ -4118,18 +4147,35 @@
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
 
diff -ruN a/tb/transport_model.sv b/tb/transport_model.sv
--- a/tb/transport_model.sv
+++ b/tb/transport_model.sv
@@ -17,6 +17,7 @@
     logic [23:0] psn;
     longint      due;
     bit          uncredited;   // sent with no credit in hand
+    bit          flush;
   } ack_entry;
 
   ack_entry pending[$];
@@ -24,7 +25,7 @@
   bit     counting;            // credits count once the core reset has acted
   bit     credited;            // the ack on offer holds a credit
   bit     flush_request;
-  int     reserved_percent;    // acks with the reserved bit set, which the block ignores
+  int     reserved_percent;    // acks with the reserved bit set, flushes in the ack flush revision
 
   initial begin
     ack_valid       = 1'b0;
@@ -44,17 +45,29 @@
     entry.psn        = psn;
     entry.due        = due;
     entry.uncredited = 1'b0;
+    entry.flush      = 1'b0;
+    pending.push_back(entry);
+  endfunction
+
+  function automatic void push_flush(logic [8:0] connection, logic [23:0] psn, longint due);
+    ack_entry entry;
+    entry.connection = connection;
+    entry.psn        = psn;
+    entry.due        = due;
+    entry.uncredited = 1'b0;
+    entry.flush      = 1'b1;
     pending.push_back(entry);
   endfunction
 
   // Offered at once, ahead of acks that wait for a credit, and without a
   // credit when none is in hand.
-  function automatic void push_uncredited(logic [8:0] connection, logic [23:0] psn);
+  function automatic void push_uncredited(logic [8:0] connection, logic [23:0] psn, bit flush = 1'b0);
     ack_entry entry;
     entry.connection = connection;
     entry.psn        = psn;
     entry.due        = 0;
     entry.uncredited = 1'b1;
+    entry.flush      = flush;
     pending.push_front(entry);
   endfunction
 
@@ -89,7 +102,7 @@
       ack_valid      <= 1'b1;
       ack_connection <= pending[0].connection;
       ack_psn        <= pending[0].psn;
-      ack_reserved   <= 1'b0;
+      ack_reserved   <= pending[0].flush;
       credited       = credits > 0;
       if (credits > 0)
         credits--;
@@ -98,7 +111,7 @@
       ack_valid      <= 1'b1;
       ack_connection <= pending[0].connection;
       ack_psn        <= pending[0].psn;
-      ack_reserved   <= reserved_percent > 0 && port_chance(reserved_percent);
+      ack_reserved   <= (reserved_percent > 0 && port_chance(reserved_percent)) || pending[0].flush;
       credited       = 1'b1;
       credits--;
       void'(pending.pop_front());
