`timescale 1ns/1ps

module fence_recheck_tb;

  import swe_pkg::*;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  real  core_period;

  // PORTS
  logic         ack_valid;
  logic [8:0]   ack_connection;
  logic [23:0]  ack_psn;
  logic         ack_reserved;
  logic         credit_return;
  logic         signal_valid;
  logic [111:0] signal_descriptor;
  logic         signal_ready;
  logic         wait_valid;
  logic [95:0]  wait_request;
  logic         wait_ready;
  logic         wake_valid;
  logic [95:0]  wake_data;
  logic [1:0]   wake_status;
  logic         wake_ready;
  logic         word_valid;
  logic [79:0]  word_data;
  logic [1:0]   word_status;
  logic         word_ready;
  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_address;
  logic [31:0]  csr_write_data;
  logic         csr_ack;
  logic [31:0]  csr_read_data;
  logic [15:0]  scan_out;

  assign wait_valid   = 1'b0;
  assign wait_request = '0;

  signal_wait_engine dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .ack_valid        (ack_valid),
    .ack_connection   (ack_connection),
    .ack_psn          (ack_psn),
    .ack_reserved     (ack_reserved),
    .credit_return    (credit_return),
    .signal_valid     (signal_valid),
    .signal_descriptor(signal_descriptor),
    .signal_ready     (signal_ready),
    .wait_valid       (wait_valid),
    .wait_request     (wait_request),
    .wait_ready       (wait_ready),
    .wake_valid       (wake_valid),
    .wake_data        (wake_data),
    .wake_status      (wake_status),
    .wake_ready       (wake_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_status      (word_status),
    .word_ready       (word_ready),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_address      (csr_address),
    .csr_write_data   (csr_write_data),
    .csr_ack          (csr_ack),
    .csr_read_data    (csr_read_data),
    .scan_in          (16'h0000),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_out         (scan_out)
  );

  // DRIVERS AND RECEIVERS
  transport_model u_transport (
    .clk           (core_clk),
    .ack_valid     (ack_valid),
    .ack_connection(ack_connection),
    .ack_psn       (ack_psn),
    .ack_reserved  (ack_reserved),
    .credit_return (credit_return)
  );

  stream_source #(.WIDTH(112)) u_descriptors (
    .clk  (core_clk),
    .valid(signal_valid),
    .data (signal_descriptor),
    .ready(signal_ready)
  );

  stream_sink u_wake_sink (
    .clk  (core_clk),
    .ready(wake_ready)
  );

  stream_sink u_word_sink (
    .clk  (core_clk),
    .ready(word_ready)
  );

  register_driver u_registers (
    .clk        (cfg_clk),
    .request    (csr_req),
    .write      (csr_write),
    .address    (csr_address),
    .write_data (csr_write_data),
    .acknowledge(csr_ack),
    .read_data  (csr_read_data)
  );

  // LIMITS
  localparam int RESET_EDGES    = 3;     // a reset acts at the third edge after its input falls
  localparam int RELEASE_LIMIT  = 100;   // taken to written through, for a descriptor passed on arrival
  localparam int RECHECK_CYCLES = 32;    // per descriptor of a run of equal PSNs, from the ack
  localparam int CREDIT_LIMIT   = 64;    // ack to credit with the east ports ready
  localparam int RELEASE_CYCLES = 2;     // added to the credit limit per signal released ahead
  localparam int HOLD_CYCLES    = 100;   // a descriptor that waits for an ack stays pending this long

  // RUN STATE
  bit     run_finished;
  bit     core_in_reset;
  int     initial_credits;
  longint acks_seen;
  longint ack_edge[CONNECTIONS];         // last edge that sampled an ack of each connection
  longint connection_acks[CONNECTIONS];
  longint descriptor_edge[$];            // edge that took each descriptor, by model id
  longint written_edge[$];               // edge of each descriptor's write-through, or -1
  longint request_edge;                  // first core edge that saw csr_req high
  bit     request_previous;

  // CREDITS
  typedef struct {
    longint      ack_edge;
    longint      deadline;
    logic [8:0]  connection;
    logic [23:0] psn;
    bit          late;
  } credit_entry;

  credit_entry credits_out[$];
  longint      longest_credit_lag;

  // RELEASE WATCHES
  // A watch names one descriptor and the last edge by which its
  // write-through must have left the word port.
  typedef struct {
    int    limit;
    string what;
  } put_plan;

  typedef struct {
    int     id;
    longint start;
    longint deadline;
    longint acks_at_start;
    string  what;
    bit     late;
    bit     closed;
  } watch_entry;

  put_plan    plans[$];
  watch_entry watches[$];
  longint     longest_release;
  string      longest_release_what;


  // CORE MONITOR
  always @(posedge core_clk) begin
    cycle++;
    if (!run_finished)
      monitor_core();
  end

  function automatic void monitor_core();
    if (cycle <= RESET_EDGES)
      return;
    u_transport.counting = 1'b1;
    if (core_in_reset && signal_ready === 1'b1 && wait_ready === 1'b1)
      core_in_reset = 1'b0;
    if (!core_in_reset && $isunknown({signal_ready, wait_ready, wake_valid, word_valid, credit_return}))
      report_error($sformatf("control output unknown: signal_ready %b wait_ready %b wake_valid %b word_valid %b credit_return %b",
                             signal_ready, wait_ready, wake_valid, word_valid, credit_return));

    // EAST TRANSFERS
    if (word_valid === 1'b1 && word_ready === 1'b1) begin
      if ($isunknown({word_status, word_data}))
        report_error("write-through with unknown bits");
      reference_model::note_word(word_data[WORD_INDEX_LSB +: INDEX_W], word_data[WORD_VALUE_LSB +: VALUE_W], word_status);
      foreach (written_edge[id])
        if (written_edge[id] < 0 && reference_model::signal_log[id].written)
          written_edge[id] = cycle;
    end
    if (wake_valid === 1'b1)
      report_error("wake-up with no wait request taken");
    check_watches();

    // CREDITS
    if (credit_return === 1'b1) begin
      if (initial_credits < ACK_SLOTS)
        initial_credits++;
      else
        return_credit();
    end
    check_credit_deadlines();

    // ACKS
    if (ack_valid === 1'b1) begin
      int releases;
      if (core_in_reset)
        report_error("ack sent before initialisation ended");
      releases = reference_model::releases_due();
      reference_model::note_ack(ack_connection, ack_psn);
      take_credit(releases);
      ack_edge[ack_connection] = cycle;
      connection_acks[ack_connection]++;
      acks_seen++;
    end

    // DESCRIPTORS
    if (signal_valid === 1'b1 && signal_ready === 1'b1) begin
      int      id;
      put_plan plan;
      plan.limit = 0;
      plan.what  = "";
      if (plans.size() > 0)
        plan = plans.pop_front();
      else
        report_error("descriptor taken with no plan");
      id = reference_model::note_descriptor(signal_descriptor[DESC_CONN_LSB +: CONN_W],
                                            signal_descriptor[DESC_PSN_LSB +: PSN_W],
                                            signal_descriptor[DESC_INDEX_LSB +: INDEX_W],
                                            signal_descriptor[DESC_OP_BIT],
                                            signal_descriptor[DESC_OPERAND_LSB +: VALUE_W]);
      descriptor_edge.push_back(cycle);
      written_edge.push_back(-1);
      if (plan.limit > 0)
        add_watch(id, cycle, cycle + plan.limit, plan.what);
    end

    // REGISTER PORT
    if (csr_req === 1'b1 && !request_previous)
      request_edge = cycle;
    request_previous = csr_req === 1'b1;
  endfunction

  // CREDITS
  // Credits carry no name, so each goes to the outstanding ack with the
  // earliest deadline. If any pairing meets every deadline, this one does.
  function automatic void take_credit(int releases);
    credit_entry entry;
    entry.ack_edge   = cycle;
    entry.deadline   = cycle + CREDIT_LIMIT + RELEASE_CYCLES * releases;
    entry.connection = ack_connection;
    entry.psn        = ack_psn;
    entry.late       = 1'b0;
    credits_out.push_back(entry);
  endfunction

  function automatic void return_credit();
    int pick;
    if (credits_out.size() == 0) begin
      report_error("credit returned with no ack in the buffer");
      return;
    end
    pick = 0;
    foreach (credits_out[k])
      if (credits_out[k].deadline < credits_out[pick].deadline)
        pick = k;
    if (cycle - credits_out[pick].ack_edge > longest_credit_lag)
      longest_credit_lag = cycle - credits_out[pick].ack_edge;
    credits_out.delete(pick);
  endfunction

  function automatic void check_credit_deadlines();
    foreach (credits_out[k]) begin
      if (credits_out[k].late || credits_out[k].deadline >= cycle)
        continue;
      credits_out[k].late = 1'b1;
      report_error($sformatf("credit for the ack of edge %0d (connection %0d PSN 0x%06h) not returned by edge %0d",
                             credits_out[k].ack_edge, credits_out[k].connection, credits_out[k].psn,
                             credits_out[k].deadline));
    end
  endfunction

  // WATCHES
  function automatic void add_watch(int id, longint start, longint deadline, string what);
    watch_entry entry;
    entry.id            = id;
    entry.start         = start;
    entry.deadline      = deadline;
    entry.acks_at_start = acks_seen;
    entry.what          = what;
    entry.late          = 1'b0;
    entry.closed        = 1'b0;
    watches.push_back(entry);
  endfunction

  function automatic void check_watches();
    foreach (watches[k]) begin
      reference_model::signal_entry entry;
      if (watches[k].closed)
        continue;
      entry = reference_model::signal_log[watches[k].id];
      if (entry.written) begin
        watches[k].closed = 1'b1;
        if (watches[k].late)
          $display("bench: %s: written through at last, %0d cycles after edge %0d", watches[k].what,
                   cycle - watches[k].start, watches[k].start);
        else if (cycle - watches[k].start > longest_release) begin
          longest_release      = cycle - watches[k].start;
          longest_release_what = watches[k].what;
        end
      end else if (cycle > watches[k].deadline && !watches[k].late) begin
        watches[k].late = 1'b1;
        report_error($sformatf("%s: descriptor on connection %0d PSN 0x%06h not written through by edge %0d, %0d cycles after edge %0d, in which %0d acks arrived",
                               watches[k].what, entry.connection, entry.psn, watches[k].deadline,
                               watches[k].deadline - watches[k].start, watches[k].start,
                               acks_seen - watches[k].acks_at_start));
      end
    end
  endfunction

  function automatic int open_watches();
    int count;
    count = 0;
    foreach (watches[k])
      count += int'(!watches[k].closed && !watches[k].late);
    return count;
  endfunction

  // TRAFFIC
  // Every descriptor is an add with an operand of its own, so a repeated,
  // reordered or lost release shows in the word of its index.
  function automatic void put(int connection, logic [23:0] psn, logic [10:0] index, int limit = 0, string what = "");
    logic [63:0] operand;
    put_plan     plan;
    operand = random64();
    if (operand == 0)
      operand = 64'd1;
    plan.limit = limit;
    plan.what  = what;
    plans.push_back(plan);
    u_descriptors.push(pack_descriptor(9'(connection), psn, index, OP_ADD, operand));
  endfunction

  // An ack with due d is sampled at edge d + 1 when it heads the queue.
  function automatic void ack_at(int connection, logic [23:0] psn, longint due);
    u_transport.push(9'(connection), psn, due);
  endfunction

  function automatic void ack_now(int connection, logic [23:0] psn);
    ack_at(connection, psn, cycle);
  endfunction

  // Connection c writes to word c of lane c mod 4, so no two connections
  // share an index.
  function automatic logic [10:0] index_of(int connection);
    return index_in_lane(connection % LANE_COUNT, 9'(connection));
  endfunction

  function automatic logic [23:0] base_psn(int connection);
    return 24'h40_0000 + 24'(connection) * 24'h1000;
  endfunction

  function automatic int bank_of(int connection);
    return connection % 4;
  endfunction

  // ACK STREAMS
  // Acks at one per cycle on connections 448 to 479, which are never in
  // use, so none of them posts a walk. A bank of -1 spreads them over all
  // four banks, less skip_bank.
  localparam int STREAM_NONE        = 0;
  localparam int STREAM_OTHER_BANKS = 1;
  localparam int STREAM_OWN_BANK    = 2;

  typedef struct {
    int          connection;
    logic [23:0] psn;
  } ack_item;

  int stream_serial;

  function automatic void stream_items(ref ack_item items[$], input int length, input int bank, input int skip_bank = -1);
    int k;
    k = 0;
    while (items.size() < length) begin
      ack_item item;
      item.connection = bank < 0 ? 448 + (k % 32) : 448 + 4 * (k % 8) + bank;
      item.psn        = 24'(stream_serial);
      k++;
      if (bank < 0 && bank_of(item.connection) == skip_bank)
        continue;
      stream_serial++;
      items.push_back(item);
    end
  endfunction

  function automatic void push_items(ack_item items[$], longint first_due);
    foreach (items[k])
      ack_at(items[k].connection, items[k].psn, first_due + k);
  endfunction

  // A stream around connection c: on the other three banks, or on c's own.
  function automatic void stream_around(ref ack_item items[$], input int connection, input int mode, input int length);
    if (mode == STREAM_OTHER_BANKS)
      stream_items(items, length, -1, bank_of(connection));
    else if (mode == STREAM_OWN_BANK)
      stream_items(items, length, bank_of(connection));
  endfunction

  function automatic string stream_name(int mode);
    case (mode)
      STREAM_OTHER_BANKS: return "acks on the other banks";
      STREAM_OWN_BANK:    return "acks on its own bank";
      default:            return "no other acks";
    endcase
  endfunction

  // TICKS AND SETTLING
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit inputs_idle();
    return u_descriptors.backlog() == 0 && u_transport.backlog() == 0
        && signal_valid !== 1'b1 && ack_valid !== 1'b1;
  endfunction

  task automatic settle(string what, int limit = 4000);
    int waited;
    int quiet;
    last_step = what;
    waited = 0;
    while (waited < limit && !inputs_idle()) begin
      tick();
      waited++;
    end
    while (waited < limit && (reference_model::releases_due() > 0 || open_watches() > 0)) begin
      tick();
      waited++;
    end
    quiet = 0;
    while (waited < limit && (quiet < 32 || credits_out.size() > 0)) begin
      tick();
      waited++;
      quiet = word_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (waited >= limit)
      report_error($sformatf("%s: not settled after %0d cycles, %0d inputs queued, %0d signals due, %0d credits out",
                             what, limit, u_descriptors.backlog() + u_transport.backlog(),
                             reference_model::releases_due(), credits_out.size()));
    reference_model::check_quiet();
    if (u_transport.credits != ACK_SLOTS)
      report_error($sformatf("%s: transport holds %0d credits when idle", what, u_transport.credits));
  endtask

  // A descriptor that waits for an ack must stay pending.
  task automatic hold_pending(int id, string what);
    tick(HOLD_CYCLES);
    if (reference_model::signal_log[id].written)
      report_error($sformatf("%s: descriptor on connection %0d PSN 0x%06h written through with no ack that passes it",
                             what, reference_model::signal_log[id].connection, reference_model::signal_log[id].psn));
  endtask

  // REGISTERS
  longint close_request_edge;            // first core edge that saw the last CLOSE write

  task automatic close_connection(int connection, output bit refused);
    logic [31:0] status;
    u_registers.write_register(REG_CLOSE, 32'(connection));
    close_request_edge = request_edge;
    u_registers.read(REG_CLOSE_STATUS, status);
    if (status[1] !== 1'b0)
      report_error($sformatf("close of connection %0d: CLOSE_STATUS 0x%08h shows the close pending after its acknowledge",
                             connection, status));
    refused = status[0];
  endtask

  task automatic check_free_slots(string what);
    u_registers.expect_read(REG_FREE_SLOTS, 32'(SLOTS - reference_model::signals_pending() - reference_model::open_lists()),
                            $sformatf("%s: free slots", what));
  endtask

  task automatic check_registers(string what);
    logic [31:0] value;
    for (int k = 0; k < 40; k++) begin
      u_registers.read(REG_STATUS, value);
      if (value === 32'h0000_001F)
        break;
    end
    if (value !== 32'h0000_001F)
      report_error($sformatf("%s: STATUS 0x%08h forty reads after settling, expected 0x0000001f", what, value));
    check_free_slots(what);
    u_registers.expect_read(REG_DROPPED_ACKS, 32'd0, $sformatf("%s: dropped acks", what));
    for (int lane = 0; lane < LANE_COUNT; lane++)
      u_registers.expect_read(REG_LANE_BASE + 12'(8 * lane + CNT_SIGNALS), 32'(reference_model::signals_written[lane]),
                              $sformatf("%s: lane %0d signals", what, lane));
  endtask

  // Each listed connection gets one descriptor and an ack ten PSNs past
  // it, so its list is in use and empty, and base + 10 is acknowledged.
  task automatic empty_lists(int connections[$], string what);
    foreach (connections[k]) begin
      put(connections[k], base_psn(connections[k]), index_of(connections[k]));
      ack_now(connections[k], base_psn(connections[k]) + 24'd10);
    end
    settle(what);
  endtask


  // DR-43: A RECHECK BEHIND A BUSY CONNECTION
  // Connection busy takes a descriptor and an ack every other cycle, each
  // ack passing one more descriptor, so an ack of busy is in the ack stage
  // every other cycle and its walks keep it in the walker. Each of its
  // enqueues posts a recheck of it. In the ahead variant busy's acks run 8
  // PSNs ahead, so its own descriptors are passed on arrival too and its
  // rechecks need walks. Meanwhile connection target, whose list is empty
  // and acknowledged ahead, gets three descriptors that are already passed.
  // Each must be written through within the release limit while the
  // stream runs on.
  localparam int BUSY_PAIRS = 300;
  localparam int BUSY_FLOOR = 40;        // acks of busy in a release limit, else the case is not reached

  task automatic busy_window(int busy, int target, string name);
    longint acks_before;
    int     waited;
    waited = 0;
    while (reference_model::connection_queue[target].size() == 0 && waited < 2000) begin
      tick();
      waited++;
    end
    acks_before = connection_acks[busy];
    tick(RELEASE_LIMIT);
    if (connection_acks[busy] - acks_before < BUSY_FLOOR)
      report_error($sformatf("%s: only %0d acks of connection %0d in the %0d cycles after the target's descriptor, so the case is not reached",
                             name, connection_acks[busy] - acks_before, busy, RELEASE_LIMIT));
  endtask

  task automatic busy_round(int busy, int target, bit ahead, string name);
    logic [23:0] busy_psn;
    logic [23:0] target_psn;
    logic [23:0] lead;
    logic [10:0] busy_index[LANE_COUNT];
    int          lag;
    longint      start;

    target_psn = base_psn(target);
    busy_psn   = base_psn(busy);
    lead       = ahead ? 24'd8 : 24'd0;
    lag        = ahead ? 2 : 16;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      busy_index[lane] = index_in_lane(lane, 9'(256 + busy));
    if (ahead)
      ack_now(busy, busy_psn + lead - 24'd1);
    empty_lists('{target}, {name, ": target list emptied"});
    last_step = name;

    fork
      busy_window(busy, target, name);
    join_none
    start = cycle;
    for (int k = 0; k < BUSY_PAIRS; k++)
      ack_at(busy, busy_psn + lead + 24'(k), start + 2 * k + 1 + lag);
    for (int k = 0; k < BUSY_PAIRS; k++) begin
      put(busy, busy_psn + 24'(k), busy_index[k % LANE_COUNT]);
      if (k == 40 || k == 130 || k == 220)
        put(target, target_psn + 24'(k / 40), index_of(target), RELEASE_LIMIT,
            $sformatf("%s, arrival after %0d pairs", name, k));
      tick(2);
    end
    settle({name, ": drained"});
  endtask

  task automatic test_dr43();
    busy_round(8, 12, 1'b0, "DR-43 bank 0, busy 8 below target 12");
    busy_round(28, 20, 1'b0, "DR-43 bank 0, busy 28 above target 20");
    busy_round(36, 41, 1'b0, "DR-43 banks 0 and 1, busy 36 below target 41");
    busy_round(47, 42, 1'b0, "DR-43 banks 3 and 2, busy 47 above target 42");
    busy_round(52, 56, 1'b1, "DR-43 bank 0, busy 52 ahead, below target 56");
    busy_round(68, 60, 1'b1, "DR-43 bank 0, busy 68 ahead, above target 60");
    busy_round(73, 78, 1'b1, "DR-43 banks 1 and 2, busy 73 ahead, below target 78");
    busy_round(87, 81, 1'b1, "DR-43 banks 3 and 1, busy 87 ahead, above target 81");
    check_registers("DR-43");
  endtask


  // RECHECK BESIDE AN ACK OF ITS CONNECTION
  // Connection c's list is in use and empty, acknowledged at base + 10.
  // Three descriptors follow back to back: base + 10, passed on arrival,
  // whose recheck needs a walk, then base + 11 and base + 12. An ack of
  // base + 11 passes the first two and starts the walker directly. It is
  // sampled at each offset from 3 edges before the first descriptor to 14
  // after it, so that it meets the recheck at every step of its side read
  // and of its walk.
  localparam int WALK_FIRST  = -3;
  localparam int WALK_LAST   = 14;
  localparam int LEAD_CYCLES = 30;       // stream acks ahead of the descriptors, which then outlasts the release limit

  task automatic walk_round(int connection, int offset, int mode, ref bit reached[int]);
    ack_item     items[$];
    logic [23:0] psn;
    longint      start;
    int          first;
    string       name;

    name  = $sformatf("recheck beside an ack, %s, ack at offset %0d", stream_name(mode), offset);
    psn   = base_psn(connection) + 24'd10;
    start = cycle;
    if (mode == STREAM_NONE) begin
      ack_at(connection, psn + 24'd1, start + LEAD_CYCLES + 1 + offset);
    end else begin
      stream_around(items, connection, mode, LEAD_CYCLES + RELEASE_LIMIT + 20);
      items[LEAD_CYCLES + 1 + offset].connection = connection;
      items[LEAD_CYCLES + 1 + offset].psn        = psn + 24'd1;
      push_items(items, start);
    end
    tick(LEAD_CYCLES);
    first = descriptor_edge.size();
    put(connection, psn, index_of(connection), RELEASE_LIMIT, name);
    put(connection, psn + 24'd1, index_of(connection));
    put(connection, psn + 24'd2, index_of(connection));
    settle(name);
    reached[int'(ack_edge[connection] - descriptor_edge[first])] = 1'b1;
    if (reference_model::connection_queue[connection].size() != 1)
      report_error($sformatf("%s: %0d descriptors of connection %0d pending, expected the one at 0x%06h",
                             name, reference_model::connection_queue[connection].size(), connection, psn + 24'd2));
    ack_now(connection, psn + 24'd2);
    settle({name, ": last descriptor"});
  endtask

  task automatic test_recheck_walk();
    int connections[$];
    int round;
    for (int k = 0; k < 3 * (WALK_LAST - WALK_FIRST + 1); k++)
      connections.push_back(100 + k);
    empty_lists(connections, "recheck beside an ack: lists emptied");
    round = 0;
    for (int mode = STREAM_NONE; mode <= STREAM_OWN_BANK; mode++) begin
      bit reached[int];
      for (int offset = WALK_FIRST; offset <= WALK_LAST; offset++)
        walk_round(connections[round++], offset, mode, reached);
      $display("bench: recheck beside an ack, %s: ack sampled at offsets%s from the first descriptor",
               stream_name(mode), offset_list(reached));
    end
    check_registers("recheck beside an ack");
  endtask


  // RECHECK BESIDE A CLOSE OF ITS CONNECTION
  // Connection c's list is in use and empty, acknowledged at base + 10. A
  // descriptor at base + 5, passed on arrival, is taken at each cycle of a
  // window around a close of c, so that the close meets its recheck at
  // every step from before its enqueue to after its release. With acks
  // streaming the release waits for a claimed cycle, so the window starts
  // earlier and is swept in steps of two cycles. The outcome must be one that the interface allows:
  //   refused: the descriptor was pending, and its recheck releases it
  //   done, descriptor still pending: the close came first, and the
  //     descriptor opened a new list that waits for an ack
  //   done, descriptor released: the close came after, and a descriptor at
  //     base + 3 then waits for a new ack, since ack seen was cleared
  localparam int CLOSE_DELAYS_QUIET  = 28;   // descriptor cycles after the aligning cfg_clk edge
  localparam int CLOSE_DELAYS_STREAM = 67;   // in steps of two

  task automatic close_round(int connection, int delay, int mode, ref int outcomes[3]);
    ack_item     items[$];
    logic [23:0] psn;
    int          id;
    bit          refused;
    string       name;

    name = $sformatf("recheck beside a close, %s, descriptor %0d cycles after the write starts", stream_name(mode), delay);
    last_step = name;
    psn = base_psn(connection) + 24'd5;
    @(negedge cfg_clk);
    if (mode != STREAM_NONE) begin
      stream_around(items, connection, mode, 300);
      push_items(items, cycle);
    end
    id = descriptor_edge.size();
    fork
      begin
        if (mode != STREAM_NONE)
          repeat (3) @(negedge cfg_clk);
        close_connection(connection, refused);
      end
      begin
        tick(delay);
        put(connection, psn, index_of(connection));
      end
    join
    tick(40);

    if (refused) begin
      outcomes[0]++;
      if (written_edge[id] >= 0 && written_edge[id] < close_request_edge)
        report_error($sformatf("%s: close of connection %0d refused, but its descriptor was written through at edge %0d, before the close reached the core at %0d",
                               name, connection, written_edge[id], close_request_edge));
    end else if (written_edge[id] >= 0) begin
      int reopened;
      outcomes[2]++;
      reference_model::note_close(9'(connection));
      reopened = descriptor_edge.size();
      put(connection, psn - 24'd2, index_of(connection));
      hold_pending(reopened, {name, ", reopened at or before the old PSN"});
      ack_now(connection, psn - 24'd2);
    end else begin
      outcomes[1]++;
      reference_model::note_close(9'(connection));
      reference_model::list_open[connection] = 1'b1;
      hold_pending(id, {name, ", close taken first"});
      ack_now(connection, psn);
    end
    settle(name);
  endtask

  task automatic test_recheck_close();
    int connections[$];
    int round;
    for (int k = 0; k < CLOSE_DELAYS_QUIET + 2 * CLOSE_DELAYS_STREAM; k++)
      connections.push_back(160 + k);
    empty_lists(connections, "recheck beside a close: lists emptied");
    round = 0;
    for (int mode = STREAM_NONE; mode <= STREAM_OWN_BANK; mode++) begin
      int outcomes[3];
      outcomes = '{0, 0, 0};
      for (int delay = 1; delay <= (mode == STREAM_NONE ? CLOSE_DELAYS_QUIET : CLOSE_DELAYS_STREAM);
           delay += mode == STREAM_NONE ? 1 : 2)
        close_round(connections[round++], delay, mode, outcomes);
      check_free_slots({"recheck beside a close, ", stream_name(mode)});
      $display("bench: recheck beside a close, %s: %0d refused, %0d taken before the descriptor, %0d after its release",
               stream_name(mode), outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[0] == 0)
        report_error($sformatf("recheck beside a close, %s: no close met the descriptor while it was pending", stream_name(mode)));
    end
    check_registers("recheck beside a close");
  endtask


  // RECHECKS UNDER A FULL ACK STREAM
  // Acks arrive at one per cycle for 720 cycles, spread over all four
  // banks or on one bank. Meanwhile a descriptor passed on arrival comes
  // on an emptied list of each bank in turn, the stream's bank first, 110
  // cycles apart, and then one on a connection whose first ack is in the
  // stream. Each must be written through within the release limit.
  localparam int STREAM_ACKS = 720;
  localparam int STREAM_GAP  = 110;

  task automatic stream_round(int stream_bank, int first, string name);
    ack_item items[$];
    int      targets[$];
    int      fresh;
    int      own;

    own = stream_bank < 0 ? 0 : stream_bank;
    for (int bank = 0; bank < 4; bank++)
      targets.push_back(first + (own + bank) % 4);
    fresh = first + 4 + own;
    empty_lists(targets, {name, ": lists emptied"});
    last_step = name;

    stream_items(items, STREAM_ACKS, stream_bank);
    items[4 * STREAM_GAP].connection = fresh;
    items[4 * STREAM_GAP].psn        = base_psn(fresh) + 24'd10;
    push_items(items, cycle);
    tick(STREAM_GAP / 2);
    foreach (targets[k]) begin
      put(targets[k], base_psn(targets[k]) + 24'd5, index_of(targets[k]), RELEASE_LIMIT,
          $sformatf("%s, emptied list of bank %0d", name, bank_of(targets[k])));
      tick(STREAM_GAP);
    end
    tick(STREAM_GAP / 2);
    put(fresh, base_psn(fresh) + 24'd5, index_of(fresh), RELEASE_LIMIT,
        $sformatf("%s, first descriptor of bank %0d", name, bank_of(fresh)));
    tick(STREAM_GAP);
    if (u_transport.backlog() == 0)
      report_error($sformatf("%s: the stream ended before the last release limit", name));
    settle({name, ": drained"});
  endtask

  // Twelve descriptors passed on arrival on emptied lists of all four
  // banks, taken back to back, so that rechecks wait for one another. With
  // no other acks each is held to the release limit. Under a full stream
  // every one needs a claimed cycle, which the interface does not bound
  // for many at once, so they need only be released, each once.
  localparam int BURST = 12;

  task automatic burst_round(int first, bit stream, string name);
    ack_item items[$];
    int      targets[$];
    for (int k = 0; k < BURST; k++)
      targets.push_back(first + k);
    empty_lists(targets, {name, ": lists emptied"});
    last_step = name;
    if (stream) begin
      stream_items(items, STREAM_ACKS, -1);
      push_items(items, cycle);
      tick(STREAM_GAP / 2);
    end
    foreach (targets[k])
      put(targets[k], base_psn(targets[k]) + 24'd5, index_of(targets[k]), stream ? 0 : RELEASE_LIMIT,
          $sformatf("%s, connection %0d", name, targets[k]));
    settle(name);
  endtask

  task automatic test_full_stream();
    stream_round(-1, 240, "full stream on all four banks");
    stream_round(1, 248, "full stream on bank 1");
    stream_round(2, 256, "full stream on bank 2");
    burst_round(264, 1'b0, "burst of rechecks, no other acks");
    burst_round(276, 1'b1, "burst of rechecks, full stream on all four banks");
    check_registers("full stream");
  endtask


  // PASSED ON ARRIVAL ONTO AN EMPTIED LIST
  // Connection c has descriptors pending from base. An ack of base + 10
  // releases them and empties the list, and a descriptor at base + 5 is
  // taken at each offset from 2 edges before that ack to 12 after it, so
  // that its enqueue and recheck meet the walk, its stop write and the
  // emptied record at every step. Then the first descriptor of a
  // connection never used, from 0 to 6 edges after its first ack.
  localparam int EMPTIED_FIRST = -2;
  localparam int EMPTIED_LAST  = 12;

  task automatic emptied_round(int connection, int offset, int mode, bit fresh, ref bit reached[int]);
    ack_item     items[$];
    logic [23:0] psn;
    longint      start;
    int          id;
    string       name;

    name = fresh ? string'("first descriptor") : string'("emptied list");
    name = $sformatf("%s, %s, descriptor at offset %0d", name, stream_name(mode), offset);
    last_step = name;
    psn   = base_psn(connection) + 24'd10;
    start = cycle;
    if (mode == STREAM_NONE) begin
      ack_at(connection, psn, start + LEAD_CYCLES + 1 - offset);
    end else begin
      stream_around(items, connection, mode, LEAD_CYCLES + RELEASE_LIMIT + 20);
      items[LEAD_CYCLES + 1 - offset].connection = connection;
      items[LEAD_CYCLES + 1 - offset].psn        = psn;
      push_items(items, start);
    end
    tick(LEAD_CYCLES);
    id = descriptor_edge.size();
    put(connection, psn - 24'd5, index_of(connection), RELEASE_LIMIT, name);
    settle(name);
    reached[int'(descriptor_edge[id] - ack_edge[connection])] = 1'b1;
  endtask

  function automatic string offset_list(bit reached[int]);
    string text;
    text = "";
    foreach (reached[offset])
      text = {text, $sformatf(" %0d", offset)};
    return text;
  endfunction

  // The list is emptied and acknowledged at base + 10, and a descriptor at
  // base + 15, not yet passed, is taken while an ack of base + 15 arrives
  // from 3 edges before it to 12 after it. The ack finds an empty list and
  // writes its PSN to the table, so the descriptor's side read meets that
  // write in every cycle of its read. Whichever sees the other, the
  // descriptor must be released.
  localparam int BESIDE_FIRST = -3;
  localparam int BESIDE_LAST  = 12;

  task automatic beside_round(int connection, int offset, int mode, ref bit reached[int]);
    ack_item     items[$];
    logic [23:0] psn;
    longint      start;
    int          id;
    string       name;

    name = $sformatf("ack beside the enqueue, %s, ack at offset %0d", stream_name(mode), offset);
    last_step = name;
    psn   = base_psn(connection) + 24'd15;
    start = cycle;
    if (mode == STREAM_NONE) begin
      ack_at(connection, psn, start + LEAD_CYCLES + 1 + offset);
    end else begin
      stream_around(items, connection, mode, LEAD_CYCLES + RELEASE_LIMIT + 20);
      items[LEAD_CYCLES + 1 + offset].connection = connection;
      items[LEAD_CYCLES + 1 + offset].psn        = psn;
      push_items(items, start);
    end
    tick(LEAD_CYCLES);
    id = descriptor_edge.size();
    put(connection, psn, index_of(connection), RELEASE_LIMIT, name);
    settle(name);
    reached[int'(ack_edge[connection] - descriptor_edge[id])] = 1'b1;
  endtask

  // The first ack of a connection c that is not in use meets a table write
  // on its bank, so it waits in the walk list as a write of its own: the
  // stop of a walk of w, which releases four descriptors, or the first
  // enqueue of f. The first descriptor of c, passed by that ack, is taken
  // in the next cycle, or in the cycle after f's, and its recheck must not
  // take the older record for the newest.
  localparam int STOP_LAST    = 12;      // c's ack from 0 to this many edges after w's
  localparam int ENQUEUE_SPAN = 3;       // f's descriptor from this many edges before c's ack to after it

  task automatic writeback_round(int connection, int partner, int offset, bit enqueue, ref bit reached[int]);
    longint start;
    int     first;
    string  name;

    name = enqueue ? string'("first ack beside a first enqueue") : string'("first ack beside a walk's stop");
    name = $sformatf("%s, offset %0d", name, offset);
    last_step = name;
    start = cycle;
    first = descriptor_edge.size();
    if (enqueue) begin
      ack_at(connection, base_psn(connection) + 24'd10, start + LEAD_CYCLES);
      tick(LEAD_CYCLES + offset);
      put(partner, base_psn(partner), index_of(partner));
      if (offset < 1)
        tick(1 - offset);
    end else begin
      ack_at(partner, base_psn(partner) + 24'd3, start + LEAD_CYCLES);
      ack_at(connection, base_psn(connection) + 24'd10, start + LEAD_CYCLES + offset);
      tick(LEAD_CYCLES + offset + 1);
    end
    put(connection, base_psn(connection) + 24'd5, index_of(connection), RELEASE_LIMIT, name);
    settle(name);
    if (enqueue)
      reached[int'(descriptor_edge[first] - ack_edge[connection])] = 1'b1;
    else
      reached[int'(ack_edge[connection] - ack_edge[partner])] = 1'b1;
    if (enqueue) begin
      ack_now(partner, base_psn(partner));
      settle({name, ": partner acknowledged"});
    end
  endtask

  task automatic writeback_rounds();
    int round;
    bit reached[int];
    round = 0;
    for (int offset = 0; offset <= STOP_LAST; offset++) begin
      int partner;
      partner = 428 + round;
      for (int k = 0; k < 4; k++)
        put(partner, base_psn(partner) + 24'(k), index_of(partner));
      settle("first ack beside a walk's stop: descriptors pending");
      writeback_round(408 + round, partner, offset, 1'b0, reached);
      round++;
    end
    $display("bench: first ack beside a walk's stop: ack sampled at offsets%s from the walk's ack", offset_list(reached));
    reached.delete();
    for (int offset = -ENQUEUE_SPAN; offset <= ENQUEUE_SPAN; offset++) begin
      writeback_round(408 + round, 428 + round, offset, 1'b1, reached);
      round++;
    end
    $display("bench: first ack beside a first enqueue: enqueue taken at offsets%s from the ack", offset_list(reached));
  endtask

  task automatic test_emptied();
    int connection;
    connection = 300;
    for (int mode = STREAM_NONE; mode <= STREAM_OWN_BANK; mode++) begin
      int connections[$];
      bit reached[int];
      for (int offset = EMPTIED_FIRST; offset <= EMPTIED_LAST; offset++)
        connections.push_back(connection + offset - EMPTIED_FIRST);
      foreach (connections[k])
        for (int j = 0; j <= k % 3; j++)
          put(connections[k], base_psn(connections[k]) + 24'(j), index_of(connections[k]));
      settle("emptied list: descriptors pending");
      foreach (connections[k])
        emptied_round(connections[k], EMPTIED_FIRST + k, mode, 1'b0, reached);
      $display("bench: emptied list, %s: descriptor taken at offsets%s from the ack", stream_name(mode), offset_list(reached));
      connection += EMPTIED_LAST - EMPTIED_FIRST + 1;
    end
    for (int mode = STREAM_NONE; mode <= STREAM_OTHER_BANKS; mode++) begin
      bit reached[int];
      for (int offset = 0; offset <= 6; offset++)
        emptied_round(connection++, offset, mode, 1'b1, reached);
      $display("bench: first descriptor, %s: taken at offsets%s from the first ack", stream_name(mode), offset_list(reached));
    end
    connection = 360;
    for (int mode = STREAM_NONE; mode <= STREAM_OWN_BANK; mode++) begin
      int connections[$];
      bit reached[int];
      for (int offset = BESIDE_FIRST; offset <= BESIDE_LAST; offset++)
        connections.push_back(connection++);
      empty_lists(connections, "ack beside the enqueue: lists emptied");
      foreach (connections[k])
        beside_round(connections[k], BESIDE_FIRST + k, mode, reached);
      $display("bench: ack beside the enqueue, %s: ack sampled at offsets%s from the descriptor",
               stream_name(mode), offset_list(reached));
    end
    writeback_rounds();
    check_registers("emptied list");
  endtask


  // DR-12: EQUAL PSNS
  // An ack whose PSN equals a descriptor's passes it. With n descriptors at
  // that PSN the ack's walk releases the first and rechecks release the
  // rest, the last within 32 n cycles of the ack. A descriptor one PSN
  // later stays pending until its own ack.
  task automatic equal_round(int connection, int count, int mode, bit with_ack,
                             int later_delay = -1, logic [23:0] later_step = 24'd1);
    ack_item     items[$];
    logic [23:0] psn;
    longint      acked;
    int          first;
    int          waited;
    string       name;

    name = $sformatf("DR-12, %0d at one PSN, %s", count, stream_name(mode));
    if (with_ack)
      name = {name, ", arriving with the ack"};
    if (later_delay >= 0)
      name = {name, $sformatf(", ack of PSN + %0d after %0d cycles", later_step, later_delay)};
    last_step = name;
    psn   = base_psn(connection);
    first = descriptor_edge.size();
    ack_now(connection, psn - 24'd1);
    if (!with_ack) begin
      for (int k = 0; k < count; k++)
        put(connection, psn, index_of(connection));
      put(connection, psn + 24'd1, index_of(connection));
      settle({name, ": pending"});
    end
    last_step = name;
    if (mode == STREAM_NONE) begin
      ack_now(connection, psn);
    end else begin
      stream_around(items, connection, mode, 300);
      items[LEAD_CYCLES].connection = connection;
      items[LEAD_CYCLES].psn        = psn;
      push_items(items, cycle);
    end
    if (with_ack) begin
      for (int k = 0; k < count; k++)
        put(connection, psn, index_of(connection));
      put(connection, psn + 24'd1, index_of(connection));
    end

    waited = 0;
    while ((reference_model::acked_psn[connection] != psn || descriptor_edge.size() < first + count + 1) && waited < 1000) begin
      tick();
      waited++;
    end
    acked = ack_edge[connection];
    if (descriptor_edge[first + count - 1] > acked)
      acked = descriptor_edge[first + count - 1];
    for (int k = 0; k < count; k++)
      add_watch(first + k, acked, acked + RECHECK_CYCLES * count, $sformatf("%s, descriptor %0d", name, k));
    if (later_delay >= 0) begin
      ack_at(connection, psn + later_step, acked + later_delay - 1);
      settle(name);
      return;
    end
    settle(name);
    hold_pending(first + count, {name, ", next PSN"});
    ack_now(connection, psn + 24'd1);
    settle({name, ": next PSN acknowledged"});
  endtask

  // Twenty connections with two descriptors at one PSN each get their
  // acks back to back, so that twenty walks stop on an equal PSN at once.
  task automatic equal_burst(int first, int connections);
    int first_id;
    int waited;
    last_step = "DR-12, twenty runs at once";
    for (int c = first; c < first + connections; c++) begin
      ack_now(c, base_psn(c) - 24'd1);
      put(c, base_psn(c), index_of(c));
      put(c, base_psn(c), index_of(c));
    end
    settle("DR-12, twenty runs at once: pending");
    first_id = descriptor_edge.size() - 2 * connections;
    for (int c = first; c < first + connections; c++)
      ack_now(c, base_psn(c));
    waited = 0;
    while (reference_model::acked_psn[first + connections - 1] != base_psn(first + connections - 1) && waited < 200) begin
      tick();
      waited++;
    end
    for (int k = 0; k < 2 * connections; k++) begin
      int c;
      c = first + k / 2;
      add_watch(first_id + k, ack_edge[c], ack_edge[c] + 2 * RECHECK_CYCLES,
                $sformatf("DR-12, twenty runs at once, connection %0d descriptor %0d", c, k % 2));
    end
    settle("DR-12, twenty runs at once");
  endtask

  // While the second walk of a run of three waits, twelve descriptors
  // passed on arrival come on other connections from 56 cycles after the
  // ack, one per cycle, so that their rechecks meet the run's recheck.
  task automatic equal_beside_enqueues(int connection, int first_target);
    int targets[$];
    int first_id;
    int waited;
    string name;
    name = "DR-12, run of three beside enqueue rechecks";
    for (int k = 0; k < 12; k++)
      targets.push_back(first_target + k);
    empty_lists(targets, {name, ": lists emptied"});
    ack_now(connection, base_psn(connection) - 24'd1);
    for (int k = 0; k < 3; k++)
      put(connection, base_psn(connection), index_of(connection));
    settle({name, ": pending"});
    first_id = descriptor_edge.size() - 3;
    last_step = name;
    ack_now(connection, base_psn(connection));
    waited = 0;
    while (reference_model::acked_psn[connection] != base_psn(connection) && waited < 200) begin
      tick();
      waited++;
    end
    for (int k = 0; k < 3; k++)
      add_watch(first_id + k, ack_edge[connection], ack_edge[connection] + 3 * RECHECK_CYCLES,
                $sformatf("%s, descriptor %0d", name, k));
    while (cycle < ack_edge[connection] + 55)
      tick();
    foreach (targets[k])
      put(targets[k], base_psn(targets[k]) + 24'd5, index_of(targets[k]), RELEASE_LIMIT,
          $sformatf("%s, connection %0d", name, targets[k]));
    settle(name);
  endtask

  task automatic test_dr12();
    equal_round(320, 1, STREAM_NONE, 1'b0);
    equal_round(321, 3, STREAM_NONE, 1'b0);
    equal_round(322, 3, STREAM_NONE, 1'b1);
    equal_round(323, 3, STREAM_OTHER_BANKS, 1'b0);
    equal_round(324, 3, STREAM_OWN_BANK, 1'b0);
    equal_round(325, 1, STREAM_OWN_BANK, 1'b0);
    equal_round(326, 3, STREAM_NONE, 1'b0, 20);
    equal_round(327, 3, STREAM_NONE, 1'b0, 60);
    equal_round(328, 3, STREAM_NONE, 1'b0, 64);
    equal_round(329, 3, STREAM_NONE, 1'b0, 68);
    equal_round(330, 3, STREAM_NONE, 1'b0, 90);
    equal_round(331, 3, STREAM_NONE, 1'b0, 70, 24'd64);
    equal_burst(340, 20);
    equal_beside_enqueues(360, 361);
    check_registers("DR-12");
  endtask


  // RUN CONTROL
  task automatic run_test(string test);
    initial_reset();
    $display("bench: test %s, core_clk %0.3f ns", test, core_period);
    case (test)
      "dr43":          test_dr43();
      "recheck_walk":  test_recheck_walk();
      "recheck_close": test_recheck_close();
      "full_stream":   test_full_stream();
      "emptied":       test_emptied();
      "dr12":          test_dr12();
      default: report_error($sformatf("no test named %s", test));
    endcase
  endtask

  task automatic initial_reset();
    int waited;
    fork
      begin
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        tick(12);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    waited = 0;
    while ((core_in_reset || initial_credits < ACK_SLOTS) && waited < 600) begin
      tick();
      waited++;
    end
    if (core_in_reset || initial_credits < ACK_SLOTS)
      report_error($sformatf("initialisation did not end: readies %b %b, %0d credits", signal_ready, wait_ready, initial_credits));
  endtask

  function automatic void finish_run(string test);
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("bench: longest release of a watched descriptor %0d cycles (%s), longest ack to credit %0d cycles",
             longest_release, longest_release_what, longest_credit_lag);
    if (credits_out.size() > 0)
      report_error($sformatf("%0d credits still out at the end of the run", credits_out.size()));
    if (error_count > 0)
      $display("BENCH FAIL: test %s, %0d errors", test, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // CLOCK GENERATION
  initial begin
    core_period = 0.8;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // RUN
  string  test_name;
  longint watchdog_limit;

  initial begin
    int seed;
    test_name = "dr43";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);

    cycle              = 0;
    last_step          = "start";
    error_count        = 0;
    error_limit        = 40;
    run_finished       = 1'b0;
    core_rst_n         = 1'b0;
    cfg_rst_n          = 1'b0;
    core_in_reset      = 1'b1;
    initial_credits    = 0;
    acks_seen          = 0;
    request_edge       = 0;
    request_previous   = 1'b0;
    longest_credit_lag = 0;
    longest_release    = 0;
    longest_release_what = "none";
    stream_serial        = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      ack_edge[c]        = -1;
      connection_acks[c] = 0;
    end
    u_wake_sink.always_ready();
    u_word_sink.always_ready();
    reference_model::strict_timing = 1'b0;
    reference_model::settle_cycles = 400;
    reference_model::clear();

    watchdog_limit = 60000;
    run_test(test_name);
    finish_run(test_name);
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (!run_finished && cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run(test_name);
    end
  end

endmodule
