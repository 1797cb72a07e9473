`timescale 1ns/1ps

package reference_model;

  import swe_pkg::*;
  import bench_pkg::*;

  // SIGNALS
  typedef struct {
    int          connection;
    logic [23:0] psn;
    logic [10:0] index;
    logic        op;
    logic [63:0] operand;
    longint      accepted;
    bit          written;
  } signal_entry;

  signal_entry signal_log[$];
  int          connection_queue[CONNECTIONS][$];   // unwritten signals in arrival order
  int          index_queue[INDICES][$];
  bit          ack_seen[CONNECTIONS];
  logic [23:0] acked_psn[CONNECTIONS];
  bit          list_open[CONNECTIONS];               // holds a reserved slot

  // WORDS
  logic [63:0] word_history[INDICES][$];
  longint      word_seen[INDICES][$];                // cycle of each write-through

  // WAITS
  typedef struct {
    logic [10:0] index;
    logic [2:0]  condition;
    logic [63:0] value;
    logic [15:0] tag;
    longint      accepted;
    int          history_start;
    bit          answered;
    longint      answered_cycle;
    logic [1:0]  status;
    int          checked_by;                       // history length once the lanes were seen idle
  } wait_entry;

  wait_entry wait_log[$];
  int        tag_owner[65536];

  // SETTINGS
  // With the east ports always ready a wait is checked against its word well
  // within settle_cycles of its acceptance.
  bit     strict_timing;
  int     settle_cycles;

  // EVENT COUNTS
  longint signals_written[LANE_COUNT];
  longint waits_taken[LANE_COUNT];
  longint wakes_seen[LANE_COUNT];                 // status 0
  longint rejects_seen[LANE_COUNT];               // status 1
  longint invalid_seen[LANE_COUNT];               // status 2

  // RESET
  function automatic void clear();
    signal_log.delete();
    wait_log.delete();
    for (int c = 0; c < CONNECTIONS; c++) begin
      connection_queue[c].delete();
      ack_seen[c]  = 1'b0;
      acked_psn[c] = '0;
      list_open[c] = 1'b0;
    end
    for (int i = 0; i < INDICES; i++) begin
      index_queue[i].delete();
      word_history[i].delete();
      word_seen[i].delete();
      word_history[i].push_back(64'd0);
      word_seen[i].push_back(cycle);
    end
    for (int t = 0; t < 65536; t++)
      tag_owner[t] = -1;
    clear_counts();
  endfunction

  function automatic void clear_counts();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      signals_written[lane] = 0;
      waits_taken[lane]     = 0;
      wakes_seen[lane]      = 0;
      rejects_seen[lane]    = 0;
      invalid_seen[lane]    = 0;
    end
  endfunction

  // FENCE
  function automatic int note_descriptor(logic [8:0] connection, logic [23:0] psn, logic [10:0] index,
                                         logic op, logic [63:0] operand);
    signal_entry entry;
    int id;
    entry.connection = int'(connection);
    entry.psn        = psn;
    entry.index      = index;
    entry.op         = op;
    entry.operand    = operand;
    entry.accepted   = cycle;
    entry.written    = 1'b0;
    id = signal_log.size();
    signal_log.push_back(entry);
    connection_queue[connection].push_back(id);
    index_queue[index].push_back(id);
    list_open[connection] = 1'b1;
    return id;
  endfunction

  function automatic void note_ack(logic [8:0] connection, logic [23:0] psn);
    if (!ack_seen[connection]) begin
      ack_seen[connection]  = 1'b1;
      acked_psn[connection] = psn;
    end else if (psn_later(psn, acked_psn[connection])) begin
      acked_psn[connection] = psn;
    end
  endfunction

  function automatic void note_close(logic [8:0] connection);
    ack_seen[connection]  = 1'b0;
    list_open[connection] = 1'b0;
  endfunction

  function automatic int open_lists();
    int count;
    count = 0;
    for (int c = 0; c < CONNECTIONS; c++)
      count += int'(list_open[c]);
    return count;
  endfunction

  function automatic bit passed(int id);
    int c;
    c = signal_log[id].connection;
    return ack_seen[c] && psn_passed(signal_log[id].psn, acked_psn[c]);
  endfunction

  // A signal may leave once it and every unwritten signal ahead of it on its
  // connection have been passed.
  function automatic bit releasable(int id);
    int c;
    c = signal_log[id].connection;
    for (int k = 0; k < connection_queue[c].size(); k++) begin
      if (!passed(connection_queue[c][k]))
        return 1'b0;
      if (connection_queue[c][k] == id)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int releases_due();
    int count;
    count = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      for (int k = 0; k < connection_queue[c].size(); k++) begin
        if (!passed(connection_queue[c][k]))
          break;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int signals_pending();
    int count;
    count = 0;
    for (int c = 0; c < CONNECTIONS; c++)
      count += connection_queue[c].size();
    return count;
  endfunction

  // WRITE-THROUGH
  // Candidates are the oldest unwritten signal of each connection for this
  // index. Operands are drawn so that at most one of them can give the value.
  function automatic void note_word(logic [10:0] index, logic [63:0] value, logic [1:0] status);
    logic [63:0] previous;
    logic [63:0] expected;
    int          found;
    bit          seen_connection[int];

    previous = word_history[index][$];
    found = -1;
    for (int k = 0; k < index_queue[index].size(); k++) begin
      int id;
      id = index_queue[index][k];
      if (seen_connection.exists(signal_log[id].connection))
        continue;
      seen_connection[signal_log[id].connection] = 1'b1;
      expected = signal_log[id].op == OP_SET ? signal_log[id].operand : previous + signal_log[id].operand;
      if (expected == value && status == (signal_log[id].op == OP_SET ? WORD_SET : WORD_ADD)) begin
        found = id;
        break;
      end
    end

    if (found < 0) begin
      report_error($sformatf("write-through index 0x%03h value 0x%016h status %0d matches no released signal (word was 0x%016h)",
                             index, value, status, previous));
    end else begin
      int c;
      c = signal_log[found].connection;
      if (!releasable(found))
        report_error($sformatf("signal on connection %0d PSN 0x%06h index 0x%03h written through before its ack (acked 0x%06h, seen %0b)",
                               c, signal_log[found].psn, index, acked_psn[c], ack_seen[c]));
      signal_log[found].written = 1'b1;
      for (int k = 0; k < index_queue[index].size(); k++)
        if (index_queue[index][k] == found) begin
          index_queue[index].delete(k);
          break;
        end
      for (int k = 0; k < connection_queue[c].size(); k++)
        if (connection_queue[c][k] == found) begin
          connection_queue[c].delete(k);
          break;
        end
    end
    signals_written[lane_of(index)]++;
    word_history[index].push_back(value);
    word_seen[index].push_back(cycle);
  endfunction

  // WAITS
  function automatic bit tag_free(logic [15:0] tag);
    return tag_owner[tag] < 0;
  endfunction

  function automatic void note_wait(logic [10:0] index, logic [2:0] condition, logic [63:0] value, logic [15:0] tag);
    wait_entry entry;
    if (tag_owner[tag] >= 0)
      report_error($sformatf("bench reused wait tag 0x%04h", tag));
    entry.index          = index;
    entry.condition      = condition;
    entry.value          = value;
    entry.tag            = tag;
    entry.accepted       = cycle;
    entry.history_start  = word_history[index].size() - 1;
    entry.answered       = 1'b0;
    entry.answered_cycle = 0;
    entry.status         = '0;
    entry.checked_by     = -1;
    tag_owner[tag] = wait_log.size();
    wait_log.push_back(entry);
    waits_taken[lane_of(index)]++;
  endfunction

  // Latest history position at which the wait can have been checked against
  // its word. It is known once the lanes have been seen idle, and with strict
  // timing once settle_cycles have passed. Every later word must wake it.
  function automatic int latest_check(int id);
    logic [10:0] index;
    int          latest;
    index  = wait_log[id].index;
    latest = word_history[index].size();
    if (wait_log[id].checked_by >= 0)
      latest = wait_log[id].checked_by - 1;
    if (strict_timing) begin
      for (int p = wait_log[id].history_start + 1; p < word_history[index].size(); p++) begin
        if (word_seen[index][p] > wait_log[id].accepted + settle_cycles) begin
          if (p < latest)
            latest = p;
          break;
        end
      end
    end
    return latest;
  endfunction

  // Called when the lanes are idle, so every wait so far has been checked.
  function automatic void mark_checked();
    foreach (wait_log[k])
      if (!wait_log[k].answered && wait_log[k].checked_by < 0)
        wait_log[k].checked_by = word_history[wait_log[k].index].size();
  endfunction

  function automatic int sleepers_near(int id, bit same_bucket);
    int count;
    int lane;
    lane = lane_of(wait_log[id].index);
    count = 0;
    foreach (wait_log[k]) begin
      if (k == id || lane_of(wait_log[k].index) != lane)
        continue;
      if (same_bucket && bucket_of(wait_log[k].index) != bucket_of(wait_log[id].index))
        continue;
      if (!condition_valid(wait_log[k].condition))
        continue;
      if (!wait_log[k].answered || wait_log[k].answered_cycle + 200 > cycle)
        count++;
    end
    return count;
  endfunction

  function automatic void note_wake(logic [15:0] tag, logic [10:0] index, logic [63:0] value, logic [1:0] status);
    int id;
    int lane;
    int position;
    id = tag_owner[tag];
    lane = lane_of(index);
    if (id < 0) begin
      report_error($sformatf("wake-up with tag 0x%04h index 0x%03h has no waiting request", tag, index));
      return;
    end
    if (wait_log[id].index != index)
      report_error($sformatf("wake-up tag 0x%04h carries index 0x%03h, request had 0x%03h", tag, index, wait_log[id].index));

    // The word must be one written through at an earlier edge, since the wait.
    position = -1;
    for (int p = wait_log[id].history_start; p < word_history[index].size(); p++) begin
      if (word_history[index][p] == value && (p == 0 || word_seen[index][p] < cycle)) begin
        position = p;
        break;
      end
    end
    if (position < 0)
      report_error($sformatf("wake-up tag 0x%04h index 0x%03h status %0d carries 0x%016h, no word written through at an earlier edge since the wait (word now 0x%016h)",
                             tag, index, status, value, word_history[index][$]));

    case (status)
      WAKE_MET: begin
        wakes_seen[lane]++;
        if (!condition_valid(wait_log[id].condition))
          report_error($sformatf("wake-up tag 0x%04h met with invalid condition %0d", tag, wait_log[id].condition));
        else if (!condition_met(wait_log[id].condition, value, wait_log[id].value))
          report_error($sformatf("wake-up tag 0x%04h value 0x%016h does not meet condition %0d against 0x%016h",
                                 tag, value, wait_log[id].condition, wait_log[id].value));
        else if (position >= 0) begin
          for (int p = latest_check(id); p < position; p++)
            if (condition_met(wait_log[id].condition, word_history[index][p], wait_log[id].value)) begin
              report_error($sformatf("wake-up tag 0x%04h came with word 0x%016h, but the earlier word 0x%016h already met it",
                                     tag, value, word_history[index][p]));
              break;
            end
        end
      end
      WAKE_REJECTED: begin
        rejects_seen[lane]++;
        if (!condition_valid(wait_log[id].condition))
          report_error($sformatf("wake-up tag 0x%04h rejected, but its condition %0d is invalid", tag, wait_log[id].condition));
        else if (condition_met(wait_log[id].condition, value, wait_log[id].value))
          report_error($sformatf("wake-up tag 0x%04h rejected, but the word 0x%016h it read meets it", tag, value));
        if (sleepers_near(id, 1'b0) < BUCKET_WAYS + OVERFLOW_ENTRIES)
          report_error($sformatf("wait tag 0x%04h rejected with only %0d waits outstanding in lane %0d",
                                 tag, sleepers_near(id, 1'b0), lane));
        else if (sleepers_near(id, 1'b1) < BUCKET_WAYS)
          report_error($sformatf("wait tag 0x%04h rejected with only %0d waits outstanding on its bucket",
                                 tag, sleepers_near(id, 1'b1)));
      end
      WAKE_INVALID: begin
        invalid_seen[lane]++;
        if (condition_valid(wait_log[id].condition))
          report_error($sformatf("wake-up tag 0x%04h reports an invalid condition, but it was %0d", tag, wait_log[id].condition));
      end
      default:
        report_error($sformatf("wake-up tag 0x%04h has status %0d", tag, status));
    endcase

    wait_log[id].answered       = 1'b1;
    wait_log[id].answered_cycle = cycle;
    wait_log[id].status         = status;
    tag_owner[tag] = -1;
  endfunction

  function automatic bit must_answer(int id);
    if (wait_log[id].answered)
      return 1'b0;
    if (!condition_valid(wait_log[id].condition))
      return 1'b1;
    return condition_met(wait_log[id].condition, word_history[wait_log[id].index][$], wait_log[id].value);
  endfunction

  function automatic int answers_due();
    int count;
    count = 0;
    foreach (wait_log[k])
      count += int'(must_answer(k));
    return count;
  endfunction

  function automatic int asleep_in_lane(int lane);
    int count;
    count = 0;
    foreach (wait_log[k])
      if (!wait_log[k].answered && lane_of(wait_log[k].index) == lane)
        count++;
    return count;
  endfunction

  // FINAL CHECK
  function automatic void check_quiet();
    int shown;
    shown = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      for (int k = 0; k < connection_queue[c].size(); k++) begin
        int id;
        id = connection_queue[c][k];
        if (!passed(id))
          break;
        if (shown++ < 8)
          report_error($sformatf("signal on connection %0d PSN 0x%06h index 0x%03h was passed (acked 0x%06h) but never written through",
                                 c, signal_log[id].psn, signal_log[id].index, acked_psn[c]));
      end
    end
    foreach (wait_log[k]) begin
      if (wait_log[k].answered)
        continue;
      if (must_answer(k)) begin
        if (shown++ < 16)
          report_error($sformatf("wait tag 0x%04h index 0x%03h condition %0d value 0x%016h never answered, word is 0x%016h",
                                 wait_log[k].tag, wait_log[k].index, wait_log[k].condition, wait_log[k].value,
                                 word_history[wait_log[k].index][$]));
      end else begin
        logic [10:0] index;
        index = wait_log[k].index;
        for (int p = latest_check(k); p < word_history[index].size(); p++) begin
          if (condition_met(wait_log[k].condition, word_history[index][p], wait_log[k].value)) begin
            if (shown++ < 16)
              report_error($sformatf("wait tag 0x%04h index 0x%03h asleep, but the later word 0x%016h met it",
                                     wait_log[k].tag, index, word_history[index][p]));
            break;
          end
        end
      end
    end
  endfunction

endpackage
