`timescale 1ns/1ps

`include "bench_pkg.sv"
`include "reference_model.sv"
`include "stream_source.sv"
`include "stream_sink.sv"
`include "transport_model.sv"
`include "register_driver.sv"

module signal_wait_engine_tb;

  import swe_pkg::*;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  real  core_period;
  real  cfg_period;
  real  cfg_phase;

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
  logic [15:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_out;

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
    .scan_in          (scan_in),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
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

  stream_source #(.WIDTH(96)) u_waits (
    .clk  (core_clk),
    .valid(wait_valid),
    .data (wait_request),
    .ready(wait_ready)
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

  // RUN STATE
  localparam int RESET_EDGES    = 3;     // a reset acts at the third edge after its input falls
  localparam int READY_EARLIEST = 256;
  localparam int READY_LATEST   = 264;
  localparam int CREDIT_DELAY   = 4;     // ack sampled at edge 0, credit seen at edge 4
  localparam int CREDIT_LIMIT   = 64;    // ack to credit with the east ports ready
  localparam int SHARE_LIMIT    = 96;    // ack to a passed signal's write-through, other traffic aside
  localparam int RELEASE_CYCLES = 2;     // added to the limit per signal that earlier walks release
  localparam int INTAKE_SLOTS   = 4;     // free slots the intake keeps in hand
  localparam int IDLE_EDGES     = 16;    // quiet edges before an ack into an idle block
  localparam int ACK_DEFERRED  = -2;    // ack held until the test releases it
  localparam int ACK_NONE      = -1;    // no ack of its own

  bit     run_finished;
  bit     checking;                      // the first core reset has acted
  bit     core_in_reset;                 // from the input falling until both readies rise
  longint core_fall_cycle;
  longint core_rise_cycle;               // -1 while the input is low
  bit     signal_ready_risen;
  bit     wait_ready_risen;
  bit     late_reported;
  int     credit_state;                  // 0 before the first credit, 1 in the first run, 2 after
  int     credit_run;

  bit     cfg_checking;
  bit     cfg_in_reset;
  longint cfg_cycle;
  longint cfg_fall_cycle;
  bit     csr_ack_previous;
  bit     csr_ack_cfg_previous;
  bit     csr_req_cfg_previous;
  longint request_edge;                  // cfg_clk edge that first saw csr_req high
  longint release_edge;
  bit     request_timed;
  bit     release_timed;
  bit     after_cfg_reset;
  longint csr_ack_rise_cycle;            // core_clk cycle of the last csr_ack rise

  // EAST PORT HOLD CHECK
  bit           wake_waiting;
  logic [97:0]  wake_held;
  bit           word_waiting;
  logic [81:0]  word_held;
  bit           wake_valid_previous;
  longint       wake_rise_edge;
  longint       last_ack_edge;

  // CREDIT TIMING
  localparam longint NO_DEADLINE = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint      ack_edge;               // edge that sampled the ack
    longint      deadline;               // last edge for its credit
    int          releases_ahead;         // signals passed and not yet written through
    bit          exact;                  // due at the fourth edge
    bit          held;                   // met east back-pressure
    bit          late;                   // already reported
    logic [8:0]  connection;
    logic [23:0] psn;
  } credit_entry;

  credit_entry credits_out[$];           // acks whose credit is still out
  bit     exact_credits;                 // the test checks acks into an idle block exactly
  bit     east_held;                     // an east port was not ready since traffic last stopped
  longint east_clear_edge;
  longint last_busy_edge;
  longint last_credit_edge;
  bit     close_in_flight;
  longint late_credits;
  longint latest_late_lag;
  longint credits_exact;
  longint credits_prompt;
  longint credits_held;
  longint longest_prompt_lag;
  longint longest_held_lag;
  longint longest_after_clear;
  longint acks_dropped;
  longint baseline_dropped;

  // TRAFFIC BOOKKEEPING
  typedef struct {
    logic [8:0]  connection;
    logic [23:0] ack_psn;
    int          ack_delay;
  } put_plan;

  put_plan     descriptor_plans[$];
  bit          tag_queued[65536];
  int          tag_next;
  logic [23:0] next_psn[CONNECTIONS];
  logic [23:0] deferred_acks[CONNECTIONS][$];
  logic [63:0] added_total[INDICES];
  logic [63:0] last_set[INDICES];
  bit          has_set[INDICES];
  int          recent_adds[LANE_COUNT][$];  // indices of recent adds, by lane
  longint      operand_sequence;
  longint      last_opening_edge;         // last descriptor that opened a connection's list
  int          descriptor_run;            // edges in a row with a descriptor taken

  // TRAFFIC SETTINGS
  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_UNIFORM,
    TRAFFIC_SHARED_BANK,
    TRAFFIC_ONE_PACKET,
    TRAFFIC_RANDOM
  } traffic_kind;

  traffic_kind traffic_mode;
  bit          waits_on;
  bit          descriptors_on;
  int          ack_delay;
  int          bank_connection;
  int          one_packet_connections[8];
  int          one_packet_turn;
  int          random_first_connection;
  int          random_connection_count;
  int          random_ack_delay_limit;
  int          equal_percent;
  int          coalesce_percent;
  int          stale_percent;
  int          invalid_percent;
  int          loose_wait_percent;
  bit          reserved_bits;
  int          index_first;
  int          index_count;
  bit          rotate_lanes;              // put k and wait k go to lane k mod 4
  int          put_turn;
  int          wait_turn;
  int          sleeper_percent;           // waits that are never met
  int          open_next;                 // uniform puts open connections in turn up to here
  int          sleepers[LANE_COUNT];

  // RATE WINDOWS
  // The workload measures its steady window in window 0 and its other phases
  // in 1 to 3. Directed cases use 1 to 3 for their own rates.
  localparam int EVENT_ACK        = 0;
  localparam int EVENT_SIGNAL     = 1;
  localparam int EVENT_WAIT       = 2;
  localparam int EVENT_DESCRIPTOR = 3;
  localparam int EVENT_WAKE       = 4;
  localparam int EVENT_KINDS      = 5;
  localparam int STALL_CREDIT     = 0;    // an ack is due and the transport holds no credit
  localparam int STALL_SIGNAL     = 1;    // a descriptor is offered and signal_ready is low
  localparam int STALL_WAIT       = 2;    // a wait request is offered and wait_ready is low

  bit     window_open[4];
  longint window_events[4][EVENT_KINDS];
  longint window_first[4][EVENT_KINDS];
  longint window_last[4][EVENT_KINDS];
  longint window_stalls[4][3];
  longint window_start_cycle;
  longint window_end_cycle;
  int     last_word_lane;
  longint rotation_steps;                 // write-throughs to the lane after the one before

  // REVIEW CASE PROBES
  bit     review_recording;              // keep the edges of acks and credits
  bit     review_ack_seen[longint];
  int     review_ack_connection[longint];
  bit     review_credit_seen[longint];
  longint part_longest_lag;              // longest ack to credit in the current part
  bit     walk_allowance;                // the credit limit grows with the releases ahead
  int     releases_ahead;
  longint part_least_margin;             // least of limit less lag over prompt credits
  longint margin_ack_edge;
  longint margin_lag;
  int     margin_releases;
  int     longest_lag_releases;          // releases ahead of the ack with the longest lag
  bit     dry_watched[CONNECTIONS];
  longint dry_acks;
  int     dry_fewest;                    // fewest unpassed descriptors left behind an ack
  longint request_core_edge;             // first core edge that sampled csr_req high
  bit     csr_req_core_previous;
  bit     close_behind_release;          // the next close waits for a release held at the east port, so csr_ack is not timed
  longint ready_rise_edge;               // edge at which signal_ready was last seen rising
  longint ignored_ack_edges[$];          // acks presented in reset or initialisation
  int     watched_connection;            // connection whose next ack is timed
  longint watched_ack_edge;
  int     watched_releases;              // signals passed and not yet written through at that ack

  // COUNTER BASELINES
  longint baseline_signals[LANE_COUNT];
  longint baseline_waits[LANE_COUNT];
  longint baseline_wakes[LANE_COUNT];
  longint baseline_rejects[LANE_COUNT];


  // START
  function automatic void clear_traffic_state();
    descriptor_plans.delete();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      recent_adds[lane].delete();
    for (int t = 0; t < 65536; t++)
      tag_queued[t] = 1'b0;
    for (int c = 0; c < CONNECTIONS; c++)
      deferred_acks[c].delete();
    for (int i = 0; i < INDICES; i++) begin
      added_total[i] = '0;
      last_set[i]    = '0;
      has_set[i]     = 1'b0;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      baseline_signals[lane] = 0;
      baseline_waits[lane]   = 0;
      baseline_wakes[lane]   = 0;
      baseline_rejects[lane] = 0;
      sleepers[lane]         = 0;
    end
    credits_out.delete();
    east_held        = 1'b0;
    acks_dropped     = 0;
    baseline_dropped = 0;
  endfunction

  function automatic void start_bench(int seed);
    cycle          = 0;
    last_step      = "start";
    error_count    = 0;
    error_limit    = 40;
    run_finished   = 1'b0;
    core_rst_n     = 1'b0;
    cfg_rst_n      = 1'b0;
    scan_in        = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;

    checking           = 1'b0;
    core_in_reset      = 1'b1;
    core_fall_cycle    = 0;
    core_rise_cycle    = -1;
    signal_ready_risen = 1'b0;
    wait_ready_risen   = 1'b0;
    late_reported      = 1'b0;
    credit_state       = 0;
    credit_run         = 0;
    cfg_checking       = 1'b0;
    cfg_in_reset       = 1'b1;
    cfg_cycle          = 0;
    cfg_fall_cycle     = 0;
    csr_ack_previous   = 1'b0;
    csr_ack_cfg_previous = 1'b0;
    csr_req_cfg_previous = 1'b0;
    request_edge         = 0;
    release_edge         = 0;
    request_timed        = 1'b0;
    release_timed        = 1'b0;
    after_cfg_reset      = 1'b0;
    csr_ack_rise_cycle = 0;
    wake_waiting        = 1'b0;
    word_waiting        = 1'b0;
    wake_held           = '0;
    word_held           = '0;
    wake_valid_previous = 1'b0;
    wake_rise_edge      = 0;
    last_ack_edge       = 0;
    exact_credits       = 1'b0;
    east_clear_edge     = 0;
    last_busy_edge      = 0;
    last_credit_edge    = 0;
    close_in_flight     = 1'b0;
    late_credits        = 0;
    latest_late_lag     = 0;
    credits_exact       = 0;
    credits_prompt      = 0;
    credits_held        = 0;
    longest_prompt_lag  = 0;
    longest_held_lag    = 0;
    longest_after_clear = 0;
    review_recording    = 1'b0;
    part_longest_lag    = 0;
    walk_allowance      = 1'b0;
    releases_ahead      = 0;
    part_least_margin   = NO_DEADLINE;
    dry_acks            = 0;
    dry_fewest          = 0;
    request_core_edge   = 0;
    csr_req_core_previous = 1'b0;
    close_behind_release  = 1'b0;
    ready_rise_edge       = 0;
    watched_connection    = -1;
    watched_ack_edge      = -1;
    watched_releases      = 0;
    ignored_ack_edges.delete();
    for (int c = 0; c < CONNECTIONS; c++)
      dry_watched[c] = 1'b0;

    traffic_mode            = TRAFFIC_OFF;
    waits_on                = 1'b0;
    descriptors_on          = 1'b1;
    ack_delay                = 48;
    bank_connection         = 0;
    one_packet_turn         = 0;
    random_first_connection = 0;
    random_connection_count = CONNECTIONS;
    random_ack_delay_limit       = 64;
    equal_percent           = 0;
    coalesce_percent        = 0;
    stale_percent           = 0;
    invalid_percent         = 0;
    loose_wait_percent      = 0;
    reserved_bits           = 1'b0;
    index_first             = 0;
    index_count             = INDICES;
    rotate_lanes            = 1'b0;
    put_turn                = 0;
    wait_turn               = 0;
    sleeper_percent         = 0;
    open_next               = CONNECTIONS;
    operand_sequence        = 1;
    last_opening_edge       = 0;
    descriptor_run          = 0;
    tag_next                = 0;
    for (int k = 0; k < 8; k++)
      one_packet_connections[k] = 3 + 65 * k;
    for (int c = 0; c < CONNECTIONS; c++)
      next_psn[c] = 24'(random64());
    for (int w = 0; w < 4; w++) begin
      window_open[w] = 1'b0;
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        window_events[w][kind] = 0;
        window_first[w][kind]  = 0;
        window_last[w][kind]   = 0;
      end
      for (int kind = 0; kind < 3; kind++)
        window_stalls[w][kind] = 0;
    end
    window_start_cycle = 0;
    window_end_cycle   = 0;
    last_word_lane     = 0;
    rotation_steps     = 0;

    u_descriptors.seed(seed * 3 + 1);
    u_waits.seed(seed * 5 + 2);
    u_wake_sink.seed(seed * 7 + 3);
    u_word_sink.seed(seed * 11 + 4);
    u_wake_sink.always_ready();
    u_word_sink.always_ready();
    reference_model::strict_timing = 1'b0;
    reference_model::settle_cycles = 400;
    reference_model::clear();
    clear_traffic_state();
  endfunction

  // CORE MONITOR
  always @(posedge core_clk) begin
    cycle++;
    if (!run_finished)
      monitor_core();
  end

  function automatic void monitor_core();
    bit     effect;
    bit     live;
    longint since_rise;

    // RESET AND INITIALISATION
    effect = core_in_reset && cycle > core_fall_cycle + RESET_EDGES;
    since_rise = core_rise_cycle < 0 ? -1 : cycle - 1 - core_rise_cycle;
    if (effect) begin
      checking = 1'b1;
      u_transport.counting = 1'b1;
      if (wake_valid !== 1'b0 || word_valid !== 1'b0)
        report_error($sformatf("wake_valid %b word_valid %b in reset or initialisation", wake_valid, word_valid));
      if (since_rise < READY_EARLIEST) begin
        if (signal_ready !== 1'b0 || wait_ready !== 1'b0 || credit_return !== 1'b0)
          report_error($sformatf("signal_ready %b wait_ready %b credit_return %b in reset or initialisation (%0d edges after core_rst_n rose)",
                                 signal_ready, wait_ready, credit_return, since_rise));
      end else begin
        if ($isunknown({signal_ready, wait_ready}))
          report_error("signal_ready or wait_ready unknown after initialisation");
        if (signal_ready === 1'b1 && !signal_ready_risen) begin
          signal_ready_risen = 1'b1;
          ready_rise_edge    = cycle;
          if (since_rise > READY_LATEST)
            report_error($sformatf("signal_ready rose %0d edges after core_rst_n rose", since_rise));
        end
        if (wait_ready === 1'b1 && !wait_ready_risen) begin
          wait_ready_risen = 1'b1;
          if (since_rise > READY_LATEST)
            report_error($sformatf("wait_ready rose %0d edges after core_rst_n rose", since_rise));
        end
        if (signal_ready_risen && wait_ready_risen)
          core_in_reset = 1'b0;
        else if (since_rise > READY_LATEST + 16 && !late_reported) begin
          late_reported = 1'b1;
          report_error($sformatf("readies still low %0d edges after core_rst_n rose", since_rise));
        end
      end
    end

    // INITIAL CREDITS
    if (checking && (effect || !core_in_reset) && credit_state == 0 && credit_return === 1'b1) begin
      credit_state = 1;
      credit_run   = 0;
      if (since_rise < READY_EARLIEST || since_rise > READY_LATEST)
        report_error($sformatf("first credit returned %0d edges after core_rst_n rose", since_rise));
    end
    if (credit_state == 1) begin
      if (credit_return === 1'b1) begin
        credit_run++;
        if (credit_run == ACK_SLOTS)
          credit_state = 2;
      end else begin
        report_error($sformatf("credit_return fell after %0d of the %0d initial credits", credit_run, ACK_SLOTS));
        credit_state = 2;
      end
    end else if (credit_state == 2 && credit_return === 1'b1) begin
      return_credit();
    end
    if (checking && credit_state == 0 && since_rise > READY_LATEST + 16 && !late_reported) begin
      late_reported = 1'b1;
      report_error("no credit returned after initialisation");
    end

    // CREDIT TIMING
    if (credit_state == 2)
      check_credit_deadlines();
    if (checking && !core_in_reset)
      track_back_pressure();

    if (!checking)
      return;

    // Inputs count once initialisation is seen to have ended, and are lost
    // in the cycles before a reset takes effect.
    live = !core_in_reset || (effect && (signal_ready_risen || wait_ready_risen || credit_state > 0));

    // OUTPUT LEVELS
    if (!core_in_reset) begin
      if ($isunknown({signal_ready, wait_ready, wake_valid, word_valid, credit_return}))
        report_error($sformatf("control output unknown: signal_ready %b wait_ready %b wake_valid %b word_valid %b credit_return %b",
                               signal_ready, wait_ready, wake_valid, word_valid, credit_return));
    end
    // In test mode the scan outputs carry the chains' last stages, which the
    // RTL does not have, so they are judged in functional mode only.
    if (test_mode === 1'b0 && scan_out !== 16'h0000)
      report_error($sformatf("scan_out 0x%04h in functional mode", scan_out));

    // EAST HOLD RULE
    if (!core_in_reset) begin
      if (wake_waiting && (wake_valid !== 1'b1 || {wake_status, wake_data} !== wake_held))
        report_error("wake-up withdrawn or changed before its transfer");
      if (word_waiting && (word_valid !== 1'b1 || {word_status, word_data} !== word_held))
        report_error("write-through withdrawn or changed before its transfer");
    end
    wake_waiting = !core_in_reset && wake_valid === 1'b1 && wake_ready !== 1'b1;
    word_waiting = !core_in_reset && word_valid === 1'b1 && word_ready !== 1'b1;
    wake_held    = {wake_status, wake_data};
    word_held    = {word_status, word_data};

    // EAST TRANSFERS
    if (!core_in_reset && word_valid === 1'b1 && word_ready === 1'b1) begin
      if ($isunknown({word_status, word_data}))
        report_error("write-through with unknown bits");
      else if (word_data[15:11] != 5'd0)
        report_error($sformatf("write-through bits 15:11 are 0x%02h", word_data[15:11]));
      reference_model::note_word(word_data[WORD_INDEX_LSB +: INDEX_W], word_data[WORD_VALUE_LSB +: VALUE_W], word_status);
      count_event(EVENT_SIGNAL);
      if (window_open[0] && lane_of(word_data[WORD_INDEX_LSB +: INDEX_W]) == (last_word_lane + 1) % LANE_COUNT)
        rotation_steps++;
      last_word_lane = lane_of(word_data[WORD_INDEX_LSB +: INDEX_W]);
    end
    if (!core_in_reset && wake_valid === 1'b1 && wake_ready === 1'b1) begin
      if ($isunknown({wake_status, wake_data}))
        report_error("wake-up with unknown bits");
      else if (wake_data[31:27] != 5'd0)
        report_error($sformatf("wake-up bits 31:27 are 0x%02h", wake_data[31:27]));
      reference_model::note_wake(wake_data[WAKE_TAG_LSB +: TAG_W], wake_data[WAKE_INDEX_LSB +: INDEX_W],
                                 wake_data[WAKE_VALUE_LSB +: VALUE_W], wake_status);
      count_event(EVENT_WAKE);
    end
    if (wake_valid === 1'b1 && !wake_valid_previous)
      wake_rise_edge = cycle - 1;
    wake_valid_previous = wake_valid === 1'b1;

    // ACKS
    // An ack sent with a credit always finds a free slot, so every ack
    // outside reset and initialisation is taken. One sent without a credit
    // while eight credits are out finds every slot occupied and is dropped.
    if (ack_valid === 1'b1 && live) begin
      if (!u_transport.credited && credits_out.size() >= ACK_SLOTS) begin
        acks_dropped++;
      end else begin
        if (!u_transport.credited)
          report_error($sformatf("bench sent an ack without a credit while only %0d credits were out", credits_out.size()));
        if (int'(ack_connection) == watched_connection && watched_ack_edge < 0) begin
          watched_ack_edge = cycle;
          watched_releases = reference_model::releases_due();
        end
        releases_ahead = walk_allowance ? reference_model::releases_due() : 0;
        reference_model::note_ack(ack_connection, ack_psn);
        take_credit();
        if (review_recording) begin
          review_ack_seen[cycle]       = 1'b1;
          review_ack_connection[cycle] = int'(ack_connection);
        end
        if (dry_watched[ack_connection])
          note_dry(ack_connection);
      end
      last_ack_edge = cycle;
      count_event(EVENT_ACK);
    end else if (ack_valid === 1'b1) begin
      ignored_ack_edges.push_back(cycle);
    end

    // STALLS IN THE RATE WINDOWS
    for (int w = 0; w < 4; w++) begin
      if (!window_open[w])
        continue;
      if (ack_valid !== 1'b1 && u_transport.backlog() > 0 && u_transport.pending[0].due < cycle)
        window_stalls[w][STALL_CREDIT]++;
      if (signal_valid === 1'b1 && signal_ready !== 1'b1)
        window_stalls[w][STALL_SIGNAL]++;
      if (wait_valid === 1'b1 && wait_ready !== 1'b1)
        window_stalls[w][STALL_WAIT]++;
    end

    // NORTH TRANSFERS
    descriptor_run = signal_valid === 1'b1 && signal_ready === 1'b1 ? descriptor_run + 1 : 0;
    if (signal_valid === 1'b1 && signal_ready === 1'b1) begin
      put_plan plan;
      if (effect && !live)
        report_error("descriptor taken during reset or initialisation");
      plan.connection = '0;
      plan.ack_psn    = '0;
      plan.ack_delay       = ACK_NONE;
      if (descriptor_plans.size() > 0)
        plan = descriptor_plans.pop_front();
      if (live)
        take_descriptor(plan);
    end
    if (wait_valid === 1'b1 && wait_ready === 1'b1) begin
      if (effect && !live)
        report_error("wait request taken during reset or initialisation");
      if (live)
        take_wait();
    end

    // REGISTER PORT EDGES
    if (csr_ack === 1'b1 && !csr_ack_previous)
      csr_ack_rise_cycle = cycle;
    csr_ack_previous = csr_ack === 1'b1;
    if (csr_req === 1'b1 && !csr_req_core_previous)
      request_core_edge = cycle;
    csr_req_core_previous = csr_req === 1'b1;

    // ACTIVITY
    if (signal_valid === 1'b1 || wait_valid === 1'b1 || ack_valid === 1'b1 || credit_return === 1'b1
        || wake_valid === 1'b1 || word_valid === 1'b1)
      last_busy_edge = cycle;
  endfunction

  // CREDITS
  // Credits carry no name, so a credit goes to the outstanding ack with the
  // earliest deadline. If any assignment meets every deadline, this one does.
  function automatic void take_credit();
    credit_entry entry;
    entry.ack_edge   = cycle;
    entry.connection = ack_connection;
    entry.psn        = ack_psn;
    entry.late       = 1'b0;
    entry.held       = east_held;
    entry.releases_ahead = releases_ahead;
    entry.exact      = exact_credits && !east_held && credits_out.size() == 0 && !close_in_flight
                       && cycle - last_busy_edge > IDLE_EDGES && signal_valid !== 1'b1 && wait_valid !== 1'b1;
    if (entry.exact) begin
      entry.deadline = cycle + CREDIT_DELAY;
      credits_exact++;
    end else if (east_held) begin
      entry.deadline = NO_DEADLINE;
    end else begin
      entry.deadline = cycle + CREDIT_LIMIT + RELEASE_CYCLES * releases_ahead;
    end
    credits_out.push_back(entry);
  endfunction

  function automatic void return_credit();
    int     pick;
    longint lag;
    last_credit_edge = cycle;
    if (credits_out.size() == 0) begin
      report_error("credit returned with no ack in the buffer");
      return;
    end
    pick = 0;
    foreach (credits_out[k])
      if (credits_out[k].deadline < credits_out[pick].deadline)
        pick = k;
    lag = cycle - credits_out[pick].ack_edge;
    if (lag > part_longest_lag) begin
      part_longest_lag      = lag;
      longest_lag_releases  = credits_out[pick].releases_ahead;
    end
    if (review_recording)
      review_credit_seen[cycle] = 1'b1;
    if (credits_out[pick].late) begin
      latest_late_lag = lag > latest_late_lag ? lag : latest_late_lag;
    end else if (credits_out[pick].exact) begin
      if (lag != CREDIT_DELAY)
        report_error($sformatf("credit for the ack of edge %0d (connection %0d PSN 0x%06h) came at edge %0d, %0d edges after it into an idle block, expected %0d",
                               credits_out[pick].ack_edge, credits_out[pick].connection, credits_out[pick].psn, cycle, lag, CREDIT_DELAY));
    end else if (credits_out[pick].held) begin
      credits_held++;
      longest_held_lag = lag > longest_held_lag ? lag : longest_held_lag;
      if (!east_held && cycle - east_clear_edge > longest_after_clear)
        longest_after_clear = cycle - east_clear_edge;
    end else begin
      credits_prompt++;
      longest_prompt_lag = lag > longest_prompt_lag ? lag : longest_prompt_lag;
    end
    if (!credits_out[pick].exact && !credits_out[pick].held && credits_out[pick].deadline - cycle < part_least_margin) begin
      part_least_margin = credits_out[pick].deadline - cycle;
      margin_ack_edge   = credits_out[pick].ack_edge;
      margin_lag        = lag;
      margin_releases   = credits_out[pick].releases_ahead;
    end
    credits_out.delete(pick);
  endfunction

  function automatic void check_credit_deadlines();
    foreach (credits_out[k]) begin
      if (credits_out[k].late || credits_out[k].deadline >= cycle)
        continue;
      credits_out[k].late = 1'b1;
      late_credits++;
      if (late_credits > 4)
        continue;
      if (credits_out[k].exact)
        report_error($sformatf("credit for the ack of edge %0d (connection %0d PSN 0x%06h) not returned by edge %0d, the fourth edge, with the block idle",
                               credits_out[k].ack_edge, credits_out[k].connection, credits_out[k].psn, credits_out[k].deadline));
      else if (credits_out[k].held)
        report_error($sformatf("credit for the ack of edge %0d (connection %0d PSN 0x%06h) not returned by edge %0d, %0d cycles after back-pressure ended at edge %0d, %0d credits out",
                               credits_out[k].ack_edge, credits_out[k].connection, credits_out[k].psn, credits_out[k].deadline,
                               CREDIT_LIMIT, east_clear_edge, credits_out.size()));
      else
        report_error($sformatf("credit for the ack of edge %0d (connection %0d PSN 0x%06h) not returned by edge %0d, %0d cycles after it with the east ports ready and %0d signals released ahead, %0d credits out",
                               credits_out[k].ack_edge, credits_out[k].connection, credits_out[k].psn, credits_out[k].deadline,
                               credits_out[k].deadline - credits_out[k].ack_edge, credits_out[k].releases_ahead, credits_out.size()));
    end
  endfunction

  // While an east port is not ready the block may keep credits. They are
  // due again once both ports are ready and all traffic, acks included, has
  // stopped, since the block may still be draining what the stall held.
  function automatic void track_back_pressure();
    bit ready;
    ready = wake_ready === 1'b1 && word_ready === 1'b1;
    if (!ready && !east_held) begin
      east_held = 1'b1;
      foreach (credits_out[k]) begin
        if (credits_out[k].late)
          continue;
        credits_out[k].held     = 1'b1;
        credits_out[k].exact    = 1'b0;
        credits_out[k].deadline = NO_DEADLINE;
      end
    end
    if (east_held && ready && traffic_mode == TRAFFIC_OFF && !waits_on && inputs_idle()) begin
      east_held       = 1'b0;
      east_clear_edge = cycle;
      foreach (credits_out[k])
        if (credits_out[k].deadline == NO_DEADLINE)
          credits_out[k].deadline = cycle + CREDIT_LIMIT;
    end
  endfunction

  function automatic void take_descriptor(put_plan plan);
    logic [8:0]  connection;
    logic [23:0] psn;
    logic [10:0] index;
    logic        op;
    logic [63:0] operand;

    connection = signal_descriptor[DESC_CONN_LSB +: CONN_W];
    psn        = signal_descriptor[DESC_PSN_LSB +: PSN_W];
    index      = signal_descriptor[DESC_INDEX_LSB +: INDEX_W];
    op         = signal_descriptor[DESC_OP_BIT];
    operand    = signal_descriptor[DESC_OPERAND_LSB +: VALUE_W];
    if (plan.connection != connection || plan.ack_psn != psn)
      report_error($sformatf("bench plan out of step: descriptor for connection %0d PSN 0x%06h, plan %0d 0x%06h",
                             connection, psn, plan.connection, plan.ack_psn));
    if (!reference_model::list_open[connection])
      last_opening_edge = cycle;
    void'(reference_model::note_descriptor(connection, psn, index, op, operand));

    if (op == OP_ADD) begin
      added_total[index] += operand;
      recent_adds[lane_of(index)].push_back(int'(index));
      if (recent_adds[lane_of(index)].size() > 16)
        void'(recent_adds[lane_of(index)].pop_front());
    end else begin
      last_set[index] = operand;
      has_set[index]  = 1'b1;
    end

    if (plan.ack_delay >= 0)
      u_transport.push(connection, psn, cycle + plan.ack_delay);
    else if (plan.ack_delay == ACK_DEFERRED)
      deferred_acks[connection].push_back(psn);

    // Stale and repeated acks
    if (traffic_mode == TRAFFIC_RANDOM && plan.ack_delay >= 0) begin
      if (port_chance(stale_percent))
        u_transport.push(connection, psn - 24'(1 + port_random_below(48)), cycle + port_random_below(random_ack_delay_limit + 1));
      if (port_chance(stale_percent))
        u_transport.push(connection, psn, cycle + plan.ack_delay + 1 + port_random_below(8));
    end
    count_event(EVENT_DESCRIPTOR);
  endfunction

  function automatic void take_wait();
    logic [15:0] tag;
    tag = wait_request[WAIT_TAG_LSB +: TAG_W];
    tag_queued[tag] = 1'b0;
    reference_model::note_wait(wait_request[WAIT_INDEX_LSB +: INDEX_W], wait_request[WAIT_COND_LSB +: COND_W],
                               wait_request[WAIT_VALUE_LSB +: VALUE_W], tag);
    count_event(EVENT_WAIT);
  endfunction

  // RATE WINDOWS
  function automatic void count_event(int kind);
    for (int w = 0; w < 4; w++) begin
      if (!window_open[w])
        continue;
      if (window_events[w][kind] == 0)
        window_first[w][kind] = cycle;
      window_last[w][kind] = cycle;
      window_events[w][kind]++;
    end
  endfunction

  function automatic real window_rate(int w, int kind);
    if (window_events[w][kind] < 2)
      return 0.0;
    return real'(window_events[w][kind]) / real'(window_last[w][kind] - window_first[w][kind] + 1);
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!run_finished)
      monitor_cfg();
  end

  // Outside resets and initialisation, and apart from the first request after
  // a register port reset, csr_ack answers within 8 cycles of each edge of
  // csr_req.
  function automatic void monitor_cfg();
    if (cfg_in_reset && cfg_cycle > cfg_fall_cycle + RESET_EDGES) begin
      cfg_checking = 1'b1;
      if (csr_ack !== 1'b0)
        report_error($sformatf("csr_ack %b during register port reset", csr_ack));
    end
    if (cfg_checking && !cfg_in_reset) begin
      if ($isunknown(csr_ack))
        report_error("csr_ack unknown");
      else if (csr_ack === 1'b1 && !csr_ack_cfg_previous && csr_req !== 1'b1)
        report_error("csr_ack rose with no request");
    end

    // HANDSHAKE TIMING
    if (csr_req === 1'b1 && !csr_req_cfg_previous) begin
      request_edge  = cfg_cycle;
      request_timed = !core_in_reset && !cfg_in_reset && !after_cfg_reset && !close_behind_release;
      after_cfg_reset = 1'b0;
    end
    if (csr_req !== 1'b1 && csr_req_cfg_previous) begin
      release_edge  = cfg_cycle;
      release_timed = !core_in_reset && !cfg_in_reset;
    end
    if (core_in_reset || cfg_in_reset) begin
      request_timed = 1'b0;
      release_timed = 1'b0;
    end
    if (request_timed && csr_req === 1'b1 && csr_ack !== 1'b1 && cfg_cycle > request_edge + 8) begin
      report_error("csr_ack did not rise within 8 cfg_clk cycles of csr_req");
      request_timed = 1'b0;
    end
    if (release_timed && csr_req !== 1'b1 && csr_ack === 1'b1 && cfg_cycle > release_edge + 8) begin
      report_error("csr_ack did not fall within 8 cfg_clk cycles of csr_req falling");
      release_timed = 1'b0;
    end
    csr_ack_cfg_previous = csr_ack === 1'b1;
    csr_req_cfg_previous = csr_req === 1'b1;
  endfunction

  // TRAFFIC
  function automatic bit counter_index(logic [10:0] index);
    return index[4:3] != 2'b11;
  endfunction

  function automatic logic [10:0] random_index();
    return 11'(index_first + random_below(index_count));
  endfunction

  function automatic logic [63:0] fresh_operand(logic op);
    logic [63:0] operand;
    if (op == OP_ADD) begin
      operand = 64'(1 + random_below(32'hFFFF_FFF0));
    end else begin
      operand = {24'(operand_sequence), 40'(random64())};
      operand_sequence++;
    end
    return operand;
  endfunction

  function automatic logic [15:0] allocate_tag();
    for (int k = 0; k < 65536; k++) begin
      tag_next = (tag_next + 1) & 16'hFFFF;
      if (reference_model::tag_free(16'(tag_next)) && !tag_queued[tag_next])
        break;
    end
    tag_queued[tag_next] = 1'b1;
    return 16'(tag_next);
  endfunction

  // A put of packets packets; zero repeats the PSN of the connection's last put.
  function automatic logic [23:0] queue_put(int connection, int packets, logic [10:0] index, logic op,
                                            logic [63:0] operand, int delay_cycles);
    logic [23:0]  psn;
    logic [111:0] descriptor;
    put_plan      plan;
    psn = next_psn[connection] + 24'(packets) - 24'd1;
    next_psn[connection] += 24'(packets);
    descriptor = pack_descriptor(9'(connection), psn, index, op, operand);
    if (reserved_bits)
      descriptor[47:45] = 3'(random_below(8));
    plan.connection = 9'(connection);
    plan.ack_psn    = psn;
    plan.ack_delay       = delay_cycles;
    descriptor_plans.push_back(plan);
    u_descriptors.push(descriptor);
    return psn;
  endfunction

  function automatic logic [15:0] queue_wait(logic [10:0] index, logic [2:0] condition, logic [63:0] value);
    logic [15:0] tag;
    logic [95:0] request;
    tag = allocate_tag();
    request = pack_wait(index, condition, tag, value);
    if (reserved_bits)
      request[15:14] = 2'(random_below(4));
    u_waits.push(request);
    return tag;
  endfunction

  function automatic logic [63:0] word_now(logic [10:0] index);
    return reference_model::word_history[index][$];
  endfunction

  // In lane rotation the releases follow the acks, and the acks follow the
  // puts, so put k goes to lane k mod 4.
  function automatic logic [10:0] traffic_index(int lane);
    return index_in_lane(lane, 9'(random_below(512)));
  endfunction

  function automatic void queue_traffic_put();
    int          connection;
    int          packets;
    int          delay_cycles;
    logic [10:0] index;
    logic        op;

    if (rotate_lanes) begin
      index    = traffic_index(put_turn % LANE_COUNT);
      put_turn = put_turn + 1;
    end else begin
      index = random_index();
    end
    op      = counter_index(index) ? OP_ADD : OP_SET;
    packets = 1;
    delay_cycles    = ack_delay;
    case (traffic_mode)
      TRAFFIC_UNIFORM: begin
        if (open_next < CONNECTIONS) begin
          connection = open_next;
          open_next  = open_next + 1;
        end else begin
          connection = random_below(CONNECTIONS);
        end
        packets    = 1 + random_below(4);
      end
      TRAFFIC_SHARED_BANK: begin
        connection = bank_connection;
        delay_cycles       = ACK_DEFERRED;
      end
      TRAFFIC_ONE_PACKET: begin
        connection = one_packet_connections[one_packet_turn];
        one_packet_turn = (one_packet_turn + 1) % 8;
      end
      default: begin
        connection = (random_first_connection + random_below(random_connection_count)) % CONNECTIONS;
        packets    = chance(equal_percent) ? 0 : 1 + random_below(3);
        delay_cycles       = chance(coalesce_percent) ? ACK_NONE : random_below(random_ack_delay_limit + 1);
        if (chance(10))
          op = ~op;
      end
    endcase
    void'(queue_put(connection, packets, index, op, fresh_operand(op), delay_cycles));
  endfunction

  // Waits on counters use thresholds that the pending adds will reach, so
  // nearly every waiter is woken and the wake-up rate follows the wait rate.
  // Sleepers are never met and hold that rate below the wait rate. They fill
  // each lane's buckets in turn, so that no bucket overflows.
  function automatic void queue_traffic_wait();
    logic [10:0] index;
    logic [2:0]  condition;
    logic [63:0] value;
    int          draw;
    int          lane;

    if (rotate_lanes) begin
      lane      = wait_turn % LANE_COUNT;
      wait_turn = wait_turn + 1;
      index     = traffic_index(lane);
    end else begin
      index = random_index();
      lane  = lane_of(index);
    end
    draw = random_below(100);
    if (sleeper_percent > 0 && chance(sleeper_percent)) begin
      index     = index_in_lane(lane, 9'(sleepers[lane] % 512));
      condition = COND_LT;
      value     = 64'd0;
      sleepers[lane]++;
    end else if (traffic_mode == TRAFFIC_RANDOM && chance(invalid_percent)) begin
      condition = 3'd6 + 3'(random_below(2));
      value     = random64();
    end else if (traffic_mode == TRAFFIC_RANDOM && chance(loose_wait_percent)) begin
      condition = 3'(random_below(6));
      value     = word_now(index) + 64'(random_below(5)) - 64'd2;
    end else if (counter_index(index)) begin
      if (draw < 60) begin
        condition = COND_GE;
        value     = word_now(index);
      end else if (draw < 92 && recent_adds[lane].size() > 0) begin
        index     = 11'(recent_adds[lane][random_below(recent_adds[lane].size())]);
        condition = COND_GE;
        value     = added_total[index];
      end else begin
        condition = COND_LT;
        value     = 64'hFFFF_FFFF_FFFF_FFFF;
      end
    end else begin
      if (draw < 50 && has_set[index]) begin
        condition = COND_EQ;
        value     = last_set[index];
      end else begin
        condition = COND_NE;
        value     = 64'h0123_4567_89AB_CDEF;
      end
    end
    void'(queue_wait(index, condition, value));
  endfunction

  always @(negedge core_clk) begin
    if (!run_finished && traffic_mode != TRAFFIC_OFF) begin
      while (descriptors_on && u_descriptors.backlog() < 3)
        queue_traffic_put();
      while (waits_on && u_waits.backlog() < 3)
        queue_traffic_wait();
    end
  end

  function automatic void release_deferred(int connection);
    while (deferred_acks[connection].size() > 0)
      u_transport.push(9'(connection), deferred_acks[connection].pop_front(), cycle);
  endfunction

  // Acks the last PSN of every connection with signals pending.
  function automatic void ack_everything();
    for (int c = 0; c < CONNECTIONS; c++) begin
      deferred_acks[c].delete();
      if (reference_model::connection_queue[c].size() > 0)
        u_transport.push(9'(c), next_psn[c] - 24'd1, cycle);
    end
  endfunction

  // TICKS AND SETTLING
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit inputs_idle();
    return u_descriptors.backlog() == 0 && u_waits.backlog() == 0 && u_transport.backlog() == 0
        && signal_valid !== 1'b1 && wait_valid !== 1'b1 && ack_valid !== 1'b1;
  endfunction

  // Waits until every passed signal has been written through, every wait
  // that the words meet has been answered, and the east ports have been
  // quiet for a while. Tests hand this to one process, so it is compiled once.
  bit    settle_pending;
  string settle_what;
  int    settle_limit;

  initial begin
    settle_pending = 1'b0;
    forever begin
      wait (settle_pending);
      settle_now(settle_what, settle_limit);
      settle_pending = 1'b0;
    end
  end

  task automatic settle(string what, int limit = 4000);
    last_step      = what;
    settle_what    = what;
    settle_limit   = limit;
    settle_pending = 1'b1;
    wait (!settle_pending);
  endtask

  task automatic settle_now(string what, int limit);
    int waited;
    int quiet;
    waited = 0;
    while (waited < limit && !inputs_idle()) begin
      tick();
      waited++;
    end
    while (waited < limit && (reference_model::releases_due() > 0 || reference_model::answers_due() > 0)) begin
      tick(4);
      waited += 4;
    end
    quiet = 0;
    while (waited < limit && (quiet < 32 || credits_out.size() > 0)) begin
      tick();
      waited++;
      quiet = (wake_valid === 1'b1 || word_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (waited >= limit)
      report_error($sformatf("%s: not settled after %0d cycles, %0d inputs queued, %0d signals and %0d answers due, %0d credits out",
                             what, limit, u_descriptors.backlog() + u_waits.backlog() + u_transport.backlog(),
                             reference_model::releases_due(), reference_model::answers_due(), credits_out.size()));
    else
      reference_model::mark_checked();
    reference_model::check_quiet();
    if (u_transport.credits != ACK_SLOTS && !core_in_reset)
      report_error($sformatf("%s: transport holds %0d credits when idle", what, u_transport.credits));
  endtask

  // RESETS
  function automatic void forget_traffic();
    u_descriptors.flush();
    u_waits.flush();
    u_transport.reset_credits();
    reference_model::clear();
    clear_traffic_state();
    wake_waiting = 1'b0;
    word_waiting = 1'b0;
  endfunction

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n         = 1'b0;
    core_in_reset      = 1'b1;
    core_fall_cycle    = cycle;
    core_rise_cycle    = -1;
    signal_ready_risen = 1'b0;
    wait_ready_risen   = 1'b0;
    late_reported      = 1'b0;
    credit_state       = 0;
    forget_traffic();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n      = 1'b1;
    core_rise_cycle = cycle;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_in_reset && waited < 2000) begin
      tick();
      waited++;
    end
    if (core_in_reset) begin
      report_error("core logic did not leave reset and initialisation");
      core_in_reset = 1'b0;
    end
    while (credit_state != 2 && waited < 2100) begin
      tick();
      waited++;
    end
  endtask

  task automatic core_reset(int length = 4);
    assert_core_reset();
    tick(length);
    release_core_reset();
    wait_core_ready();
  endtask

  task automatic assert_cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n      = 1'b0;
    cfg_in_reset   = 1'b1;
    cfg_fall_cycle = cfg_cycle;
    u_registers.drop();
  endtask

  task automatic release_cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n       = 1'b1;
    cfg_in_reset    = 1'b0;
    after_cfg_reset = 1'b1;
    u_registers.resume();
  endtask

  task automatic initial_reset();
    fork
      begin
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n    = 1'b1;
        cfg_in_reset = 1'b0;
      end
      begin
        tick(12);
        release_core_reset();
      end
    join
    wait_core_ready();
  endtask

  // REGISTERS
  function automatic logic [11:0] counter_address(int lane, int counter);
    return REG_LANE_BASE + 12'(8 * lane + counter);
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    u_registers.read(address, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    u_registers.expect_read(address, expected, what);
  endtask

  task automatic close_connection(input int connection, input bit expect_refused);
    logic [31:0] status;
    close_in_flight   = 1'b1;
    u_registers.write_register(REG_CLOSE, 32'(connection));
    close_in_flight   = 1'b0;
    read_register(REG_CLOSE_STATUS, status);
    if (status[1:0] !== {1'b0, expect_refused})
      report_error($sformatf("close of connection %0d: CLOSE_STATUS 0x%08h, expected refused %0b", connection, status, expect_refused));
    if (!status[0])
      reference_model::note_close(9'(connection));
  endtask

  function automatic void take_baseline();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      baseline_signals[lane] = reference_model::signals_written[lane];
      baseline_waits[lane]   = reference_model::waits_taken[lane];
      baseline_wakes[lane]   = reference_model::wakes_seen[lane];
      baseline_rejects[lane] = reference_model::rejects_seen[lane] + reference_model::invalid_seen[lane];
    end
  endfunction

  // Needs the block settled: counters, free slots and idle bits are exact.
  bit    registers_pending;
  string registers_what;

  initial begin
    registers_pending = 1'b0;
    forever begin
      wait (registers_pending);
      check_registers_now(registers_what);
      registers_pending = 1'b0;
    end
  end

  task automatic check_registers(string what);
    registers_what    = what;
    registers_pending = 1'b1;
    wait (!registers_pending);
  endtask

  task automatic check_registers_now(string what);
    logic [31:0] value;
    logic [31:0] waits;
    logic [31:0] wakes;
    logic [31:0] rejects;
    int          free;

    // Rechecks may keep the fence busy for a while after the last output.
    for (int k = 0; k < 40; k++) begin
      read_register(REG_STATUS, value);
      if (value === 32'h0000_001F)
        break;
    end
    if (value !== 32'h0000_001F)
      report_error($sformatf("%s: STATUS 0x%08h forty reads after settling, expected 0x0000001f", what, value));
    free = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
    expect_register(REG_FREE_SLOTS, 32'(free), $sformatf("%s: free slots", what));
    expect_register(REG_DROPPED_ACKS, 32'(acks_dropped - baseline_dropped), $sformatf("%s: dropped acks", what));
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      expect_register(counter_address(lane, CNT_SIGNALS),
                      32'(reference_model::signals_written[lane] - baseline_signals[lane]),
                      $sformatf("%s: lane %0d signals", what, lane));
      read_register(counter_address(lane, CNT_WAITS), waits);
      read_register(counter_address(lane, CNT_WAKES), wakes);
      read_register(counter_address(lane, CNT_REJECTS), rejects);
      if (waits !== 32'(reference_model::waits_taken[lane] - baseline_waits[lane]))
        report_error($sformatf("%s: lane %0d WAITS %0d, expected %0d", what, lane, waits,
                               reference_model::waits_taken[lane] - baseline_waits[lane]));
      if (wakes !== 32'(reference_model::wakes_seen[lane] - baseline_wakes[lane]))
        report_error($sformatf("%s: lane %0d WAKES %0d, expected %0d", what, lane, wakes,
                               reference_model::wakes_seen[lane] - baseline_wakes[lane]));
      if (rejects !== 32'(reference_model::rejects_seen[lane] + reference_model::invalid_seen[lane] - baseline_rejects[lane]))
        report_error($sformatf("%s: lane %0d REJECTS %0d, expected %0d", what, lane, rejects,
                               reference_model::rejects_seen[lane] + reference_model::invalid_seen[lane] - baseline_rejects[lane]));
      if (baseline_waits[lane] == 0 && waits !== wakes + rejects + 32'(reference_model::asleep_in_lane(lane)))
        report_error($sformatf("%s: lane %0d WAITS %0d is not WAKES %0d plus REJECTS %0d plus %0d asleep", what, lane,
                               waits, wakes, rejects, reference_model::asleep_in_lane(lane)));
    end
  endtask

  task automatic check_free_slots(string what);
    expect_register(REG_FREE_SLOTS, 32'(SLOTS - reference_model::signals_pending() - reference_model::open_lists()),
                    $sformatf("%s: free slots", what));
  endtask

  task automatic clear_counters();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int counter = CNT_SIGNALS; counter <= CNT_REJECTS; counter++)
        u_registers.write_register(counter_address(lane, counter), 32'hFFFF_FFFF);
    u_registers.write_register(REG_DROPPED_ACKS, 32'd0);
    baseline_dropped = acks_dropped;
    take_baseline();
  endtask

  // RUN CONTROL
  function automatic longint watchdog_cycles(string test);
    case (test)
      "workload":    return 50000;
      "latency":     return 20000;
      "resets":      return 38000;
      "limits":      return 30000;
      "stalls":      return 30000;
      "registers":   return 42000;
      "directed":    return 30000;
      "model_cases": return 120000;
      "starvation":  return 92000;
      "bank_acks":   return 12000;
      "close_update": return 30000;
      "close_bank":  return 40000;
      "long_walk":   return 12000;
      "review":      return 50000;
      "pending_walks": return 30000;
      "reordered_acks": return 30000;
      "walker_share": return 60000;
      "busy_recheck": return 20000;
      "init_acks":   return 8000;
      "close_register_reset": return 12000;
      default:       return 60000;
    endcase
  endfunction

  task automatic run_test(string test);
    initial_reset();
    $display("bench: test %s, core_clk %0.3f ns, cfg_clk %0.1f ns", test, core_period, cfg_period);
    case (test)
      "workload":    test_workload();
      "latency":     test_latency();
      "resets":      begin test_resets(); core_reset(); test_init_acks(); end
      "limits":      test_limits();
      "stalls":      test_stalls();
      "registers":   begin test_registers(); core_reset(); test_close_register_reset(); end
      "directed":    test_directed();
      "model_cases": test_model_cases();
      "starvation":  begin test_starvation(); core_reset(); test_walker_share(); core_reset(); test_busy_recheck(); end
      "bank_acks":   test_bank_acks();
      "close_update": test_close_update();
      "close_bank":  test_close_bank();
      "long_walk":   test_long_walk();
      "review":      test_review();
      "pending_walks": test_pending_walks();
      "reordered_acks": test_reordered_acks();
      "random":      test_random();
      "walker_share": test_walker_share();
      "busy_recheck": test_busy_recheck();
      "init_acks":   test_init_acks();
      "close_register_reset": test_close_register_reset();
      default:       report_error($sformatf("no test named %s", test));
    endcase
  endtask

  function automatic void finish_run(string test);
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("bench: credits: %0d checked at the fourth edge into an idle block, %0d with the east ports ready (longest %0d cycles), %0d under back-pressure (longest %0d cycles, %0d after it ended)",
             credits_exact, credits_prompt, longest_prompt_lag, credits_held, longest_held_lag, longest_after_clear);
    if (late_credits > 0)
      $display("bench: %0d credits late, the latest came %0d cycles after its ack", late_credits, latest_late_lag);
    if (acks_dropped > 0)
      $display("bench: %0d acks dropped for want of a credit", acks_dropped);
    if (!core_in_reset && credit_state == 2 && credits_out.size() > 0)
      report_error($sformatf("%0d credits still out at the end of the run, the oldest for the ack of edge %0d",
                             credits_out.size(), credits_out[0].ack_edge));
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0)
      $display("BENCH FAIL: test %s, %0d errors", test, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic real edge_ns(longint position);
    return (real'(position) - 0.5) * core_period;
  endfunction

  // WORKLOAD
  // Window 0 is the steady window of lane rotation that the throughput
  // figures and the power window come from, 1 to 3 are the other phases.
  localparam int STEADY_CYCLES = 8192;
  localparam int PHASE_CYCLES  = 1024;
  localparam int BANK_ROUND    = 192;
  localparam int WAKE_LIMIT    = 12;      // ack to wake-up with no contention

  task automatic test_workload();
    string  names[4];
    longint opened_edge;
    int     opening_run;
    names = '{"steady", "shared bank", "one-packet puts", "uniform"};
    reference_model::strict_timing = 1'b1;
    ack_delay        = 48;
    waits_on        = 1'b1;
    rotate_lanes    = 1'b1;
    sleeper_percent = 25;

    // STEADY LANE ROTATION
    // The first 512 puts open the connections in turn. The window then waits
    // for an unbroken run of descriptors one ack delay and one release long,
    // because first enqueues slow the intake and their acks and write-throughs
    // trail them by that much.
    open_next    = 0;
    traffic_mode = TRAFFIC_UNIFORM;
    while (reference_model::open_lists() < CONNECTIONS)
      tick();
    opened_edge = last_opening_edge;
    while (descriptor_run < ack_delay + WAKE_LIMIT && cycle < opened_edge + PHASE_CYCLES)
      tick();
    opening_run        = descriptor_run;
    window_start_cycle = cycle;
    window_open[0] = 1'b1;
    tick(STEADY_CYCLES);
    window_open[0]   = 1'b0;
    window_end_cycle = cycle;

    // SHARED BANK
    // Connection 0 is filled first. Then acks on one connection and
    // descriptors on the other arrive every cycle, in rounds that swap the
    // two, and each round acks the puts of the round before in put order.
    bank_connection = 0;
    traffic_mode    = TRAFFIC_SHARED_BANK;
    tick(BANK_ROUND);
    window_open[1] = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int acked;
      acked = (round % 2 == 0) ? 0 : 2;
      bank_connection = 2 - acked;
      release_deferred(acked);
      tick(BANK_ROUND);
    end
    window_open[1] = 1'b0;
    release_deferred(0);

    // ONE-PACKET PUTS
    traffic_mode   = TRAFFIC_ONE_PACKET;
    window_open[2] = 1'b1;
    tick(PHASE_CYCLES);
    window_open[2] = 1'b0;

    // UNIFORM RANDOM INDICES
    rotate_lanes    = 1'b0;
    sleeper_percent = 0;
    traffic_mode    = TRAFFIC_UNIFORM;
    tick(ack_delay);
    window_open[3] = 1'b1;
    tick(PHASE_CYCLES);
    window_open[3] = 1'b0;

    // DRAIN
    traffic_mode = TRAFFIC_OFF;
    waits_on     = 1'b0;
    tick(4);
    release_deferred(0);
    release_deferred(2);
    settle("workload", 8000);
    check_registers("workload");

    $display("bench: workload warm-up: last connection opened at edge %0d, window opened %0d edges later after %0d descriptors in a row",
             opened_edge, window_start_cycle - opened_edge, opening_run);
    $display("bench: workload steady window: %0d cycles of lane rotation, edges %0d to %0d, %0d of %0d write-throughs in the lane after the one before",
             window_end_cycle - window_start_cycle, window_start_cycle, window_end_cycle, rotation_steps,
             window_events[0][EVENT_SIGNAL]);
    for (int w = 0; w < 4; w++)
      $display("bench: workload %s: %0.3f acks, %0.3f signals, %0.3f waits, %0.3f descriptors, %0.3f wake-ups per cycle (%0d acks, %0d signals, %0d waits, %0d descriptors, %0d wake-ups)",
               names[w], window_rate(w, EVENT_ACK), window_rate(w, EVENT_SIGNAL), window_rate(w, EVENT_WAIT),
               window_rate(w, EVENT_DESCRIPTOR), window_rate(w, EVENT_WAKE), window_events[w][EVENT_ACK],
               window_events[w][EVENT_SIGNAL], window_events[w][EVENT_WAIT], window_events[w][EVENT_DESCRIPTOR],
               window_events[w][EVENT_WAKE]);
    for (int w = 0; w < 4; w++)
      $display("bench: workload %s: %0d cycles with an ack due and no credit, %0d with signal_ready low and %0d with wait_ready low against an offer",
               names[w], window_stalls[w][STALL_CREDIT], window_stalls[w][STALL_SIGNAL], window_stalls[w][STALL_WAIT]);
    $display("FIGURE acks_per_cycle %0.3f", window_rate(0, EVENT_ACK));
    $display("FIGURE signals_per_cycle %0.3f", window_rate(0, EVENT_SIGNAL));
    $display("FIGURE waits_per_cycle %0.3f", window_rate(0, EVENT_WAIT));
    $display("FIGURE descriptors_per_cycle %0.3f", window_rate(3, EVENT_DESCRIPTOR));
    $display("FIGURE window_start_ns %0.1f", edge_ns(window_start_cycle));
    $display("FIGURE window_end_ns %0.1f", edge_ns(window_end_cycle));
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    int best;
    int total;
    int samples;

    worst   = 0;
    best    = 1000;
    total   = 0;
    samples = 0;
    exact_credits = 1'b1;
    for (int sample = 0; sample < 24; sample++) begin
      int          connection;
      int          latency;
      int          waited;
      longint      ack_edge;
      logic [10:0] index;
      logic        op;
      logic [63:0] operand;
      logic [63:0] target;
      logic [15:0] tag;
      logic [23:0] psn;

      connection = (17 + 37 * sample) % CONNECTIONS;
      index      = index_in_lane(sample % LANE_COUNT, 9'(random_below(512)));
      op         = (sample % 3 == 2) ? OP_ADD : OP_SET;
      operand    = fresh_operand(op);
      target     = op == OP_SET ? operand : word_now(index) + operand;

      // Odd samples have an earlier ack, so the head distance is known.
      if (sample % 2 == 1) begin
        u_transport.push(9'(connection), next_psn[connection] - 24'd1, cycle);
        settle("latency ack ahead");
      end
      tag = queue_wait(index, COND_EQ, target);
      psn = queue_put(connection, 1, index, op, operand, ACK_NONE);
      if (sample % 4 == 3)
        void'(queue_put(connection, 1, index ^ 11'h401, OP_SET, fresh_operand(OP_SET), ACK_NONE));
      settle("latency setup");

      ack_edge = last_ack_edge;
      u_transport.push(9'(connection), psn, cycle);
      waited = 0;
      while (last_ack_edge == ack_edge && waited < 100) begin
        tick();
        waited++;
      end
      ack_edge = last_ack_edge;
      while (!(wake_valid_previous && wake_rise_edge >= ack_edge) && waited < 200) begin
        tick();
        waited++;
      end
      if (waited >= 200) begin
        report_error($sformatf("latency sample %0d: no wake-up after the ack of edge %0d", sample, ack_edge));
      end else begin
        if (wake_data[WAKE_TAG_LSB +: TAG_W] !== tag)
          report_error($sformatf("latency sample %0d: first wake-up carries tag 0x%04h, expected 0x%04h",
                                 sample, wake_data[WAKE_TAG_LSB +: TAG_W], tag));
        latency = int'(wake_rise_edge - ack_edge);
        worst   = latency > worst ? latency : worst;
        best    = latency < best ? latency : best;
        total  += latency;
        samples++;
      end
      settle("latency sample");
    end

    $display("bench: ack to wake-up over %0d samples: best %0d, mean %0.1f, worst %0d cycles",
             samples, best, real'(total) / real'(samples > 0 ? samples : 1), worst);
    $display("FIGURE ack_to_wake_cycles %0d", worst);
    if (worst > 12)
      report_error($sformatf("ack to wake-up takes %0d cycles, more than 12", worst));

    // Every ack of this run reaches an idle block: 24 samples and 12 acks ahead.
    if (credits_exact != 36)
      report_error($sformatf("latency: %0d acks found the block idle and were checked at the fourth edge, expected 36", credits_exact));
  endtask

  // RESETS
  function automatic void random_traffic_defaults();
    traffic_mode            = TRAFFIC_RANDOM;
    random_first_connection = 0;
    random_connection_count = 64;
    random_ack_delay_limit       = 40;
    equal_percent           = 5;
    coalesce_percent        = 10;
    stale_percent           = 5;
    invalid_percent         = 2;
    loose_wait_percent      = 0;
    index_first             = 0;
    index_count             = INDICES;
    waits_on                = 1'b1;
    descriptors_on          = 1'b1;
  endfunction

  task automatic stop_traffic();
    traffic_mode = TRAFFIC_OFF;
    waits_on     = 1'b0;
    tick(2);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] during_value;
    bit          during_done;
    longint      during_ack;
    logic [10:0] index;
    logic [63:0] operand;
    logic [15:0] tag;
    int          window_hits;

    // Acknowledged PSNs above 0x800000 on every connection
    for (int c = 0; c < CONNECTIONS; c++)
      next_psn[c] = 24'h8F_0000 + 24'(c * 64);
    random_traffic_defaults();
    u_descriptors.idle_percent = 20;
    u_waits.idle_percent       = 20;
    tick(1500);

    // CORE RESET ALONE IN MID-TRAFFIC
    stop_traffic();
    assert_core_reset();
    during_done = 1'b0;
    fork
      begin
        tick(4);
        read_register(counter_address(0, CNT_SIGNALS), during_value);
        during_ack  = csr_ack_rise_cycle;
        during_done = 1'b1;
      end
    join_none

    // Accesses offered in reset and in the first cycle after it
    index   = 11'h2A5;
    operand = fresh_operand(OP_SET);
    next_psn[7] = 24'h90_0010;
    void'(queue_put(7, 1, index, OP_SET, operand, ACK_NONE));
    tag = queue_wait(index, COND_EQ, operand);
    tick(4);
    release_core_reset();
    u_transport.push_uncredited(9'd7, 24'h90_0020);
    wait_core_ready();
    while (!during_done)
      tick();
    if (during_value !== 32'd0)
      report_error($sformatf("SIGNALS of lane 0 requested in core reset reads %0d, expected the new state's 0", during_value));
    if (during_ack < core_rise_cycle + READY_EARLIEST)
      report_error($sformatf("register access requested in core reset acknowledged %0d cycles after the reset, before initialisation ended",
                             during_ack - core_rise_cycle));

    // The ack in the first cycle came during initialisation and is ignored,
    // and no descriptor counts as passed before the first ack.
    tick(300);
    settle("core reset, nothing acked");
    expect_register(REG_DROPPED_ACKS, 32'd0, "acks during initialisation are not counted");

    // First acks load without comparison
    u_transport.push(9'd7, 24'h90_0000, cycle);
    settle("first ack below the pending PSN");
    u_transport.push(9'd7, 24'h90_0010, cycle);
    settle("ack reaching the pending PSN");

    next_psn[8] = 24'h90_0010;
    void'(queue_put(8, 1, 11'h011, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor before the first ack");
    u_transport.push(9'd8, 24'h90_0020, cycle);
    settle("first ack beyond the pending PSN");

    u_transport.push(9'd9, 24'h90_0030, cycle);
    settle("first ack with no descriptor");
    next_psn[9] = 24'h90_0025;
    void'(queue_put(9, 1, 11'h012, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor passed on arrival");

    u_transport.push(9'd10, 24'h10_0000, cycle);
    next_psn[10] = 24'h10_0000;
    void'(queue_put(10, 1, 11'h013, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("first ack far below the PSNs before the reset");
    check_registers("after core reset");

    random_traffic_defaults();
    tick(1000);
    stop_traffic();
    ack_everything();
    settle("traffic after core reset");
    check_free_slots("traffic after core reset");

    // CORE RESET WITH A REGISTER REQUEST IN ITS FIRST CYCLE AFTER
    assert_core_reset();
    tick(4);
    release_core_reset();
    read_register(REG_FREE_SLOTS, value);
    if (value !== 32'd1024)
      report_error($sformatf("FREE_SLOTS requested right after a core reset reads %0d, expected 1024", value));
    if (csr_ack_rise_cycle < core_rise_cycle + READY_EARLIEST)
      report_error("register access requested right after a core reset acknowledged before initialisation ended");
    wait_core_ready();

    // REGISTER PORT RESET ALONE IN MID-TRAFFIC
    random_traffic_defaults();
    tick(300);
    for (int variant = 0; variant < 8; variant++) begin
      bit          abandoned_done;
      logic [31:0] abandoned_value;
      abandoned_done = 1'b0;
      fork
        begin
          bit completed;
          if (variant % 2 == 0)
            u_registers.access(1'b0, counter_address(variant % 4, CNT_SIGNALS), 32'd0, abandoned_value, completed);
          else
            u_registers.access(1'b1, counter_address(1, CNT_WAITS), 32'd0, abandoned_value, completed);
          abandoned_done = 1'b1;
        end
      join_none
      while (csr_req !== 1'b1)
        @(posedge cfg_clk);
      repeat (variant) @(posedge cfg_clk);
      assert_cfg_reset();
      repeat (4) @(negedge cfg_clk);
      release_cfg_reset();
      while (!abandoned_done)
        @(posedge cfg_clk);
      expect_register(REG_ID, ENGINE_ID, "first access after a register port reset");
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[31:5] !== '0)
        report_error($sformatf("STATUS 0x%08h after a register port reset", value));
      tick(100);
    end
    stop_traffic();
    ack_everything();
    settle("traffic across register port resets");
    // An abandoned write may have cleared lane 1's WAITS, so the counters start afresh.
    clear_counters();
    check_registers("after register port resets");

    // CORE RESET BETWEEN THE CORE-SIDE ACKNOWLEDGE AND THE CAPTURE
    window_hits = 0;
    for (int step = 0; step < 8; step++) begin
      int          offset;
      int          expected;
      bit          read_done;
      logic [31:0] read_value;
      longint      request_cycle;

      offset = 2 + 5 * step;
      for (int k = 0; k < 5; k++)
        void'(queue_put(40, 1, 11'(k * 5), OP_SET, fresh_operand(OP_SET), ACK_NONE));
      settle("pending descriptors before a core reset");
      expected = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
      expect_register(REG_FREE_SLOTS, 32'(expected), "free slots before a core reset");

      read_done = 1'b0;
      fork
        begin
          read_register(REG_FREE_SLOTS, read_value);
          read_done = 1'b1;
        end
      join_none
      while (csr_req !== 1'b1)
        tick();
      request_cycle = cycle;
      tick(offset);
      assert_core_reset();
      tick(4);
      release_core_reset();
      while (!read_done)
        tick();
      if (read_value === 32'(expected)) begin
        if (csr_ack_rise_cycle > core_fall_cycle + RESET_EDGES)
          window_hits++;
      end else if (read_value === 32'd1024) begin
        if (csr_ack_rise_cycle < core_rise_cycle + READY_EARLIEST)
          report_error($sformatf("read acknowledged during core reset returned the new state's %0d, not %0d read before it (reset %0d cycles after the request)",
                                 read_value, expected, offset));
      end else begin
        report_error($sformatf("read across a core reset returned %0d, expected %0d read before it or 1024 after it (reset %0d cycles after the request)",
                               read_value, expected, offset));
      end
      wait_core_ready();
    end
    $display("bench: %0d of 8 core resets fell between the core-side acknowledge and the capture", window_hits);
    if (window_hits == 0)
      report_error("no core reset fell between the core-side acknowledge and the capture of a read");
    settle("after the resets");
    check_registers("after the resets");
  endtask

  // LIMITS AND ERRORS
  function automatic logic [23:0] put_at(int connection, logic [23:0] psn, logic [10:0] index, logic op,
                                         logic [63:0] operand, int delay_cycles);
    next_psn[connection] = psn;
    return queue_put(connection, 1, index, op, operand, delay_cycles);
  endfunction

  function automatic void ack_now(int connection, logic [23:0] psn);
    u_transport.push(9'(connection), psn, cycle);
  endfunction

  task automatic test_limits();
    logic [31:0] value;
    int          backlog;
    int          stable;
    int          accepted;
    int          waited;
    int          lane;
    logic [10:0] first;
    logic [10:0] partner;
    logic [10:0] other;
    logic [63:0] target;

    // QUEUE AT CAPACITY
    for (int k = 0; k < 1100; k++) begin
      logic [10:0] index;
      logic        op;
      index = random_index();
      op    = counter_index(index) ? OP_ADD : OP_SET;
      void'(queue_put(100 + k % 3, 1, index, op, fresh_operand(op), ACK_DEFERRED));
    end
    stable  = 0;
    backlog = u_descriptors.backlog();
    while (stable < 64) begin
      tick();
      if (u_descriptors.backlog() == backlog) begin
        stable++;
      end else begin
        stable  = 0;
        backlog = u_descriptors.backlog();
      end
    end
    // Descriptors in flight land in the slots that the intake keeps in hand.
    accepted = 1100 - u_descriptors.backlog();
    if (accepted != SLOTS - INTAKE_SLOTS - 3)
      report_error($sformatf("block took %0d descriptors on 3 connections, expected %0d",
                             accepted, SLOTS - INTAKE_SLOTS - 3));
    if (signal_ready !== 1'b0)
      report_error("signal_ready high with the queue full");
    expect_register(REG_FREE_SLOTS, 32'(INTAKE_SLOTS), "free slots with the queue full");

    // Waits go on while the queue is full
    for (int k = 0; k < 16; k++)
      void'(queue_wait(random_index(), COND_GE, 64'd0));
    waited = 0;
    while ((u_waits.backlog() > 0 || reference_model::answers_due() > 0) && waited < 1000) begin
      tick();
      waited++;
    end
    if (waited >= 1000)
      report_error("wait requests not answered while the queue was full");

    waited = 0;
    while ((u_descriptors.backlog() > 0 || deferred_acks[100].size() + deferred_acks[101].size() + deferred_acks[102].size() > 0)
           && waited < 60) begin
      for (int c = 100; c <= 102; c++)
        release_deferred(c);
      tick(100);
      waited++;
    end
    settle("queue at capacity", 6000);
    check_registers("queue at capacity");

    // BUCKET, OVERFLOW STORE AND REJECTION
    clear_counters();
    first   = 11'h123;
    partner = first ^ 11'h401;
    lane    = lane_of(first);
    other   = index_in_lane(lane, word_of(first) + 9'h010);
    target  = fresh_operand(OP_SET);
    repeat (4)
      void'(queue_wait(first, COND_EQ, target));
    settle("bucket ways");
    repeat (8)
      void'(queue_wait(partner, COND_EQ, target));
    settle("overflow store");
    void'(queue_wait(partner, COND_EQ, target));
    settle("wait into a full bucket and store");
    repeat (5)
      void'(queue_wait(other, COND_EQ, target));
    settle("fifth wait into another bucket");
    void'(queue_wait(first, COND_GE, 64'd0));
    void'(queue_wait(first, 3'd6, 64'd0));
    void'(queue_wait(partner, 3'd7, 64'd0));
    settle("met and invalid waits with the store full");
    expect_register(counter_address(lane, CNT_SPILLS), 32'd8, "spills into the overflow store");
    expect_register(counter_address(lane, CNT_REJECTS), 32'd4, "rejected and invalid waits");

    // A signal wakes only waiters of its own index
    void'(put_at(110, next_psn[110], first, OP_SET, target, ACK_NONE));
    ack_now(110, next_psn[110] - 24'd1);
    settle("signal to one index of a shared bucket");
    void'(queue_wait(partner, COND_EQ, target));
    settle("wait into a freed way");
    expect_register(counter_address(lane, CNT_SPILLS), 32'd8, "no spill once a way is free");
    void'(put_at(110, next_psn[110], partner, OP_SET, target, ACK_NONE));
    void'(put_at(110, next_psn[110], other, OP_SET, target, ACK_NONE));
    ack_now(110, next_psn[110] - 24'd1);
    settle("signals to the partner index and the other bucket");
    check_registers("buckets");

    // 24-BIT PSN WRAP
    ack_now(200, 24'hFF_FFF0);
    settle("ack before the wrap");
    void'(put_at(200, 24'hFF_FFF8, 11'h031, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(200, 24'hFF_FFFF, 11'h032, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(200, 24'h00_0000, 11'h033, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(200, 24'h00_0005, 11'h034, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptors across the wrap");
    ack_now(200, 24'hFF_FFFA);
    settle("ack passing the first");
    ack_now(200, 24'h00_0002);
    settle("ack across the wrap");
    ack_now(200, 24'h00_0005);
    settle("ack passing the last");

    ack_now(201, 24'h00_0005);
    settle("first ack just after the wrap");
    void'(put_at(201, 24'hFF_FFF0, 11'h035, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor before the wrap, passed on arrival");

    ack_now(202, 24'h80_0000);
    settle("ack half the range ahead");
    void'(put_at(202, 24'h00_0000, 11'h036, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor half the range behind");
    ack_now(202, 24'hFF_FFFF);
    settle("ack one short");
    ack_now(202, 24'h00_0000);
    settle("ack reaching it");

    ack_now(203, 24'h00_0010);
    settle("ack before a half-range ack");
    void'(put_at(203, 24'h00_0011, 11'h037, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    ack_now(203, 24'h80_0010);
    settle("ack exactly half the range on");
    ack_now(203, 24'h00_0011);
    settle("ack after the half-range ack");

    // STALE AND DUPLICATE ACKS
    ack_now(210, 24'h00_0100);
    void'(put_at(210, 24'h00_0105, 11'h041, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor ahead of the acks");
    ack_now(210, 24'h00_00F0);
    ack_now(210, 24'h00_0100);
    ack_now(210, 24'h00_0104);
    settle("stale and duplicate acks");
    ack_now(210, 24'h00_0105);
    ack_now(210, 24'h00_0105);
    settle("ack and its duplicate");

    ack_now(211, 24'h00_02FF);
    void'(put_at(211, 24'h00_0300, 11'h042, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(211, 24'h00_0301, 11'h043, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(211, 24'h00_0302, 11'h044, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("three descriptors");
    ack_now(211, 24'h00_0302);
    ack_now(211, 24'h00_0301);
    ack_now(211, 24'h00_0300);
    settle("acks in reverse order");

    // ACKS AT FULL RATE DURING A CLOSE
    // With every slot free an ack is never dropped, so the dropped-ack
    // counter stays at zero even while a close holds acks in the buffer.
    for (int k = 0; k < 96; k++)
      void'(put_at(220, next_psn[220], 11'(k * 7 + 1), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    settle("descriptors for the close");
    fork
      close_connection(221, 1'b0);
      begin
        while (csr_req !== 1'b1)
          tick();
        release_deferred(220);
      end
    join
    settle("acks during a close");
    check_registers("limits");
  endtask

  // EAST PORT STALLS
  task automatic test_stalls();
    logic [10:0] index;
    logic [63:0] target;
    logic [63:0] targets[8];
    logic [10:0] indices[8];
    longint      wakes_before;
    logic [23:0] guard_psn;
    longint      dropped_before;
    int          waited;

    // WAKE PORT HELD WHILE ONE SIGNAL MEETS TWELVE WAITERS
    index  = 11'h0C3;
    target = fresh_operand(OP_SET);
    repeat (12)
      void'(queue_wait(index, COND_EQ, target));
    for (int k = 0; k < 16; k++)
      void'(queue_wait(index_in_lane(k % LANE_COUNT, 9'(40 + k)), COND_GE, 64'd1));
    settle("waiters before the wake port stalls");
    u_wake_sink.hold_low = 1'b1;
    void'(put_at(120, next_psn[120], index, OP_SET, target, ACK_DEFERRED));
    for (int k = 0; k < 16; k++)
      void'(put_at(120, next_psn[120], index_in_lane(k % LANE_COUNT, 9'(40 + k)), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    tick(20);
    release_deferred(120);
    tick(600);
    u_wake_sink.hold_low = 1'b0;
    settle("wake port held");

    // WORD PORT HELD: WAKE-UPS WAIT FOR THEIR WRITE-THROUGHS
    for (int k = 0; k < 8; k++) begin
      indices[k] = index_in_lane(k % LANE_COUNT, 9'(100 + 3 * k));
      targets[k] = fresh_operand(OP_SET);
      void'(queue_wait(indices[k], COND_EQ, targets[k]));
    end
    settle("waiters before the word port stalls");
    u_word_sink.hold_low = 1'b1;
    wakes_before = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      wakes_before += reference_model::wakes_seen[lane];
    for (int k = 0; k < 8; k++) begin
      void'(put_at(121, next_psn[121], indices[k], OP_SET, targets[k], ACK_DEFERRED));
    end
    tick(20);
    release_deferred(121);
    tick(60);
    for (int k = 0; k < 8; k++)
      void'(queue_wait(indices[k], COND_EQ, targets[k]));
    tick(400);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      wakes_before -= reference_model::wakes_seen[lane];
    if (wakes_before != 0)
      report_error($sformatf("%0d wake-ups left while the write-throughs of their words were held", -wakes_before));
    u_word_sink.hold_low = 1'b0;
    settle("word port held");

    // DROPPED ACK
    // Both east ports are held while acks on 256 connections release one
    // signal each, until the block has kept every credit for a while. Acks of
    // one connection would share a walk, so each ack has its own connection.
    // An ack sent then without a credit finds the eight slots occupied. Its
    // PSN would pass a pending descriptor, so an ack that is not dropped
    // shows as an early release.
    for (int k = 0; k < 256; k++)
      void'(put_at(256 + k, next_psn[256 + k], index_in_lane(k % LANE_COUNT, 9'(k)), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    guard_psn = put_at(123, next_psn[123], 11'h1A7, OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    settle("descriptors for the dropped ack");
    u_wake_sink.hold_low = 1'b1;
    u_word_sink.hold_low = 1'b1;
    for (int k = 0; k < 256; k++)
      release_deferred(256 + k);
    waited = 0;
    while (waited < 4000 && !(u_transport.credits == 0 && u_transport.backlog() > 0 && cycle - last_credit_edge > 100)) begin
      tick();
      waited++;
    end
    if (waited >= 4000) begin
      report_error($sformatf("ack buffer never full with both east ports held: %0d of 256 acks still to send, %0d credits in hand",
                             u_transport.backlog(), u_transport.credits));
    end else begin
      dropped_before = acks_dropped;
      u_transport.push_uncredited(9'd123, guard_psn);
      tick(8);
      if (acks_dropped != dropped_before + 1)
        report_error("ack sent without a credit to a full buffer was not seen by the bench");
      expect_register(REG_DROPPED_ACKS, 32'(acks_dropped - baseline_dropped), "ack sent without a credit to a full buffer");
    end
    u_wake_sink.hold_low = 1'b0;
    u_word_sink.hold_low = 1'b0;
    settle("east ports open after the dropped ack", 8000);
    check_free_slots("descriptor of the dropped ack still pending");
    ack_now(123, guard_psn);
    settle("ack after the dropped one");

    // LONG STALLS ON BOTH PORTS UNDER TRAFFIC
    random_traffic_defaults();
    u_wake_sink.ready_percent  = 70;
    u_wake_sink.stall_permille = 4;
    u_wake_sink.stall_shortest = 100;
    u_wake_sink.stall_longest  = 1500;
    u_word_sink.ready_percent  = 80;
    u_word_sink.stall_permille = 3;
    u_word_sink.stall_shortest = 200;
    u_word_sink.stall_longest  = 1200;
    tick(5000);
    stop_traffic();
    u_wake_sink.always_ready();
    u_word_sink.always_ready();
    ack_everything();
    settle("stalls", 8000);
    check_registers("stalls");
  endtask

  // REGISTERS
  function automatic longint counter_seen(int lane, int counter);
    if (counter == CNT_SIGNALS)
      return reference_model::signals_written[lane] - baseline_signals[lane];
    return reference_model::wakes_seen[lane] - baseline_wakes[lane];
  endfunction

  function automatic bit east_always_ready();
    return u_wake_sink.ready_percent == 100 && u_wake_sink.stall_permille == 0 && !u_wake_sink.hold_low
        && u_word_sink.ready_percent == 100 && u_word_sink.stall_permille == 0 && !u_word_sink.hold_low;
  endfunction

  // A lane counts an event before the east port shows it, so a count read
  // during traffic is at least what was seen when the request rose. With the
  // east ports always ready it is also at most what is seen 200 cycles later.
  task automatic read_counter_bounded(int lane, int counter);
    logic [31:0] value;
    longint      low;
    longint      high;
    bit          bounded;

    bounded = east_always_ready();
    low = counter_seen(lane, counter);
    read_register(counter_address(lane, counter), value);
    if (bounded)
      tick(200);
    high = counter_seen(lane, counter);
    if (longint'(value) < low || (bounded && longint'(value) > high))
      report_error($sformatf("lane %0d counter %0d reads %0d during traffic, outside %0d to %0d",
                             lane, counter, value, low, bounded ? high : 64'hFFFF_FFFF));
  endtask

  task automatic test_registers();
    logic [31:0]  value;
    logic [11:0]  unused[14];
    longint       before_clear;
    longint       after_clear;
    logic [23:0]  psn;

    // IDENTIFIER, STATUS AND RESET VALUES
    expect_register(REG_ID, ENGINE_ID, "ID");
    u_registers.write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ENGINE_ID, "ID after a write");
    expect_register(REG_STATUS, 32'h0000_001F, "STATUS after initialisation");
    expect_register(REG_CLOSE, 32'd0, "CLOSE reads zero");
    expect_register(REG_CLOSE_STATUS, 32'd0, "CLOSE_STATUS after reset");
    expect_register(REG_DROPPED_ACKS, 32'd0, "DROPPED_ACKS after reset");
    expect_register(REG_FREE_SLOTS, 32'd1024, "FREE_SLOTS after reset");
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int counter = CNT_SIGNALS; counter <= CNT_REJECTS; counter++)
        expect_register(counter_address(lane, counter), 32'd0, "counter after reset");

    // RESERVED AND UNMAPPED ADDRESSES
    unused = '{12'h006, 12'h00F, 12'h015, 12'h016, 12'h017, 12'h02D, 12'h02F,
               REG_SPILL_FLAGS, REG_FLUSH_STATUS, 12'h032, 12'h040, 12'h100, 12'h7FF, 12'hFFF};
    foreach (unused[k]) begin
      u_registers.write_register(unused[k], 32'hFFFF_FFFF);
      expect_register(unused[k], 32'd0, "reserved address");
    end
    u_registers.write_register(REG_FREE_SLOTS, 32'd5);
    u_registers.write_register(REG_STATUS, 32'd0);
    u_registers.write_register(REG_CLOSE_STATUS, 32'd3);
    check_registers("after writes to read-only registers");

    // EXACT COUNTS AFTER TRAFFIC
    random_traffic_defaults();
    tick(1500);
    stop_traffic();
    ack_everything();
    settle("register traffic");
    check_registers("after traffic");

    // READS DURING TRAFFIC
    random_traffic_defaults();
    random_ack_delay_limit = 8;
    coalesce_percent  = 0;
    tick(200);
    for (int k = 0; k < 8; k++) begin
      read_counter_bounded(k % LANE_COUNT, k < 4 ? CNT_SIGNALS : CNT_WAKES);
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[31:5] !== '0)
        report_error($sformatf("STATUS 0x%08h during traffic", value));
    end

    // CLEAR DURING TRAFFIC
    before_clear = reference_model::signals_written[2];
    u_registers.write_register(counter_address(2, CNT_SIGNALS), 32'h1234_5678);
    tick(200);
    after_clear = reference_model::signals_written[2];
    stop_traffic();
    ack_everything();
    settle("clear during traffic");
    read_register(counter_address(2, CNT_SIGNALS), value);
    if (longint'(value) > reference_model::signals_written[2] - before_clear
        || longint'(value) < reference_model::signals_written[2] - after_clear)
      report_error($sformatf("lane 2 SIGNALS cleared during traffic reads %0d, outside %0d to %0d", value,
                             reference_model::signals_written[2] - after_clear, reference_model::signals_written[2] - before_clear));
    clear_counters();
    check_registers("after clearing every counter");

    // CLOSE ACCEPTED
    psn = put_at(300, 24'h00_4000, 11'h155, OP_ADD, fresh_operand(OP_ADD), 0);
    settle("signal before a close");
    check_free_slots("connection in use");
    close_connection(300, 1'b0);
    check_free_slots("connection closed");
    // Its ack seen bit is clear, so a lower PSN now loads.
    ack_now(300, 24'h00_3F00);
    settle("first ack after the close");
    void'(put_at(300, 24'h00_3F80, 11'h156, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor above the new PSN");
    ack_now(300, 24'h00_3F80);
    settle("ack after the close");

    // CLOSE REFUSED
    void'(put_at(301, 24'h00_5000, 11'h157, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("pending descriptor");
    close_connection(301, 1'b1);
    check_free_slots("close refused");
    expect_register(REG_CLOSE, 32'd0, "CLOSE reads zero");
    ack_now(301, 24'h00_5000);
    settle("ack after a refused close");
    close_connection(301, 1'b0);
    close_connection(302, 1'b0);
    check_free_slots("close of a connection never used");

    // COUNTERS OF EVERY KIND
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [10:0] index;
      index = index_in_lane(lane, 9'(200 + lane));
      for (int k = 0; k <= lane; k++)
        void'(queue_wait(index, COND_EQ, 64'hFEED_0000 + 64'(k)));
      void'(queue_wait(index, 3'd6, 64'd0));
    end
    settle("waits of every kind");
    check_registers("counters of every kind");
    clear_each_counter();
  endtask

  // First word of the lane from start on whose bucket holds no waiter
  function automatic logic [8:0] empty_bucket_word(int lane, int start);
    for (int word = start; word < 512; word++) begin
      logic [10:0] index;
      bit          taken;
      index = index_in_lane(lane, 9'(word));
      taken = 1'b0;
      foreach (reference_model::wait_log[k])
        if (!reference_model::wait_log[k].answered
            && (reference_model::wait_log[k].index == index || reference_model::wait_log[k].index == (index ^ 11'h401)))
          taken = 1'b1;
      if (!taken)
        return 9'(word);
    end
    return 9'(start);
  endfunction

  // EACH COUNTER CLEARED ALONE
  // Every counter of every lane is made nonzero, spills included. Each is
  // then cleared by a write of its own and read back, and so is the counter
  // at the address that differs in bit 0, which must keep its count.
  task automatic clear_each_counter();
    longint      expected[LANE_COUNT][5];
    bit          spill_known[LANE_COUNT];
    logic [31:0] value;
    logic [11:0] address;
    int          neighbour;

    clear_counters();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [10:0] index;
      // Fewer than eight waiters asleep in the lane leave room in its
      // overflow store, so the fifth waiter of an empty bucket spills.
      spill_known[lane] = reference_model::asleep_in_lane(lane) < OVERFLOW_ENTRIES;
      index = index_in_lane(lane, empty_bucket_word(lane, 220));
      repeat (5)
        void'(queue_wait(index, COND_EQ, 64'hFACE_0000 + 64'(lane)));
      void'(queue_wait(index, 3'd7, 64'd0));
      void'(queue_wait(index, COND_GE, 64'd0));
      void'(put_at(310 + lane, next_psn[310 + lane], index_in_lane(lane, 9'(230 + lane)), OP_ADD, fresh_operand(OP_ADD), 0));
    end
    settle("counters for single clears");
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      expected[lane][CNT_SIGNALS] = reference_model::signals_written[lane] - baseline_signals[lane];
      expected[lane][CNT_WAITS]   = reference_model::waits_taken[lane] - baseline_waits[lane];
      expected[lane][CNT_WAKES]   = reference_model::wakes_seen[lane] - baseline_wakes[lane];
      expected[lane][CNT_SPILLS]  = 1;
      if (!spill_known[lane]) begin
        read_register(counter_address(lane, CNT_SPILLS), value);
        expected[lane][CNT_SPILLS] = longint'(value);
      end
      expected[lane][CNT_REJECTS] = reference_model::rejects_seen[lane] + reference_model::invalid_seen[lane] - baseline_rejects[lane];
    end

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int counter = CNT_SIGNALS; counter <= CNT_REJECTS; counter++) begin
        address = counter_address(lane, counter);
        u_registers.write_register(address, 32'd0);
        expected[lane][counter] = 0;
        expect_register(address, 32'd0, $sformatf("lane %0d counter %0d cleared alone", lane, counter));
        neighbour = counter ^ 1;
        if (neighbour <= CNT_REJECTS)
          expect_register(counter_address(lane, neighbour), 32'(expected[lane][neighbour]),
                          $sformatf("lane %0d counter %0d after a clear of counter %0d", lane, neighbour, counter));
      end
    end
    take_baseline();
  endtask

  // DIRECTED CASES OF THE DESIGN REVIEW
  // OVERFLOW AND BUCKET CONDITIONS
  // Every lane fills one bucket with waiters of the sibling index, so the
  // next eight waiters land in its overflow store. Each round gives them one
  // condition code and a compare value of 0x2 nibbles, then sets words that
  // differ from the value in one nibble at a time, low nibble to high, before
  // the word that meets them. The same rounds then run with four waiters in
  // the ways of an empty bucket.
  function automatic logic [63:0] nibble_word(int nibble, logic [3:0] digit);
    logic [63:0] word;
    word = {16{4'h2}};
    if (nibble >= 0)
      word[4*nibble +: 4] = digit;
    return word;
  endfunction

  task automatic overflow_round(logic [2:0] condition, int word, int waiters);
    logic [10:0] index;
    logic [63:0] start;
    logic [63:0] met;
    // Starting word, unmet
    case (condition)
      COND_NE:          start = nibble_word(-1, 4'h2);
      COND_GT, COND_GE: start = nibble_word(15, 4'h1);
      default:          start = nibble_word(15, 4'h3);
    endcase
    for (int lane = 0; lane < LANE_COUNT; lane++)
      void'(put_at(200 + lane, next_psn[200 + lane], index_in_lane(lane, 9'(word + lane)), OP_SET, start, 0));
    settle("overflow start words");
    // Overflow waiters
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int entry = 0; entry < waiters; entry++)
        void'(queue_wait(index_in_lane(lane, 9'(word + lane)), condition, nibble_word(-1, 4'h2)));
    settle("overflow waiters");
    // Unmet words, one nibble apart
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      index = index_in_lane(lane, 9'(word + lane));
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (condition inside {COND_EQ, COND_GT, COND_GE})
          void'(put_at(200 + lane, next_psn[200 + lane], index, OP_SET, nibble_word(nibble, 4'h1), 0));
        if (condition inside {COND_EQ, COND_LT, COND_LE})
          void'(put_at(200 + lane, next_psn[200 + lane], index, OP_SET, nibble_word(nibble, 4'h3), 0));
        if (condition == COND_NE)
          void'(put_at(200 + lane, next_psn[200 + lane], index, OP_SET, nibble_word(-1, 4'h2), 0));
      end
      if (condition inside {COND_GT, COND_LT})
        void'(put_at(200 + lane, next_psn[200 + lane], index, OP_SET, nibble_word(-1, 4'h2), 0));
    end
    settle("overflow unmet words");
    // Meeting word
    case (condition)
      COND_NE: met = nibble_word(0, 4'h3);
      COND_GT: met = nibble_word(0, 4'h3);
      COND_LT: met = nibble_word(0, 4'h1);
      default: met = nibble_word(-1, 4'h2);
    endcase
    for (int lane = 0; lane < LANE_COUNT; lane++)
      void'(put_at(200 + lane, next_psn[200 + lane], index_in_lane(lane, 9'(word + lane)), OP_SET, met, 0));
    settle("overflow meeting words");
  endtask

  task automatic directed_overflow();
    logic [10:0] sibling;
    // Bucket fillers, never met
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      sibling = index_in_lane(lane, 9'(480 + lane)) ^ 11'h401;
      for (int way = 0; way < 4; way++)
        void'(queue_wait(sibling, COND_EQ, ~word_now(sibling)));
    end
    settle("overflow bucket fillers");
    for (int condition = COND_EQ; condition <= COND_LE; condition++)
      overflow_round(3'(condition), 480, 8);
    for (int condition = COND_EQ; condition <= COND_LE; condition++)
      overflow_round(3'(condition), 488, 4);
  endtask

  // ARBITER IDLE
  // A wake-up or write-through held at the east edge keeps STATUS bit 4 low.
  task automatic directed_arbiter_idle();
    logic [31:0] status;
    u_wake_sink.hold_low = 1'b1;
    void'(queue_wait(11'h0A3, 3'd6, 64'd0));
    while (wake_valid !== 1'b1)
      tick();
    read_register(REG_STATUS, status);
    if (status[4] !== 1'b0 || status[0] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h while a wake-up is held", status));
    u_wake_sink.hold_low = 1'b0;
    settle("held wake-up");
    u_word_sink.hold_low = 1'b1;
    void'(put_at(96, next_psn[96], 11'h0A5, OP_ADD, fresh_operand(OP_ADD), 0));
    while (word_valid !== 1'b1)
      tick();
    read_register(REG_STATUS, status);
    if (status[4] !== 1'b0 || status[0] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h while a write-through is held", status));
    u_word_sink.hold_low = 1'b0;
    settle("held write-through");
  endtask

  // TEST MODE
  // With scan_en low, test mode takes the resets straight from the ports;
  // the register port and traffic work as in functional mode.
  task automatic directed_test_mode();
    test_mode = 1'b1;
    tick(4);
    expect_register(REG_ID, ENGINE_ID, "ID in test mode");
    void'(put_at(97, next_psn[97], 11'h0B6, OP_ADD, fresh_operand(OP_ADD), 0));
    settle("traffic in test mode");
    check_registers("test mode");
    test_mode = 1'b0;
    tick(4);
  endtask

  // BUSY FENCE
  // Walks pile up behind a held write-through port while acks, descriptors
  // of the same connections and first descriptors of fresh connections
  // arrive; rows of one table bank and one queue bank meet in the walker.
  task automatic directed_busy_fence();
    int connection;
    for (int round = 0; round < 4; round++) begin
      // Pending lists
      for (int k = 0; k < 12; k++) begin
        connection = 320 + 4 * k + round;
        for (int n = 0; n < 3; n++)
          void'(put_at(connection, next_psn[connection], index_in_lane((k + n) % LANE_COUNT, 9'(k * 3 + n)),
                       OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
      end
      settle("busy fence lists");
      u_word_sink.hold_low = 1'b1;
      // Acks back to back
      for (int k = 0; k < 12; k++)
        release_deferred(320 + 4 * k + round);
      tick(24);
      // Same connections, and fresh ones of the same bank
      for (int k = 0; k < 12; k++) begin
        connection = 320 + 4 * k + round;
        void'(put_at(connection, next_psn[connection], index_in_lane(k % LANE_COUNT, 9'(k + 40)),
                     OP_ADD, fresh_operand(OP_ADD), 2 + k % 3));
        connection = 384 + 4 * ((k + 3 * round) % 32) + round;
        void'(put_at(connection, next_psn[connection] + 24'd16, index_in_lane(k % LANE_COUNT, 9'(k + 60)),
                     OP_ADD, fresh_operand(OP_ADD), 1));
      end
      tick(48);
      u_word_sink.hold_low = 1'b0;
      settle("busy fence drained");
    end
  endtask

  // SUCCESSIVE ACKS
  // Acks of one connection in successive cycles, later and stale ones mixed,
  // first with the list's head ahead of them and then on an emptied list.
  task automatic directed_successive_acks();
    logic [23:0] base;
    logic [23:0] steps[4];

    // Head ahead
    base = next_psn[140];
    ack_now(140, base);
    void'(put_at(140, base + 24'd40, 11'h5A1, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("successive acks: head 40 ahead");
    steps = '{24'd3, 24'd9, 24'd6, 24'd12};
    foreach (steps[k])
      ack_now(140, base + steps[k]);
    settle("successive acks short of the head");
    ack_now(140, base + 24'd39);
    ack_now(140, base + 24'd40);
    settle("successive acks reaching the head");

    // Emptied list
    // The descriptor after each series lies beyond every PSN of the series
    // but its latest, and must be released on arrival.
    base = next_psn[144];
    void'(put_at(144, base, 11'h5A2, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    ack_now(144, base);
    settle("successive acks: list emptied");
    ack_now(144, base + 24'd2);
    ack_now(144, base + 24'd5);
    settle("two successive acks on an emptied list");
    void'(put_at(144, base + 24'd4, 11'h5A3, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor passed by the second ack");
    steps = '{24'd7, 24'd6, 24'd9, 24'd8};
    foreach (steps[k])
      ack_now(144, base + steps[k]);
    settle("four successive acks on an emptied list");
    void'(put_at(144, base + 24'd9, 11'h5A4, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("descriptor passed by the third ack");
  endtask

  // ACKS BESIDE A WALK
  // One connection's walk releases 24 signals while an ack on another
  // connection of its table bank stops short of that connection's pending
  // head, and a descriptor of the same connection follows. The rounds move
  // both by a cycle at a time and pass through every walk-list entry. An
  // ack from almost half the range behind must then be stale, because the
  // connection's ack seen bit is still set.
  task automatic directed_acks_beside_walk();
    for (int round = 0; round < 16; round++) begin
      int          walked;
      int          other;
      logic [23:0] base;
      logic [23:0] last;

      walked = 160 + 8 * round + round % 4;
      other  = walked + 4;
      base   = next_psn[other];
      ack_now(other, base);
      void'(put_at(other, base + 24'd40, index_in_lane(round % LANE_COUNT, 9'(440 + round)),
                   OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
      for (int k = 0; k < 24; k++)
        last = put_at(walked, next_psn[walked], index_in_lane(k % LANE_COUNT, 9'(400 + k)),
                      OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
      settle("beside a walk: lists");

      ack_now(walked, last);
      tick(3 + round % 5);
      ack_now(other, base + 24'd10);
      tick(2 + round / 2);
      void'(put_at(other, base + 24'd50, index_in_lane(round % LANE_COUNT, 9'(456 + round)),
                   OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
      settle("beside a walk: walk released");

      ack_now(other, base + 24'd10 - 24'h7F_FFF0);
      settle("beside a walk: ack from almost half the range behind");
      ack_now(other, base + 24'd50);
      settle("beside a walk: both descriptors passed");
    end
  endtask

  task automatic test_directed();
    logic [10:0] index;
    logic [63:0] total;
    logic [23:0] psn;
    int          connection;

    exact_credits = 1'b1;

    // DR-15 after reset: one signal on a fresh connection, then the first
    // enqueue of another connection once that list has emptied
    psn = put_at(301, 24'h00_5000, 11'h157, OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    settle("DR-15 first signal pending");
    ack_now(301, psn);
    settle("DR-15 first list emptied");
    void'(put_at(302, 24'h00_5000, 11'h158, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("DR-15 first enqueue of a second connection");
    ack_now(302, 24'h00_5000);
    settle("DR-15 second list emptied");

    // DR-1: one-packet puts, each ack passing one signal with more pending
    for (int k = 0; k < 32; k++)
      void'(put_at(17, next_psn[17], index_in_lane(k % LANE_COUNT, 9'(k)), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    settle("DR-1 descriptors");
    window_open[1] = 1'b1;
    release_deferred(17);
    settle("DR-1 releases");
    window_open[1] = 1'b0;
    $display("bench: DR-1: %0.3f releases per cycle from one-packet acks", window_rate(1, EVENT_SIGNAL));
    if (window_rate(1, EVENT_SIGNAL) < 0.5)
      report_error($sformatf("DR-1: one-packet acks release only %0.3f signals per cycle", window_rate(1, EVENT_SIGNAL)));

    // DR-2: acks and descriptors of one busy connection every cycle
    for (int k = 0; k < 8; k++)
      one_packet_connections[k] = 40;
    ack_delay     = 8;
    traffic_mode = TRAFFIC_ONE_PACKET;
    tick(64);
    window_open[2] = 1'b1;
    tick(512);
    window_open[2] = 1'b0;
    stop_traffic();
    settle("DR-2");
    $display("bench: DR-2: %0.3f descriptors and %0.3f acks per cycle on one connection",
             window_rate(2, EVENT_DESCRIPTOR), window_rate(2, EVENT_ACK));
    if (window_rate(2, EVENT_DESCRIPTOR) < 0.5)
      report_error($sformatf("DR-2: descriptor intake on a busy connection is %0.3f per cycle", window_rate(2, EVENT_DESCRIPTOR)));

    // DR-3: ack and descriptor of one connection at every offset
    // Variants: the ack passes the pending head only, passes both, meets an
    // emptied list, or is the first ack of a connection never used.
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        logic [23:0] base;
        logic [23:0] ack_psn;
        logic [23:0] put_psn;
        connection = 100 + 8 * variant + offset + 3;
        base = next_psn[connection];
        if (variant != 3) begin
          ack_now(connection, base);
          void'(put_at(connection, variant == 2 ? base : base + 24'd1, 11'(connection), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
          settle("DR-3 setup");
        end
        ack_psn = variant == 1 ? base + 24'd2 : base + 24'd1;
        put_psn = variant <= 1 ? base + 24'd2 : base + 24'd1;
        if (offset <= 0)
          ack_now(connection, ack_psn);
        tick(offset < 0 ? -offset : 0);
        void'(put_at(connection, put_psn, 11'(connection + 1), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
        tick(offset > 0 ? offset : 0);
        if (offset > 0)
          ack_now(connection, ack_psn);
        settle("DR-3 ack and descriptor together");
        ack_now(connection, base + 24'd2);
        settle("DR-3 rest");
      end
    end

    // DR-5: one ack releasing sixteen signals to one index, waits on its lane
    index = 11'h2D6;
    total = word_now(index);
    for (int k = 0; k < 16; k++) begin
      logic [63:0] operand;
      operand = fresh_operand(OP_ADD);
      total  += operand;
      void'(put_at(70, next_psn[70], index, OP_ADD, operand, ACK_DEFERRED));
      if (k % 4 == 3)
        void'(queue_wait(index, COND_GE, total));
    end
    void'(queue_wait(index, COND_EQ, total));
    for (int k = 0; k < 4; k++)
      void'(queue_wait(index_in_lane(lane_of(index), 9'(300 + k)), COND_NE, 64'd0));
    settle("DR-5 setup");
    release_deferred(70);
    tick(4);
    for (int k = 0; k < 8; k++)
      void'(queue_wait(index, COND_GE, 64'd0));
    settle("DR-5 releases");

    // DR-7: waits to one index every cycle while that lane is stalled
    u_wake_sink.hold_low = 1'b1;
    for (int k = 0; k < 200; k++)
      void'(queue_wait(11'h0E1, COND_GE, 64'd0));
    tick(400);
    u_wake_sink.hold_low = 1'b0;
    settle("DR-7 waits to a stalled lane");

    // DR-14: acks on one connection, descriptors on a connection of the same bank
    for (int k = 0; k < 128; k++)
      void'(put_at(4, next_psn[4], index_in_lane(k % LANE_COUNT, 9'(k + 64)), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    settle("DR-14 setup");
    bank_connection = 8;
    traffic_mode    = TRAFFIC_SHARED_BANK;
    waits_on        = 1'b1;
    release_deferred(4);
    window_open[3] = 1'b1;
    tick(128);
    window_open[3] = 1'b0;
    stop_traffic();
    release_deferred(8);
    settle("DR-14 shared bank");
    $display("bench: DR-14: %0.3f acks and %0.3f descriptors per cycle in one bank",
             window_rate(3, EVENT_ACK), window_rate(3, EVENT_DESCRIPTOR));

    // DR-15: an ack on an emptied list releases nothing
    psn = put_at(80, next_psn[80], 11'h061, OP_ADD, fresh_operand(OP_ADD), 0);
    settle("DR-15 list emptied");
    ack_now(80, psn + 24'd5);
    settle("DR-15 ack on an empty list");
    void'(put_at(80, psn + 24'd3, 11'h062, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("DR-15 descriptor passed on arrival");
    ack_now(80, psn + 24'd6);
    settle("DR-15 second ack on an empty list");
    void'(put_at(80, psn + 24'd10, 11'h063, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("DR-15 descriptor ahead");
    ack_now(80, psn + 24'd10);
    settle("DR-15 ack reaching it");

    // DR-12: equal PSNs, then the connection goes idle
    psn = next_psn[90];
    ack_now(90, psn - 24'd1);
    for (int k = 0; k < 3; k++)
      void'(put_at(90, psn, 11'(k * 9 + 2), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(90, psn + 24'd1, 11'h070, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("DR-12 setup");
    ack_now(90, psn);
    settle("DR-12 equal PSNs with no further ack");
    void'(put_at(90, psn + 24'd1, 11'h071, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    void'(put_at(90, psn + 24'd1, 11'h072, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    ack_now(90, psn + 24'd1);
    settle("DR-12 equal PSNs arriving with their ack");

    // DR-13: a wake-up never overtakes the write-through of its word
    index = 11'h3B4;
    total = fresh_operand(OP_SET);
    void'(queue_wait(index, COND_EQ, total));
    settle("DR-13 waiter");
    u_word_sink.hold_low = 1'b1;
    void'(put_at(95, next_psn[95], index, OP_SET, total, 0));
    tick(200);
    if (wake_valid === 1'b1)
      report_error("DR-13: wake-up offered while the write-through of its word is held");
    u_word_sink.hold_low = 1'b0;
    settle("DR-13 write-through released");

    // Port-level checks of stores and status
    directed_overflow();
    directed_arbiter_idle();
    directed_busy_fence();
    directed_successive_acks();
    directed_acks_beside_walk();
    directed_test_mode();
    check_registers("directed");
  endtask

  // ACK STREAM
  // Acks arrive at one per cycle on connections of one table bank that are
  // never in use, so none of them posts a walk. Meanwhile descriptors that
  // are already passed arrive on table bank 0, one on an emptied list and
  // one on a connection never used. A recheck or a first enqueue that has
  // waited 32 cycles for its bank takes it from the ack stage, so each must
  // be released while the stream still runs. The rounds stream on bank 1
  // and then on bank 0.
  localparam int STREAM_ACKS   = 600;
  localparam int RELEASE_LIMIT = 100;    // acceptance to write-through

  task automatic await_release(int connection, string what);
    longint accepted;
    int     waited;
    int     acks;
    last_step = what;
    waited = 0;
    while (reference_model::connection_queue[connection].size() == 0 && waited < 400) begin
      tick();
      waited++;
    end
    accepted = cycle;
    acks     = 0;
    while (reference_model::connection_queue[connection].size() > 0 && cycle - accepted < RELEASE_LIMIT) begin
      tick();
      acks += int'(ack_valid === 1'b1);
    end
    if (reference_model::connection_queue[connection].size() > 0)
      report_error($sformatf("%s: descriptor on connection %0d, passed on arrival, not released %0d cycles after it was taken, in which %0d acks arrived",
                             what, connection, RELEASE_LIMIT, acks));
    else
      $display("bench: %s: released %0d cycles after it was taken", what, cycle - accepted);
  endtask

  task automatic stream_round(int round, int stream_bank);
    int          used;
    int          fresh;
    int          waited;
    longint      first_ack;
    longint      acks_seen;
    logic [23:0] base;
    logic [23:0] fresh_psn;

    used  = 100 + 4 * round;
    fresh = 200 + 4 * round;
    base  = next_psn[used];
    void'(put_at(used, base, index_in_lane(0, 9'(300 + round)), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    ack_now(used, base);
    settle("ack stream: list emptied");

    // Stream, with one ack for each target connection
    fresh_psn = next_psn[fresh];
    for (int k = 0; k < STREAM_ACKS; k++) begin
      if (k == 40)
        ack_now(used, base + 24'd10);
      if (k == 300)
        ack_now(fresh, fresh_psn + 24'd10);
      ack_now(300 + 4 * (k % 32) + stream_bank, 24'(k + STREAM_ACKS * round));
    end
    first_ack = -1;
    acks_seen = 0;
    fork
      begin
        while (u_transport.backlog() > 0) begin
          tick();
          if (ack_valid === 1'b1) begin
            acks_seen++;
            if (first_ack < 0)
              first_ack = cycle;
          end
        end
      end
    join_none

    // Emptied list
    // The descriptor comes 100 cycles after its ack, so that only a recheck
    // can release it.
    waited = 0;
    while (reference_model::acked_psn[used] != base + 24'd10 && waited < 400) begin
      tick();
      waited++;
    end
    tick(100);
    void'(put_at(used, base + 24'd5, index_in_lane(1, 9'(300 + round)), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    await_release(used, $sformatf("ack stream on bank %0d, emptied list", stream_bank));

    // Connection never used
    waited = 0;
    while (!reference_model::ack_seen[fresh] && waited < 400) begin
      tick();
      waited++;
    end
    void'(put_at(fresh, fresh_psn + 24'd3, index_in_lane(2, 9'(300 + round)), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    await_release(fresh, $sformatf("ack stream on bank %0d, first descriptor", stream_bank));

    settle("ack stream drained", 4000);
    $display("bench: ack stream on bank %0d: %0d acks over %0d cycles", stream_bank, acks_seen, cycle - first_ack);
  endtask

  // CLOSE BESIDE A STALLED WALK
  // The word port is held while one ack releases 64 signals to lane 0, so
  // the walk stops for want of room. A close of an idle connection must
  // still be carried out, and acks on other connections must keep flowing,
  // since neither needs the walker.
  task automatic stalled_walk_close();
    int walked;
    int waited;

    walked = 60;
    for (int k = 0; k < 64; k++)
      void'(put_at(walked, next_psn[walked], index_in_lane(0, 9'(k)), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle("stalled walk: descriptors");
    u_word_sink.hold_low = 1'b1;
    ack_now(walked, next_psn[walked] - 24'd1);
    tick(200);

    last_step = "stalled walk: close";
    fork
      close_connection(70, 1'b0);
      begin
        tick(20);
        for (int k = 0; k < 40; k++)
          ack_now(301 + 4 * (k % 20), 24'(k));
        waited = 0;
        while (u_transport.backlog() > 0 && waited < 300) begin
          tick();
          waited++;
        end
        if (u_transport.backlog() > 0)
          report_error($sformatf("close beside a stalled walk: %0d of 40 acks still unsent after %0d cycles, %0d credits in hand",
                                 u_transport.backlog(), waited, u_transport.credits));
        u_word_sink.hold_low = 1'b0;
      end
    join
    settle("stalled walk: word port open", 8000);
  endtask

  task automatic test_starvation();
    stream_round(0, 1);
    stream_round(1, 0);
    stalled_walk_close();
    check_registers("starvation");
  endtask

  // RANDOM TRAFFIC
  bit polling;

  task automatic poll_registers();
    logic [31:0] value;
    while (polling) begin
      int lane;
      lane = random_below(LANE_COUNT);
      read_counter_bounded(lane, chance(50) ? CNT_SIGNALS : CNT_WAKES);
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[31:5] !== '0)
        report_error($sformatf("STATUS 0x%08h during traffic", value));
      tick(100 + random_below(200));
    end
  endtask

  task automatic test_random();
    int sizes[4];
    int delays[4];

    sizes = '{1, 4, 16, 512};
    delays = '{0, 8, 64, 200};
    reserved_bits = 1'b1;
    u_transport.reserved_percent = 10;
    for (int phase = 0; phase < 3; phase++) begin
      int closes;
      random_traffic_defaults();
      random_first_connection    = random_below(CONNECTIONS);
      random_connection_count    = sizes[random_below(4)];
      random_ack_delay_limit          = delays[random_below(4)];
      equal_percent              = random_below(25);
      coalesce_percent           = random_below(30);
      stale_percent              = random_below(20);
      invalid_percent            = random_below(5);
      loose_wait_percent         = random_below(30);
      index_count                = chance(30) ? 8 << random_below(6) : INDICES;
      index_first                = random_below(INDICES - index_count + 1);
      u_descriptors.idle_percent = random_below(60);
      u_waits.idle_percent       = random_below(60);
      u_wake_sink.ready_percent  = 50 + random_below(51);
      u_word_sink.ready_percent  = 50 + random_below(51);
      u_wake_sink.stall_permille = random_below(3);
      u_word_sink.stall_permille = random_below(3);
      u_wake_sink.stall_shortest = 20;
      u_wake_sink.stall_longest  = 400;
      u_word_sink.stall_shortest = 20;
      u_word_sink.stall_longest  = 400;
      $display("bench: random phase %0d: %0d connections from %0d, ack delay_cycles up to %0d, indices %0d from %0d, equal %0d%%, coalesced %0d%%, stale %0d%%",
               phase, random_connection_count, random_first_connection, random_ack_delay_limit, index_count, index_first,
               equal_percent, coalesce_percent, stale_percent);

      polling = 1'b1;
      fork
        poll_registers();
      join_none
      tick(2000);
      polling = 1'b0;
      stop_traffic();
      u_wake_sink.always_ready();
      u_word_sink.always_ready();
      ack_everything();
      while (u_registers.busy)
        tick();
      settle($sformatf("random phase %0d", phase), 8000);

      // Close a few idle connections of this phase
      closes = 0;
      for (int k = 0; k < random_connection_count && closes < 3; k++) begin
        int c;
        c = (random_first_connection + k) % CONNECTIONS;
        if (reference_model::list_open[c]) begin
          close_connection(c, 1'b0);
          closes++;
        end
      end
      check_free_slots($sformatf("closes after random phase %0d", phase));
    end
    check_registers("random");
  endtask

  // REVIEW CASES
  // Each part prints its own figures and error count, so that the combined
  // run shows which case failed.
  function automatic void note_dry(logic [8:0] connection);
    int waiting;
    waiting = 0;
    for (int k = 0; k < reference_model::connection_queue[connection].size(); k++)
      if (!reference_model::passed(reference_model::connection_queue[connection][k]))
        waiting++;
    dry_acks++;
    if (window_open[1] && waiting < dry_fewest)
      dry_fewest = waiting;
  endfunction

  function automatic void open_window(int w);
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      window_events[w][kind] = 0;
      window_first[w][kind]  = 0;
      window_last[w][kind]   = 0;
    end
    for (int kind = 0; kind < 3; kind++)
      window_stalls[w][kind] = 0;
    window_open[w] = 1'b1;
  endfunction

  function automatic void start_recording();
    review_ack_seen.delete();
    review_ack_connection.delete();
    review_credit_seen.delete();
    review_recording = 1'b1;
  endfunction

  // ACKS IN ONE TABLE BANK
  // Connection 4j of bank 0 signals one index of lane j mod 4. Descriptors
  // go to the connections in turn, one per cycle, and each is acked alone a
  // fixed delay after it is taken. Every ack therefore releases one signal
  // and stops on the next descriptor of its list, and the releases visit
  // the lanes in turn.
  localparam real ACK_FLOOR = 31.0 / 32.0;   // one recheck claim in 32 cycles

  task automatic bank_acks_round(string name, int connections, int puts, int delay_cycles, int word_base);
    logic [10:0] index[128];
    int          history_start[128];
    int          expected[128];
    logic [63:0] total[128];
    int          errors;
    longint      run_start;
    real         acks;
    real         signals;
    real         descriptors;

    errors = error_count;
    for (int j = 0; j < connections; j++) begin
      index[j]           = index_in_lane(j % LANE_COUNT, 9'(word_base + j));
      history_start[j]   = reference_model::word_history[index[j]].size();
      total[j]           = word_now(index[j]);
      expected[j]        = 0;
      dry_watched[4 * j] = 1'b1;
    end
    for (int k = 0; k < puts; k++) begin
      int          j;
      logic [63:0] operand;
      j        = k % connections;
      operand  = fresh_operand(OP_ADD);
      total[j] += operand;
      expected[j]++;
      void'(queue_put(4 * j, 1, index[j], OP_ADD, operand, delay_cycles));
    end

    // Steady window. It opens once the acks on offer belong to descriptors
    // that were taken one per cycle, and closes with the last descriptor.
    last_step  = name;
    dry_acks   = 0;
    dry_fewest = 1 << 30;
    part_longest_lag = 0;
    run_start  = cycle;
    while (!window_open[1] && u_descriptors.backlog() > 0) begin
      tick();
      if (descriptor_run == 0)
        run_start = cycle;
      if (dry_acks > 0 && cycle >= run_start + delay_cycles + 8)
        open_window(1);
    end
    if (!window_open[1])
      report_error($sformatf("%s: descriptors were never taken one per cycle for %0d cycles, so no steady window opened", name, delay_cycles + 8));
    while (u_descriptors.backlog() > 0)
      tick();
    window_open[1] = 1'b0;
    settle({name, ": drained"}, 8000);
    for (int j = 0; j < connections; j++)
      dry_watched[4 * j] = 1'b0;

    // Every signal once, in order, and the word is the sum
    for (int j = 0; j < connections; j++) begin
      int written;
      written = reference_model::word_history[index[j]].size() - history_start[j];
      if (written != expected[j])
        report_error($sformatf("%s: connection %0d index 0x%03h written through %0d times, expected %0d",
                               name, 4 * j, index[j], written, expected[j]));
      if (word_now(index[j]) !== total[j])
        report_error($sformatf("%s: connection %0d index 0x%03h word 0x%016h, expected 0x%016h",
                               name, 4 * j, index[j], word_now(index[j]), total[j]));
    end

    acks        = window_rate(1, EVENT_ACK);
    signals     = window_rate(1, EVENT_SIGNAL);
    descriptors = window_rate(1, EVENT_DESCRIPTOR);
    if (dry_fewest < 1)
      report_error($sformatf("%s: a list ran dry during the steady window", name));
    if (descriptors < 0.999)
      report_error($sformatf("%s: descriptors fell to %0.3f per cycle in the steady window, so acks were not offered one per cycle",
                             name, descriptors));
    else if (acks < ACK_FLOOR)
      report_error($sformatf("%s: %0.3f acks per cycle with one descriptor and one ack offered per cycle, expected at least %0.3f",
                             name, acks, ACK_FLOOR));
    $display("bench: %s: %0d acks in %0d cycles, %0.3f acks, %0.3f signals and %0.3f descriptors per cycle, %0d credit stalls, %0d descriptor stalls",
             name, window_events[1][EVENT_ACK], window_last[1][EVENT_ACK] - window_first[1][EVENT_ACK] + 1,
             acks, signals, descriptors, window_stalls[1][STALL_CREDIT], window_stalls[1][STALL_SIGNAL]);
    $display("bench: %s: fewest descriptors left unpassed behind an ack %0d, longest ack to credit %0d cycles, %0d errors",
             name, dry_fewest, part_longest_lag, error_count - errors);
  endtask

  task automatic test_bank_acks();
    bank_acks_round("bank acks, connections 0 4 8 12", 4, 1024, 48, 0);
    bank_acks_round("bank acks, all 128 of bank 0", 128, 1024, 300, 16);
    check_registers("bank acks");
  endtask

  // CLOSE IN THE ACK'S UPDATE CYCLE
  // Acks on a connection that is never in use arrive at every edge around
  // the close. The close holds the table's read port for two cycles, and
  // the two credits missing from that stream give the cycle of its read.
  // A calibration close of an unused connection gives, for each phase of
  // cfg_clk against core_clk, the cycle at which a close that nothing
  // delays takes the port. Offset is the close's first check cycle less the
  // update cycle of the ack of C, the cycle after that ack's table read.
  localparam int STREAM_CONNECTION = 2;
  localparam int STREAM_BEFORE     = 8;
  localparam int STREAM_AFTER      = 72;
  localparam int FIRST_OFFSET      = -3;
  localparam int LAST_OFFSET       = 4;

  int          free_read;                   // FREE_SLOTS at the last read
  int          free_model;                  // the model's count at that read
  int          close_lag[int];              // close read edge less the first edge that sees csr_req, by phase
  logic [23:0] stream_psn;

  // Waits for a rising edge of cfg_clk and gives the core edge that will
  // first see csr_req of a write issued at the next rising edge.
  task automatic align_close(output longint sample_edge, output int phase);
    real rise;
    @(posedge cfg_clk);
    rise         = $realtime + 1.5 * cfg_period;
    sample_edge  = longint'($floor(rise / core_period + 0.5)) + 1;
    phase        = $rtoi((rise - core_period * $floor(rise / core_period)) * 1000.0 + 0.5);
  endtask

  function automatic void push_stream(longint first, longint last, int connections[$], longint edges[$],
                                      logic [23:0] psns[$]);
    for (longint position = first; position <= last; position++) begin
      bit placed;
      placed = 1'b0;
      foreach (edges[k])
        if (edges[k] == position) begin
          u_transport.push(9'(connections[k]), psns[k], position - 1);
          placed = 1'b1;
        end
      if (!placed) begin
        u_transport.push(9'(STREAM_CONNECTION), stream_psn, position - 1);
        stream_psn++;
      end
    end
  endfunction

  // Returns the close's read cycle, or -1 when the stream shows none.
  function automatic longint stream_close_edge(string name, longint first, longint last);
    for (longint position = first; position <= last; position++)
      if (!review_ack_seen.exists(position)) begin
        report_error($sformatf("%s: no ack sampled at edge %0d, the stream is broken", name, position));
        return -1;
      end
    for (longint position = first + CREDIT_DELAY; position <= last + CREDIT_DELAY; position++)
      if (!review_credit_seen.exists(position))
        return position - 3;
    return -1;
  endfunction

  // FREE_SLOTS must move as the model's count does since the last read,
  // so that a lost slot is reported once, in the step that lost it.
  task automatic check_free_change(string what);
    logic [31:0] value;
    int          expected;
    expected = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
    read_register(REG_FREE_SLOTS, value);
    if (int'(value) - free_read != expected - free_model)
      report_error($sformatf("%s: FREE_SLOTS moved from %0d to %0d, the model from %0d to %0d",
                             what, free_read, int'(value), free_model, expected));
    free_read  = int'(value);
    free_model = expected;
  endtask

  task automatic write_close(int target, output bit refused, output longint request_seen);
    logic [31:0] status;
    @(posedge cfg_clk);
    close_in_flight = 1'b1;
    u_registers.write_register(REG_CLOSE, 32'(target));
    close_in_flight = 1'b0;
    request_seen = request_core_edge;
    read_register(REG_CLOSE_STATUS, status);
    if (status[1] !== 1'b0)
      report_error($sformatf("close of connection %0d: CLOSE_STATUS 0x%08h with pending set after the write", target, status));
    refused = status[0] === 1'b1;
  endtask

  task automatic calibrate_close(int target);
    longint      sample_edge;
    longint      close_edge;
    longint      request_seen;
    int          phase;
    bit          refused;
    int          none[$];
    longint      no_edges[$];
    logic [23:0] no_psns[$];

    settle("close calibration: idle");
    align_close(sample_edge, phase);
    start_recording();
    push_stream(sample_edge - STREAM_BEFORE, sample_edge + STREAM_AFTER, none, no_edges, no_psns);
    write_close(target, refused, request_seen);
    settle("close calibration: stream done");
    review_recording = 1'b0;
    if (request_seen != sample_edge)
      report_error($sformatf("close calibration: csr_req first seen at edge %0d, expected %0d", request_seen, sample_edge));
    if (refused)
      report_error($sformatf("close calibration: close of unused connection %0d refused", target));
    else
      reference_model::note_close(9'(target));
    close_edge = stream_close_edge("close calibration", sample_edge - STREAM_BEFORE, sample_edge + STREAM_AFTER);
    if (close_edge < 0) begin
      report_error("close calibration: the close took no cycle of the table read port within the stream");
      return;
    end
    close_lag[phase] = int'(close_edge - sample_edge);
    $display("bench: close calibration: cfg_clk phase %0d ps, close reads the table %0d edges after csr_req is first seen",
             phase, close_lag[phase]);
  endtask

  // One round. With pending set, C holds two descriptors that its ack passes;
  // otherwise C's list has emptied and the ack only moves its PSN. In both,
  // a walk of 24 signals on W keeps the walker busy, so the walk that the
  // ack of C posts enters the walk list.
  task automatic close_update_round(int round, bit pending, int offset, output bit hit);
    int          target;
    int          walked;
    int          other;
    logic [10:0] index;
    logic [23:0] base;
    logic [23:0] acked;
    logic [23:0] walked_last;
    longint      sample_edge;
    longint      expected_edge;
    longint      close_edge;
    longint      target_edge;
    longint      request_seen;
    int          phase;
    bit          refused;
    bit          close_first;
    string       order;
    string       outcome;
    string       wanted;
    int          connections[$];
    longint      edges[$];
    logic [23:0] psns[$];
    string       name;

    hit    = 1'b0;
    name   = $sformatf("close in update cycle, pending list, offset %0d", offset);
    if (!pending)
      name = $sformatf("close in update cycle, emptied list, offset %0d", offset);
    target = 257 + 4 * round;
    walked = 259 + 4 * round;
    other  = 258 + 4 * round;
    index  = index_in_lane(round % LANE_COUNT, 9'(200 + round));
    base   = next_psn[target];

    // Lists
    if (pending) begin
      void'(put_at(target, base, index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
      acked = put_at(target, base + 24'd1, index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    end else begin
      void'(put_at(target, base, index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
      ack_now(target, base);
      acked = base + 24'd5;
    end
    for (int k = 0; k < 24; k++)
      walked_last = put_at(walked, next_psn[walked], index_in_lane(k % LANE_COUNT, 9'(240 + k)),
                           OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    settle({name, ": lists"});
    check_free_change({name, ": lists"});

    // Acks and close
    do
      align_close(sample_edge, phase);
    while (!close_lag.exists(phase));
    expected_edge = sample_edge + close_lag[phase];
    target_edge   = expected_edge - 3 - offset;
    connections.push_back(walked);
    connections.push_back(target);
    edges.push_back(target_edge - 4);
    edges.push_back(target_edge);
    psns.push_back(walked_last);
    psns.push_back(acked);
    start_recording();
    push_stream(sample_edge - STREAM_BEFORE, sample_edge + close_lag[phase] + STREAM_AFTER, connections, edges, psns);
    write_close(target, refused, request_seen);
    settle({name, ": stream done"});
    review_recording = 1'b0;
    if (request_seen != sample_edge)
      report_error($sformatf("%s: csr_req first seen at edge %0d, expected %0d", name, request_seen, sample_edge));
    if (!review_ack_seen.exists(target_edge) || review_ack_connection[target_edge] != target)
      report_error($sformatf("%s: the ack of connection %0d was not sampled at edge %0d", name, target, target_edge));
    close_edge = stream_close_edge(name, sample_edge - STREAM_BEFORE, sample_edge + close_lag[phase] + STREAM_AFTER);
    if (close_edge < 0) begin
      report_error($sformatf("%s: the close took no cycle of the table read port within the stream", name));
      return;
    end

    // The ack's table read comes at the edge after it is sampled unless the
    // close holds the port then. A close that checks before that read is
    // delayed by nothing, so it must land where calibration puts it.
    close_first = close_edge <= target_edge + 1;
    if (offset <= -2 && close_edge != expected_edge)
      report_error($sformatf("%s: close read the table at edge %0d, calibration gives %0d, so the offset is unknown",
                             name, close_edge, expected_edge));
    hit = offset == 0;

    // Either order is allowed. Taken after the ack, the close finds the list
    // empty, succeeds and clears ack seen. Taken before it, the close is
    // refused while descriptors are pending, and the ack then loads its PSN
    // into a closed connection.
    order   = "after";
    outcome = "accepted";
    wanted  = "accepted";
    if (close_first)
      order = "before";
    if (refused)
      outcome = "refused";
    if (pending && close_first)
      wanted = "refused";
    if (refused != (pending && close_first))
      report_error($sformatf("%s: close %s, expected %s for a close taken %s the ack", name, outcome, wanted, order));
    if (!refused) begin
      reference_model::note_close(9'(target));
      if (close_first)
        reference_model::note_ack(9'(target), acked);
    end
    check_free_change({name, ": close"});
    $display("bench: %s: ack of connection %0d at edge %0d, close read at edge %0d (undelayed %0d), taken %s the ack, %s",
             name, target, target_edge, close_edge, expected_edge, order, outcome);

    // Slots reused after the close, and a descriptor that only the PSN kept
    // by a closed connection would pass
    for (int k = 0; k < 3; k++)
      void'(put_at(other, next_psn[other], index_in_lane(k, 9'(270 + round)), OP_ADD, fresh_operand(OP_ADD), ACK_DEFERRED));
    void'(put_at(target, acked, index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle({name, ": descriptor after the close"});
    release_deferred(other);
    ack_now(target, acked + 24'd8);
    settle({name, ": final acks"});
    if (reference_model::connection_queue[target].size() != 0 || reference_model::connection_queue[other].size() != 0)
      report_error($sformatf("%s: descriptors still pending after the final acks", name));
  endtask

  task automatic test_close_update();
    int hits[2];
    int errors;
    int round;

    errors     = error_count;
    stream_psn = 24'h10_0000;
    free_read  = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
    free_model = free_read;
    close_lag.delete();
    for (int k = 0; k < 4 && close_lag.size() < 2; k++)
      calibrate_close(509 - 4 * k);
    round = 0;
    for (int pending = 1; pending >= 0; pending--) begin
      hits[pending] = 0;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        bit hit;
        close_update_round(round, pending[0], offset, hit);
        hits[pending] += int'(hit);
        round++;
      end
    end
    $display("bench: close in update cycle: offsets %0d to %0d run with pending and with emptied lists, offset 0 hit %0d and %0d times",
             FIRST_OFFSET, LAST_OFFSET, hits[1], hits[0]);
    if (hits[1] == 0 || hits[0] == 0)
      report_error("close in update cycle: offset 0 was not reached");
    check_registers("close in update cycle");
    $display("bench: close in update cycle: %0d errors", error_count - errors);
  endtask

  // CLOSE BESIDE A WALK OF ITS BANK
  // Connection C of table bank 1 has had its only descriptor acked, so its
  // list is empty and a close is accepted. An ack in the stream passes the
  // 12 descriptors of W, in the same bank, released to the lanes in turn.
  // In the stop variant W holds a 13th descriptor that the ack does not
  // pass, so the walk ends with a read and a stop write. In the tail variant
  // the walk reaches the tail and stops as it releases its last signal.
  // Rounds place the close's table read from 10 to 17 cycles after the ack
  // of W. The walker issues no read in the close's read and update cycles,
  // so every release due from then on comes two cycles late, and the count
  // of late releases against a round without a close gives the offset.
  localparam int BANK_WALK    = 12;
  localparam int BANK_FIRST_SPACING = BANK_WALK - 2;   // close read edge less the edge of the ack of W
  localparam int BANK_LAST_SPACING  = BANK_WALK + 5;

  longint bank_walk_timing[BANK_WALK];           // write-through edges less the ack edge, no close

  function automatic longint recorded_ack(int connection);
    foreach (review_ack_seen[position])
      if (review_ack_connection[position] == connection)
        return position;
    return -1;
  endfunction

  task automatic close_bank_round(int round, bit stop_read, int spacing, output int moved);
    int          target;
    int          walked;
    logic [10:0] target_index;
    logic [10:0] walked_index[BANK_WALK];
    logic [23:0] old_psn;
    logic [23:0] reopen_psn;
    logic [23:0] walked_last;
    logic [23:0] walked_stop;
    longint      sample_edge;
    longint      expected_edge;
    longint      stream_start;
    longint      close_edge;
    longint      walk_edge;
    longint      request_seen;
    int          phase;
    int          history;
    bit          refused;
    int          connections[$];
    longint      edges[$];
    logic [23:0] psns[$];
    string       name;

    moved  = 0;
    name   = $sformatf("close beside a walk, %s variant, no close", stop_read ? "stop" : "tail");
    if (spacing >= 0)
      name = $sformatf("close beside a walk, %s variant, close %0d cycles after the ack", stop_read ? "stop" : "tail", spacing);
    target       = 8 * round + 1;
    walked       = 8 * round + 5;
    target_index = index_in_lane(round % LANE_COUNT, 9'(440 + round));

    // Lists
    old_psn = put_at(target, next_psn[target], target_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE) + 24'd16;
    ack_now(target, old_psn);
    for (int k = 0; k < BANK_WALK; k++) begin
      walked_index[k] = index_in_lane(k % LANE_COUNT, 9'(100 + 16 * round + k));
      walked_last     = put_at(walked, next_psn[walked], walked_index[k], OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    end
    walked_stop = walked_last + 24'd1;
    if (stop_read)
      void'(put_at(walked, walked_stop, index_in_lane(0, 9'(100 + 16 * round + BANK_WALK)), OP_ADD,
                   fresh_operand(OP_ADD), ACK_NONE));
    settle({name, ": lists"});
    check_free_change({name, ": lists"});

    // Walk timing without a close
    if (spacing < 0) begin
      start_recording();
      ack_now(walked, walked_last);
      settle({name, ": walk"});
      review_recording = 1'b0;
      walk_edge = recorded_ack(walked);
      for (int k = 0; k < BANK_WALK; k++)
        bank_walk_timing[k] = reference_model::word_seen[walked_index[k]][$] - walk_edge;
      $display("bench: %s: ack of connection %0d at edge %0d, write-throughs %0d to %0d cycles after it",
               name, walked, walk_edge, bank_walk_timing[0], bank_walk_timing[BANK_WALK - 1]);
    end else begin
      do
        align_close(sample_edge, phase);
      while (!close_lag.exists(phase));
      expected_edge = sample_edge + close_lag[phase];
      stream_start  = sample_edge - STREAM_BEFORE;
      if (expected_edge - spacing - 2 < stream_start)
        stream_start = expected_edge - spacing - 2;
      connections.push_back(walked);
      edges.push_back(expected_edge - spacing);
      psns.push_back(walked_last);
      start_recording();
      push_stream(stream_start, expected_edge + STREAM_AFTER, connections, edges, psns);
      write_close(target, refused, request_seen);
      settle({name, ": stream done"});
      review_recording = 1'b0;
      if (request_seen != sample_edge)
        report_error($sformatf("%s: csr_req first seen at edge %0d, expected %0d", name, request_seen, sample_edge));
      walk_edge = recorded_ack(walked);
      if (walk_edge != expected_edge - spacing)
        report_error($sformatf("%s: the ack of connection %0d was sampled at edge %0d, expected %0d",
                               name, walked, walk_edge, expected_edge - spacing));
      close_edge = stream_close_edge(name, stream_start, expected_edge + STREAM_AFTER);
      if (close_edge != expected_edge)
        report_error($sformatf("%s: close read the table at edge %0d, calibration gives %0d, so the offset is unknown",
                               name, close_edge, expected_edge));
      if (refused)
        report_error($sformatf("%s: close of connection %0d refused with its list empty", name, target));
      else
        reference_model::note_close(9'(target));
      for (int k = 0; k < BANK_WALK; k++)
        if (reference_model::word_seen[walked_index[k]][$] - walk_edge != bank_walk_timing[k])
          moved++;
      check_free_change({name, ": close"});
      $display("bench: %s: ack of connection %0d at edge %0d, close of connection %0d read at edge %0d, %0d of %0d releases late",
               name, walked, walk_edge, target, close_edge, moved, BANK_WALK);
    end

    // Reopened at or before the old PSN. The close cleared ack seen, so the
    // descriptor waits for a new ack of C.
    reopen_psn = stop_read ? old_psn : old_psn - 24'd7;
    history    = reference_model::word_history[target_index].size();
    void'(put_at(target, reopen_psn, target_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    while (u_descriptors.backlog() > 0 || signal_valid === 1'b1)
      tick();
    tick(100);
    if (spacing >= 0 && reference_model::word_history[target_index].size() != history)
      report_error($sformatf("%s: descriptor of connection %0d at PSN 0x%06h, at or before the PSN 0x%06h acked before the close, released before a new ack",
                             name, target, reopen_psn, old_psn));
    check_free_change({name, ": reopened"});
    ack_now(target, reopen_psn);
    if (stop_read)
      ack_now(walked, walked_stop);
    settle({name, ": final acks"});
    if (reference_model::word_history[target_index].size() != history + 1)
      report_error($sformatf("%s: connection %0d index 0x%03h written through %0d times after the reopening, expected 1",
                             name, target, target_index, reference_model::word_history[target_index].size() - history));
    check_free_change({name, ": final acks"});
  endtask

  task automatic test_close_bank();
    int errors;
    int round;
    int moved[BANK_LAST_SPACING + 1];
    int reached;

    errors     = error_count;
    stream_psn = 24'h20_0000;
    free_read  = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
    free_model = free_read;
    close_lag.delete();
    for (int k = 0; k < 4 && close_lag.size() < 2; k++)
      calibrate_close(509 - 4 * k);
    round = 0;
    for (int stop_read = 1; stop_read >= 0; stop_read--) begin
      int unused;
      close_bank_round(round, stop_read[0], -1, unused);
      round++;
      for (int spacing = BANK_FIRST_SPACING; spacing <= BANK_LAST_SPACING; spacing++) begin
        close_bank_round(round, stop_read[0], spacing, moved[spacing]);
        round++;
      end

      // The stop falls in the close's update cycle when the close's read
      // blocks the walk's last read: the last release is late in the tail
      // variant, and in the stop variant no release is late one cycle after
      // a round in which only the last one was.
      reached = -1;
      for (int spacing = BANK_FIRST_SPACING; spacing <= BANK_LAST_SPACING; spacing++)
        if (stop_read ? spacing > BANK_FIRST_SPACING && moved[spacing] == 0 && moved[spacing - 1] == 1 : moved[spacing] == 1)
          reached = spacing;
      if (reached < 0)
        report_error($sformatf("close beside a walk, %s variant: no round put the walker's stop in the close's update cycle",
                               stop_read ? "stop" : "tail"));
      else
        $display("bench: close beside a walk, %s variant: the stop would fall in the close's update cycle with the close %0d cycles after the ack",
                 stop_read ? "stop" : "tail", reached);
    end
    check_registers("close beside a walk");
    $display("bench: close beside a walk: %0d errors", error_count - errors);
  endtask

  // LONG WALK
  // One ack passes 400 descriptors of one index, so lane 0 takes the walk's
  // releases at one per two cycles, and acks that each release one signal
  // on other lanes follow it. The east ports stay ready. Each credit is due
  // 64 cycles after its ack plus two for each signal that was passed and not
  // yet written through when the ack was sampled.
  localparam int LONG_WALK = 400;
  localparam int LATER_ACKS = 16;

  task automatic test_long_walk();
    int          walked;
    logic [10:0] index;
    logic [23:0] last;
    logic [63:0] total;
    int          history_start;
    int          others[LATER_ACKS];
    logic [10:0] other_index[LATER_ACKS];
    logic [23:0] other_psn[LATER_ACKS];
    longint      ack_edge;
    longint      first_write;
    longint      last_write;
    longint      later_first;
    longint      later_last;
    longint      parked;
    longint      slowest_release;
    longint      ack_order[$];
    longint      credit_order[$];
    int          errors;

    errors = error_count;
    walked        = 401;
    index         = index_in_lane(0, 9'(480));
    history_start = reference_model::word_history[index].size();
    total         = word_now(index);
    for (int k = 0; k < LONG_WALK; k++) begin
      logic [63:0] operand;
      operand = fresh_operand(OP_ADD);
      total  += operand;
      last    = put_at(walked, next_psn[walked], index, OP_ADD, operand, ACK_NONE);
    end
    for (int k = 0; k < LATER_ACKS; k++) begin
      others[k]      = 403 + 4 * k;
      other_index[k] = index_in_lane(1 + k % 3, 9'(481 + k));
      other_psn[k]   = put_at(others[k], next_psn[others[k]], other_index[k], OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    end
    settle("long walk: descriptors queued", 4000);

    // One ack for the walk, then one per cycle on the other connections
    part_longest_lag  = 0;
    part_least_margin = NO_DEADLINE;
    walk_allowance    = 1'b1;
    start_recording();
    ack_now(walked, last);
    ack_edge = cycle + 1;
    for (int k = 0; k < LATER_ACKS; k++)
      u_transport.push(9'(others[k]), other_psn[k], ack_edge + 15 + k);
    settle("long walk: drained", 6000);
    review_recording = 1'b0;
    walk_allowance   = 1'b0;
    ack_edge         = recorded_ack(walked);

    // Figures
    if (reference_model::word_history[index].size() - history_start != LONG_WALK) begin
      report_error($sformatf("long walk: index 0x%03h written through %0d times, expected %0d", index,
                             reference_model::word_history[index].size() - history_start, LONG_WALK));
      return;
    end
    if (word_now(index) !== total)
      report_error($sformatf("long walk: word 0x%016h, expected 0x%016h", word_now(index), total));
    first_write = reference_model::word_seen[index][history_start];
    last_write  = reference_model::word_seen[index][$];
    later_first = -1;
    later_last  = -1;
    foreach (review_ack_seen[position])
      if (review_ack_connection[position] != walked) begin
        if (later_first < 0)
          later_first = position;
        later_last = position;
      end
    // Credits return in the order the acks were sampled, the walk's own
    // first. A later ack whose credit comes at once while the long walk
    // runs has left its own walk waiting in the walk list.
    foreach (review_ack_seen[position])
      ack_order.push_back(position);
    foreach (review_credit_seen[position])
      credit_order.push_back(position);
    parked = 0;
    for (int k = 1; k < ack_order.size() && k < credit_order.size(); k++)
      if (credit_order[k] - ack_order[k] <= 2 * CREDIT_DELAY && credit_order[k] < last_write)
        parked++;
    slowest_release = 0;
    for (int k = 0; k < LATER_ACKS; k++) begin
      longint released;
      released = reference_model::word_seen[other_index[k]][$];
      if (released - later_first > slowest_release)
        slowest_release = released - later_first;
    end
    $display("bench: long walk: ack at edge %0d, %0d signals written through from edge %0d to %0d, walk %0d cycles from the ack",
             ack_edge, LONG_WALK, first_write, last_write, last_write - ack_edge);
    $display("bench: long walk: %0d later acks sampled from edge %0d to %0d, %0d of them taken at once (credit within %0d cycles), each leaving a walk in the walk list",
             LATER_ACKS, later_first, later_last, parked, 2 * CREDIT_DELAY);
    $display("bench: long walk: longest ack to credit %0d cycles, limit %0d + %0d x %0d = %0d cycles, last later signal written through %0d cycles after the first later ack",
             part_longest_lag, CREDIT_LIMIT, RELEASE_CYCLES, longest_lag_releases,
             CREDIT_LIMIT + RELEASE_CYCLES * longest_lag_releases, slowest_release);
    if (part_least_margin == NO_DEADLINE)
      report_error("long walk: no credit was checked against the limit with the east ports ready");
    else
      $display("bench: long walk: least margin %0d cycles, for the ack of edge %0d, credit after %0d cycles, limit %0d + %0d x %0d = %0d cycles",
               part_least_margin, margin_ack_edge, margin_lag, CREDIT_LIMIT, RELEASE_CYCLES, margin_releases,
               CREDIT_LIMIT + RELEASE_CYCLES * margin_releases);
    if (part_least_margin < 0)
      report_error($sformatf("long walk: the credit of the ack of edge %0d came back %0d cycles after it with the east ports ready, more than %0d with %0d signals released ahead",
                             margin_ack_edge, margin_lag, CREDIT_LIMIT + RELEASE_CYCLES * margin_releases, margin_releases));
    check_registers("long walk");
    $display("bench: long walk: %0d errors", error_count - errors);
  endtask

  // A core reset between the parts keeps a fault found by one part out of
  // the register checks of the next.
  task automatic test_review();
    int errors;
    errors = error_count;
    test_bank_acks();
    $display("bench: bank acks: %0d errors", error_count - errors);
    core_reset();
    test_close_update();
    core_reset();
    test_close_bank();
    core_reset();
    test_long_walk();
    core_reset();
    test_close_writeback();
  endtask

  // CLOSE BESIDE A WALK LIST WRITE-BACK
  // Connections C and W share table bank 3. A descriptor of W is taken in
  // the middle of an ack stream, so the recheck that its enqueue posts waits
  // behind the acks. An ack of W then releases that descriptor and empties
  // the list. One ack is left out of the stream so that the recheck takes
  // the table read port in the cycle in which the close of C is decided. Its
  // walk finds head equal to tail and only writes W's record back, which
  // must wait until the close's update cycle has passed.
  // The stream shows the cycle at the port. Its credits go missing for the
  // recheck's read cycle and for the close's read and update cycles. A
  // recheck that was not taken then would wait behind the acks that the
  // close held back, and its aging claim would remove a later credit.
  localparam int WRITEBACK_ENQUEUE = 16;   // descriptor of W, edges before the close is decided
  localparam int WRITEBACK_ACK     = 8;    // ack of W, edges before the close is decided

  task automatic test_close_writeback();
    int          errors;
    int          target;
    int          walked;
    logic [10:0] target_index;
    logic [10:0] walked_index;
    logic [10:0] later_index;
    logic [23:0] old_psn;
    logic [23:0] reopen_psn;
    logic [23:0] walked_psn;
    logic [23:0] later_psn;
    longint      sample_edge;
    longint      decision_edge;
    longint      stream_start;
    longint      stream_end;
    longint      gap_edge;
    longint      walked_edge;
    longint      enqueue_edge;
    longint      request_seen;
    longint      missing[$];
    longint      expected_missing[$];
    int          phase;
    int          target_history;
    int          walked_history;
    int          later_history;
    bit          refused;
    bit          enqueued;
    bit          matched;
    string       name;

    errors       = error_count;
    name         = "close beside a write-back";
    stream_psn   = 24'h30_0000;
    free_read    = SLOTS - reference_model::signals_pending() - reference_model::open_lists();
    free_model   = free_read;
    target       = 303;
    walked       = 307;
    target_index = index_in_lane(1, 9'(300));
    walked_index = index_in_lane(2, 9'(301));
    later_index  = index_in_lane(3, 9'(302));
    close_lag.delete();
    for (int k = 0; k < 4 && close_lag.size() < 2; k++)
      calibrate_close(509 - 4 * k);

    // Both lists in use and empty, C with ack seen
    old_psn = put_at(target, next_psn[target], target_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE) + 24'd16;
    ack_now(target, old_psn);
    walked_psn = put_at(walked, next_psn[walked], walked_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    ack_now(walked, walked_psn);
    settle({name, ": lists"});
    check_free_change({name, ": lists"});

    // Stream with one ack left out, descriptor and ack of W, close of C
    do
      align_close(sample_edge, phase);
    while (!close_lag.exists(phase));
    decision_edge = sample_edge + close_lag[phase] - 1;
    stream_start  = cycle + 2;
    stream_end    = decision_edge + STREAM_AFTER;
    gap_edge      = decision_edge - 1;
    walked_edge   = decision_edge - WRITEBACK_ACK;
    if (decision_edge - WRITEBACK_ENQUEUE < stream_start + 2)
      report_error($sformatf("%s: close decided at edge %0d, too soon after the stream starts at edge %0d",
                             name, decision_edge, stream_start));
    walked_psn = walked_psn + 24'd1;
    start_recording();
    for (longint position = stream_start; position <= stream_end; position++) begin
      if (position == gap_edge)
        continue;
      if (position == walked_edge) begin
        u_transport.push(9'(walked), walked_psn, position - 1);
      end else begin
        u_transport.push(9'(STREAM_CONNECTION), stream_psn, position - 1);
        stream_psn++;
      end
    end
    enqueued     = 1'b0;
    enqueue_edge = -1;
    walked_history = reference_model::word_history[walked_index].size();
    fork
      begin
        while (cycle < decision_edge - WRITEBACK_ENQUEUE)
          tick();
        void'(put_at(walked, walked_psn, walked_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
        do begin
          @(negedge core_clk);
          #(core_period / 4.0);
        end while (signal_valid !== 1'b1 || signal_ready !== 1'b1
                   || signal_descriptor[DESC_CONN_LSB +: CONN_W] != 9'(walked));
        enqueue_edge = cycle + 1;
        enqueued     = 1'b1;
      end
    join_none
    write_close(target, refused, request_seen);
    while (!enqueued)
      tick();
    settle({name, ": stream done"});
    review_recording = 1'b0;
    if (request_seen != sample_edge)
      report_error($sformatf("%s: csr_req first seen at edge %0d, expected %0d", name, request_seen, sample_edge));
    if (refused)
      report_error($sformatf("%s: close of connection %0d refused with its list empty", name, target));
    else
      reference_model::note_close(9'(target));

    // Cycle reached
    if (!review_ack_seen.exists(walked_edge) || review_ack_connection[walked_edge] != walked)
      report_error($sformatf("%s: the ack of connection %0d was not sampled at edge %0d", name, walked, walked_edge));
    if (enqueue_edge <= stream_start + CREDIT_DELAY || enqueue_edge >= walked_edge - 2)
      report_error($sformatf("%s: descriptor of connection %0d taken at edge %0d, outside edges %0d to %0d",
                             name, walked, enqueue_edge, stream_start + CREDIT_DELAY + 1, walked_edge - 3));
    if (reference_model::word_history[walked_index].size() != walked_history + 1)
      report_error($sformatf("%s: connection %0d index 0x%03h written through %0d times by its ack, expected 1",
                             name, walked, walked_index, reference_model::word_history[walked_index].size() - walked_history));
    else if (reference_model::word_seen[walked_index][$] >= gap_edge + CREDIT_DELAY)
      report_error($sformatf("%s: the walk of connection %0d wrote through at edge %0d, after the recheck's read at edge %0d",
                             name, walked, reference_model::word_seen[walked_index][$], decision_edge));
    for (longint position = stream_start; position <= stream_end; position++)
      if (position != gap_edge && !review_ack_seen.exists(position))
        report_error($sformatf("%s: no ack sampled at edge %0d, the stream is broken", name, position));
    for (longint position = stream_start + CREDIT_DELAY; position <= stream_end + CREDIT_DELAY; position++)
      if (!review_credit_seen.exists(position))
        missing.push_back(position);
    for (int k = 0; k < 3; k++)
      expected_missing.push_back(gap_edge + CREDIT_DELAY + k);
    matched = missing.size() == expected_missing.size();
    foreach (missing[k])
      if (matched && missing[k] != expected_missing[k])
        matched = 1'b0;
    if (!matched) begin
      string list;
      list = "";
      foreach (missing[k])
        list = $sformatf("%s %0d", list, missing[k]);
      report_error($sformatf("%s: credits missing at edges%s, expected %0d to %0d, so the recheck did not take the close's decision cycle",
                             name, list, expected_missing[0], expected_missing[2]));
    end
    check_free_change({name, ": close"});
    $display("bench: %s: descriptor of connection %0d taken at edge %0d, its ack at edge %0d, recheck read at edge %0d, close of connection %0d decided at edge %0d and read at edge %0d",
             name, walked, enqueue_edge, walked_edge, decision_edge, target, decision_edge, decision_edge + 1);

    // Later descriptors. W keeps its PSN, so a descriptor it has passed
    // goes at once. C reopened at or before its old PSN waits for a new ack.
    later_history = reference_model::word_history[later_index].size();
    later_psn     = put_at(walked, walked_psn, later_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE);
    settle({name, ": passed descriptor of W"});
    if (reference_model::word_history[later_index].size() != later_history + 1)
      report_error($sformatf("%s: descriptor of connection %0d at its acked PSN 0x%06h written through %0d times, expected 1",
                             name, walked, later_psn, reference_model::word_history[later_index].size() - later_history));
    reopen_psn     = old_psn - 24'd7;
    target_history = reference_model::word_history[target_index].size();
    void'(put_at(target, reopen_psn, target_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    while (u_descriptors.backlog() > 0 || signal_valid === 1'b1)
      tick();
    tick(100);
    if (reference_model::word_history[target_index].size() != target_history)
      report_error($sformatf("%s: descriptor of connection %0d at PSN 0x%06h, at or before the PSN 0x%06h acked before the close, released before a new ack",
                             name, target, reopen_psn, old_psn));
    check_free_change({name, ": reopened"});
    ack_now(target, reopen_psn);
    void'(put_at(walked, walked_psn + 24'd1, later_index, OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    ack_now(walked, walked_psn + 24'd1);
    settle({name, ": final acks"});
    if (reference_model::word_history[target_index].size() != target_history + 1)
      report_error($sformatf("%s: connection %0d index 0x%03h written through %0d times after the reopening, expected 1",
                             name, target, target_index, reference_model::word_history[target_index].size() - target_history));
    if (reference_model::connection_queue[target].size() != 0 || reference_model::connection_queue[walked].size() != 0)
      report_error($sformatf("%s: descriptors still pending after the final acks", name));
    check_free_change({name, ": final acks"});
    check_registers(name);
    $display("bench: %s: %0d errors", name, error_count - errors);
  endtask

  // PENDING WALKS
  // Sixteen connections take descriptors in turn, one per cycle, with PSNs
  // 0x100, 0x102 and so on, and the acks follow in the same order. Each ack
  // carries the oldest pending PSN of its connection plus one, so it passes
  // that descriptor alone, and the walk goes on to read the connection's
  // next descriptor, which is already queued and not passed. The releases
  // and the waits visit the lanes in turn. The transport sends with a
  // credit two cycles after it has seen credit_return.
  localparam int PENDING_CONNECTIONS = 16;
  localparam int PENDING_LIST[PENDING_CONNECTIONS] = '{0, 4, 8, 12, 16, 20, 24, 28, 133, 258, 391, 65, 198, 327, 470, 511};
  localparam int PENDING_WARMUP   = 2000;    // traffic cycles ahead of the window
  localparam int PENDING_WINDOW   = 4000;
  localparam int PENDING_STALL_AT = 3000;
  localparam int PENDING_STALL    = 30;
  localparam int PENDING_DRAIN    = 4000;
  localparam int CREDIT_REUSE     = 2;       // credit seen by the transport to the ack that uses it

  function automatic logic [23:0] pending_psn(int descriptor);
    return 24'h00_0100 + 24'(2 * (descriptor / PENDING_CONNECTIONS));
  endfunction

  task automatic pending_walks_round(string name, int least, int most, bit stall);
    logic [10:0] index[PENDING_CONNECTIONS];
    int          history_start[PENDING_CONNECTIONS];
    logic [63:0] start_word[PENDING_CONNECTIONS];
    int          puts[PENDING_CONNECTIONS];
    longint      credit_due[$];                   // first edge at which each credit in hand can be sent
    int          errors;
    int          log_start;
    int          traffic_cycles;
    int          window_from;
    int          position;
    int          queued;
    int          taken;
    int          issued;
    int          sampled;
    int          wait_count;
    longint      window_start;
    longint      window_cycles;
    longint      stall_edge;
    int          stall_held;
    int          fewest_ahead;
    int          most_ahead;
    int          window_acks;
    int          covered;
    longint      least_lead;
    int          credit_stalls;
    int          descriptor_waits;
    real         acks;
    real         writes;

    errors    = error_count;
    last_step = name;
    u_wake_sink.always_ready();
    u_word_sink.always_ready();
    for (int j = 0; j < PENDING_CONNECTIONS; j++) begin
      index[j]         = index_in_lane(j % LANE_COUNT, 9'(448 + j));
      history_start[j] = reference_model::word_history[index[j]].size();
      start_word[j]    = word_now(index[j]);
      puts[j]          = 0;
    end
    settle({name, ": idle"});
    for (int k = 0; k < u_transport.credits; k++)
      credit_due.push_back(cycle + 1);

    traffic_cycles = PENDING_WARMUP + PENDING_WINDOW + (stall ? PENDING_STALL_AT + PENDING_STALL : 0);
    window_from    = traffic_cycles - PENDING_WINDOW;
    log_start      = reference_model::signal_log.size();
    queued           = 0;
    issued           = 0;
    sampled          = 0;
    wait_count       = 0;
    window_start     = 0;
    window_cycles    = 0;
    stall_edge       = -1;
    stall_held       = 0;
    fewest_ahead     = 1 << 30;
    most_ahead       = -1;
    window_acks      = 0;
    covered          = 0;
    least_lead       = NO_DEADLINE;
    credit_stalls    = 0;
    descriptor_waits = 0;

    // Traffic, then the acks of what is left
    for (position = 0; position < traffic_cycles + PENDING_DRAIN; position++) begin
      bit running;
      bit ack_ready;
      @(posedge core_clk);
      #(core_period / 4.0);
      running = position < traffic_cycles;
      taken   = reference_model::signal_log.size() - log_start;

      // Window and stall
      if (position == window_from) begin
        open_window(1);
        window_start = cycle;
      end
      if (position == traffic_cycles) begin
        window_open[1] = 1'b0;
        window_cycles  = cycle - window_start;
      end
      if (stall && position == PENDING_STALL_AT) begin
        u_word_sink.hold_low = 1'b1;
        stall_edge = cycle + 1;
      end
      if (stall && position == PENDING_STALL_AT + PENDING_STALL)
        u_word_sink.hold_low = 1'b0;
      if (u_word_sink.hold_low && word_valid === 1'b1)
        stall_held++;
      if (!running && u_descriptors.backlog() == 0 && issued == taken)
        break;

      // Ack sampled at this edge, and what its walk finds behind it
      if (last_ack_edge == cycle && ack_valid === 1'b1) begin
        if (window_open[1]) begin
          int ahead;
          int connection;
          ahead      = taken - sampled - 1;
          connection = int'(ack_connection);
          fewest_ahead = ahead < fewest_ahead ? ahead : fewest_ahead;
          most_ahead   = ahead > most_ahead ? ahead : most_ahead;
          window_acks++;
          for (int k = 0; k < reference_model::connection_queue[connection].size(); k++) begin
            int id;
            id = reference_model::connection_queue[connection][k];
            if (!reference_model::passed(id)) begin
              covered++;
              if (cycle - reference_model::signal_log[id].accepted < least_lead)
                least_lead = cycle - reference_model::signal_log[id].accepted;
              break;
            end
          end
        end
        sampled++;
      end

      // Credits, each usable two cycles after the transport sees it
      if (credit_return === 1'b1)
        credit_due.push_back(cycle + CREDIT_REUSE);

      // Next ack, once enough descriptors are behind it
      ack_ready = running ? taken >= issued + 1 + least : taken > issued;
      if (ack_ready && credit_due.size() > 0) begin
        longint due;
        due = credit_due.pop_front();
        u_transport.push(9'(PENDING_LIST[issued % PENDING_CONNECTIONS]), pending_psn(issued) + 24'd1,
                         due > cycle + 1 ? due : cycle + 1);
        issued++;
      end else if (window_open[1] && ack_ready) begin
        credit_stalls++;
      end else if (window_open[1] && credit_due.size() > 0) begin
        descriptor_waits++;
      end

      // Next descriptor, while the acks are close enough behind
      if (running && u_descriptors.backlog() == 0 && queued <= sampled + most) begin
        int j;
        j = queued % PENDING_CONNECTIONS;
        void'(put_at(PENDING_LIST[j], pending_psn(queued), index[j], OP_ADD, 64'd1, ACK_NONE));
        puts[j]++;
        queued++;
      end

      // Waits to the lanes in turn, one in four never met
      if (running && u_waits.backlog() == 0) begin
        int lane;
        lane = wait_count % LANE_COUNT;
        if ((wait_count / LANE_COUNT) % LANE_COUNT == lane) begin
          void'(queue_wait(index_in_lane(lane, 9'(sleepers[lane] % 512)), COND_LT, 64'd0));
          sleepers[lane]++;
        end else begin
          logic [10:0] met_index;
          met_index = index[lane + LANE_COUNT * ((wait_count / LANE_COUNT) % (PENDING_CONNECTIONS / LANE_COUNT))];
          void'(queue_wait(met_index, COND_GE, word_now(met_index)));
        end
        wait_count++;
      end
    end
    if (position >= traffic_cycles + PENDING_DRAIN)
      report_error($sformatf("%s: %0d of %0d descriptors still unacked %0d cycles after the traffic stopped",
                             name, taken - issued, taken, PENDING_DRAIN));
    settle({name, ": drained"}, 8000);

    // Every descriptor written through once, and the word is the count
    for (int j = 0; j < PENDING_CONNECTIONS; j++) begin
      int written;
      written = reference_model::word_history[index[j]].size() - history_start[j];
      if (written != puts[j])
        report_error($sformatf("%s: connection %0d index 0x%03h written through %0d times, expected %0d",
                               name, PENDING_LIST[j], index[j], written, puts[j]));
      if (word_now(index[j]) !== start_word[j] + 64'(puts[j]))
        report_error($sformatf("%s: connection %0d index 0x%03h word 0x%016h, expected 0x%016h",
                               name, PENDING_LIST[j], index[j], word_now(index[j]), start_word[j] + 64'(puts[j])));
    end

    // Rates over the window
    acks   = real'(window_events[1][EVENT_ACK]) / real'(window_cycles);
    writes = real'(window_events[1][EVENT_SIGNAL]) / real'(window_cycles);
    if (covered == 0)
      report_error($sformatf("%s: no ack in the window found its connection's next descriptor taken, so the case is not reached", name));
    if (acks < ACK_FLOOR || writes < ACK_FLOOR)
      report_error($sformatf("%s: %0.3f acks and %0.3f write-throughs per cycle with every walk reading a descriptor it does not pass, expected at least %0.3f",
                             name, acks, writes, ACK_FLOOR));
    $display("bench: %s: %0.3f acks and %0.3f write-throughs per cycle (%0d and %0d in %0d cycles from edge %0d), %0.3f descriptors, %0.3f waits and %0.3f wake-ups per cycle, descriptors %0d to %0d ahead at the acks, %0d of %0d acks with the next descriptor taken at least %0d cycles before, %0d cycles with an ack short of a credit, %0d with a credit and no ack, %0d with signal_ready low, %0d with wait_ready low%s, %0d errors",
             name, acks, writes, window_events[1][EVENT_ACK], window_events[1][EVENT_SIGNAL], window_cycles, window_start,
             real'(window_events[1][EVENT_DESCRIPTOR]) / real'(window_cycles), real'(window_events[1][EVENT_WAIT]) / real'(window_cycles),
             real'(window_events[1][EVENT_WAKE]) / real'(window_cycles), fewest_ahead, most_ahead, covered, window_acks,
             least_lead == NO_DEADLINE ? 0 : least_lead, credit_stalls, descriptor_waits,
             window_stalls[1][STALL_SIGNAL], window_stalls[1][STALL_WAIT],
             stall ? $sformatf(", word_ready low from edge %0d for %0d cycles with a write-through held in %0d", stall_edge, PENDING_STALL, stall_held) : "",
             error_count - errors);
  endtask

  // Each variant starts from a core reset, so the sleepers of the first
  // leave the buckets before the second.
  task automatic test_pending_walks();
    pending_walks_round("pending walks, descriptors 20 to 24 ahead", 20, 24, 1'b0);
    core_reset();
    pending_walks_round("pending walks, descriptors 8 to 24 ahead, word port stalled", 8, 24, 1'b1);
    check_registers("pending walks");
  endtask

  // REORDERED ACKS
  // The pending walks traffic with the sixteen acks of each round in an
  // order drawn from the seed. An ack goes only once its connection's
  // descriptor of the next round is taken, so its walk releases one signal
  // and then meets a pending descriptor as before. A descriptor's index
  // follows its place in the ack order of its round, so that the releases
  // still visit the lanes in turn, and the order is drawn before the round's
  // first descriptor goes.
  localparam int REORDER_LEAST   = 20;      // descriptors ahead of the next ack
  localparam int REORDER_MOST    = 40;
  localparam int REORDER_SPACING = 8;       // acks between a connection's acks of consecutive rounds, second form

  // A round's order, drawn again while one connection's acks of this round
  // and the one before would come fewer than spacing acks apart.
  function automatic int draw_ack_order(ref int ack_order[$], ref int ack_place[$], input int spacing);
    int order[PENDING_CONNECTIONS];
    int place[PENDING_CONNECTIONS];
    int round;
    int draws;
    bit spaced;

    round = ack_place.size() / PENDING_CONNECTIONS;
    draws = 0;
    do begin
      for (int p = 0; p < PENDING_CONNECTIONS; p++)
        order[p] = p;
      for (int p = PENDING_CONNECTIONS - 1; p > 0; p--) begin
        int k;
        int slot;
        k        = int'(random_below(p + 1));
        slot     = order[p];
        order[p] = order[k];
        order[k] = slot;
      end
      spaced = 1'b1;
      for (int p = 0; p < PENDING_CONNECTIONS; p++)
        if (round > 0 && PENDING_CONNECTIONS + p - ack_place[(round - 1) * PENDING_CONNECTIONS + order[p]] < spacing)
          spaced = 1'b0;
      draws++;
    end while (!spaced);

    for (int p = 0; p < PENDING_CONNECTIONS; p++) begin
      ack_order.push_back(order[p]);
      place[order[p]] = p;
    end
    for (int j = 0; j < PENDING_CONNECTIONS; j++)
      ack_place.push_back(place[j]);
    return draws;
  endfunction

  task automatic reordered_acks_round(string name, int spacing);
    logic [10:0] index[PENDING_CONNECTIONS];     // by place in the ack order
    int          history_start[PENDING_CONNECTIONS];
    logic [63:0] start_word[PENDING_CONNECTIONS];
    int          puts[PENDING_CONNECTIONS];
    int          ack_order[$];                   // slot of each ack, round by round
    int          ack_place[$];                   // place of each descriptor in its round's acks
    longint      credit_due[$];
    int          errors;
    int          log_start;
    int          traffic_cycles;
    int          window_from;
    int          position;
    int          queued;
    int          taken;
    int          issued;
    int          sampled;
    int          wait_count;
    int          draws;
    int          closest;
    longint      window_start;
    longint      window_cycles;
    int          fewest_ahead;
    int          most_ahead;
    int          window_acks;
    int          covered;
    int          shuffled;
    longint      least_lead;
    int          credit_stalls;
    int          descriptor_waits;
    real         acks;
    real         writes;

    errors    = error_count;
    last_step = name;
    u_wake_sink.always_ready();
    u_word_sink.always_ready();
    for (int p = 0; p < PENDING_CONNECTIONS; p++) begin
      index[p]         = index_in_lane(p % LANE_COUNT, 9'(448 + p));
      history_start[p] = reference_model::word_history[index[p]].size();
      start_word[p]    = word_now(index[p]);
      puts[p]          = 0;
    end
    settle({name, ": idle"});
    for (int k = 0; k < u_transport.credits; k++)
      credit_due.push_back(cycle + 1);

    traffic_cycles   = PENDING_WARMUP + PENDING_WINDOW;
    window_from      = traffic_cycles - PENDING_WINDOW;
    log_start        = reference_model::signal_log.size();
    queued           = 0;
    issued           = 0;
    sampled          = 0;
    wait_count       = 0;
    draws            = 0;
    closest          = 2 * PENDING_CONNECTIONS;
    window_start     = 0;
    window_cycles    = 0;
    fewest_ahead     = 1 << 30;
    most_ahead       = -1;
    window_acks      = 0;
    covered          = 0;
    shuffled         = 0;
    least_lead       = NO_DEADLINE;
    credit_stalls    = 0;
    descriptor_waits = 0;

    // Traffic, then the acks of what is left. The last round is sent whole.
    for (position = 0; position < traffic_cycles + PENDING_DRAIN; position++) begin
      bit running;
      bit sending;
      bit ack_ready;
      int slot;
      int behind;
      @(posedge core_clk);
      #(core_period / 4.0);
      running = position < traffic_cycles;
      sending = running || queued % PENDING_CONNECTIONS != 0;
      taken   = reference_model::signal_log.size() - log_start;

      // Window
      if (position == window_from) begin
        open_window(1);
        window_start = cycle;
      end
      if (position == traffic_cycles) begin
        window_open[1] = 1'b0;
        window_cycles  = cycle - window_start;
      end
      if (!sending && u_descriptors.backlog() == 0 && issued == queued && issued == taken)
        break;

      // Ack sampled at this edge, and whether the connection's next descriptor was taken
      if (last_ack_edge == cycle && ack_valid === 1'b1) begin
        slot = ack_order[sampled];
        if (int'(ack_connection) != PENDING_LIST[slot])
          report_error($sformatf("%s: ack %0d sampled for connection %0d, expected %0d",
                                 name, sampled, ack_connection, PENDING_LIST[slot]));
        if (window_open[1]) begin
          int ahead;
          ahead        = taken - sampled - 1;
          fewest_ahead = ahead < fewest_ahead ? ahead : fewest_ahead;
          most_ahead   = ahead > most_ahead ? ahead : most_ahead;
          behind       = sampled - sampled % PENDING_CONNECTIONS + PENDING_CONNECTIONS + slot;
          window_acks++;
          if (slot != sampled % PENDING_CONNECTIONS)
            shuffled++;
          if (behind < taken && !reference_model::passed(log_start + behind)) begin
            covered++;
            if (cycle - reference_model::signal_log[log_start + behind].accepted < least_lead)
              least_lead = cycle - reference_model::signal_log[log_start + behind].accepted;
          end
        end
        sampled++;
      end

      // Credits, each usable two cycles after the transport sees it
      if (credit_return === 1'b1)
        credit_due.push_back(cycle + CREDIT_REUSE);

      // Next ack, once its connection's descriptor of the next round is taken
      ack_ready = 1'b0;
      if (issued < ack_order.size()) begin
        slot   = ack_order[issued];
        behind = issued - issued % PENDING_CONNECTIONS + PENDING_CONNECTIONS + slot;
        if (!sending && behind >= queued)
          behind -= PENDING_CONNECTIONS;
        ack_ready = taken > behind && (!running || taken >= issued + 1 + REORDER_LEAST);
      end
      if (ack_ready && credit_due.size() > 0) begin
        longint due;
        due = credit_due.pop_front();
        u_transport.push(9'(PENDING_LIST[slot]), pending_psn(issued) + 24'd1, due > cycle + 1 ? due : cycle + 1);
        issued++;
      end else if (window_open[1] && ack_ready) begin
        credit_stalls++;
      end else if (window_open[1] && credit_due.size() > 0) begin
        descriptor_waits++;
      end

      // Next descriptor, with the round's order drawn at its first
      if (sending && u_descriptors.backlog() == 0 && queued <= sampled + REORDER_MOST) begin
        int j;
        int place;
        j = queued % PENDING_CONNECTIONS;
        if (j == 0) begin
          draws += draw_ack_order(ack_order, ack_place, spacing);
          if (queued > 0)
            for (int c = 0; c < PENDING_CONNECTIONS; c++) begin
              int gap;
              gap = PENDING_CONNECTIONS + ack_place[queued + c] - ack_place[queued - PENDING_CONNECTIONS + c];
              closest = gap < closest ? gap : closest;
            end
        end
        place = ack_place[queued];
        void'(put_at(PENDING_LIST[j], pending_psn(queued), index[place], OP_ADD, 64'd1, ACK_NONE));
        puts[place]++;
        queued++;
      end

      // Waits to the lanes in turn, one in four never met
      if (running && u_waits.backlog() == 0) begin
        int lane;
        lane = wait_count % LANE_COUNT;
        if ((wait_count / LANE_COUNT) % LANE_COUNT == lane) begin
          void'(queue_wait(index_in_lane(lane, 9'(sleepers[lane] % 512)), COND_LT, 64'd0));
          sleepers[lane]++;
        end else begin
          logic [10:0] met_index;
          met_index = index[lane + LANE_COUNT * ((wait_count / LANE_COUNT) % (PENDING_CONNECTIONS / LANE_COUNT))];
          void'(queue_wait(met_index, COND_GE, word_now(met_index)));
        end
        wait_count++;
      end
    end
    if (position >= traffic_cycles + PENDING_DRAIN)
      report_error($sformatf("%s: %0d of %0d descriptors still unacked %0d cycles after the traffic stopped",
                             name, queued - issued, queued, PENDING_DRAIN));
    settle({name, ": drained"}, 8000);

    // Every descriptor written through once, and the word is the count
    for (int p = 0; p < PENDING_CONNECTIONS; p++) begin
      int written;
      written = reference_model::word_history[index[p]].size() - history_start[p];
      if (written != puts[p])
        report_error($sformatf("%s: place %0d index 0x%03h written through %0d times, expected %0d",
                               name, p, index[p], written, puts[p]));
      if (word_now(index[p]) !== start_word[p] + 64'(puts[p]))
        report_error($sformatf("%s: place %0d index 0x%03h word 0x%016h, expected 0x%016h",
                               name, p, index[p], word_now(index[p]), start_word[p] + 64'(puts[p])));
    end

    // Rates over the window
    acks   = real'(window_events[1][EVENT_ACK]) / real'(window_cycles);
    writes = real'(window_events[1][EVENT_SIGNAL]) / real'(window_cycles);
    if (window_acks == 0 || covered < window_acks)
      report_error($sformatf("%s: %0d of %0d acks in the window found their connection's next descriptor taken and pending, so the case is not reached",
                             name, covered, window_acks));
    if (shuffled == 0)
      report_error($sformatf("%s: every ack in the window came in the order of its descriptor", name));
    if (acks < ACK_FLOOR || writes < ACK_FLOOR)
      report_error($sformatf("%s: %0.3f acks and %0.3f write-throughs per cycle with acks out of descriptor order, expected at least %0.3f",
                             name, acks, writes, ACK_FLOOR));
    $display("bench: %s: %0.3f acks and %0.3f write-throughs per cycle (%0d and %0d in %0d cycles from edge %0d), %0.3f descriptors, %0.3f waits and %0.3f wake-ups per cycle, %0d of %0d acks out of descriptor order, a connection's acks of consecutive rounds at least %0d apart, %0d draws for %0d rounds, descriptors %0d to %0d ahead at the acks, %0d of %0d acks with the next descriptor taken at least %0d cycles before, %0d cycles with an ack short of a credit, %0d with a credit and no ack, %0d with signal_ready low, %0d with wait_ready low, %0d errors",
             name, acks, writes, window_events[1][EVENT_ACK], window_events[1][EVENT_SIGNAL], window_cycles, window_start,
             real'(window_events[1][EVENT_DESCRIPTOR]) / real'(window_cycles), real'(window_events[1][EVENT_WAIT]) / real'(window_cycles),
             real'(window_events[1][EVENT_WAKE]) / real'(window_cycles), shuffled, window_acks, closest, draws,
             ack_order.size() / PENDING_CONNECTIONS, fewest_ahead, most_ahead, covered, window_acks,
             least_lead == NO_DEADLINE ? 0 : least_lead, credit_stalls, descriptor_waits,
             window_stalls[1][STALL_SIGNAL], window_stalls[1][STALL_WAIT], error_count - errors);
  endtask

  // The second form starts from a core reset, as the pending walks variants do.
  task automatic test_reordered_acks();
    reordered_acks_round("reordered acks, a fresh order each round", 0);
    core_reset();
    reordered_acks_round($sformatf("reordered acks, a connection's acks at least %0d apart", REORDER_SPACING), REORDER_SPACING);
    check_registers("reordered acks");
  endtask

  // WALKER SHARE
  // Connection target holds three set descriptors of one PSN, to three
  // lanes, while connection stream offers a descriptor and an ack that
  // passes it in busy of every period cycles. About 100 cycles into the
  // stream one ack of target passes its three. Each of them must be written
  // through within 96 cycles of that ack plus two for each signal that
  // earlier acks had passed and that was not yet written through. With
  // equal set, the ack equals the three PSNs, so they leave one recheck at
  // a time and the last must come within 32 n cycles.
  localparam int SHARE_PAIRS   = 1500;
  localparam int SHARE_ACK_AT  = 100;    // stream cycles before the target's ack
  localparam int SHARE_COUNT   = 3;
  localparam int RECHECK_LIMIT = 32;     // per descriptor of one PSN

  function automatic logic [10:0] stream_index(int pair);
    return index_in_lane(pair % LANE_COUNT, 9'(256 + (pair / LANE_COUNT) % 128));
  endfunction

  task automatic share_round(string name, int target, int stream, bit equal, int busy, int period);
    logic [10:0] target_index[SHARE_COUNT];
    logic [23:0] target_psn;
    logic [23:0] target_ack;
    logic [23:0] stream_psn;
    int          history[SHARE_COUNT];
    int          errors;
    int          stream_acks;
    int          limit;
    int          window;
    longint      latest;
    bit          stream_done;
    bit          target_sent;

    errors     = error_count;
    last_step  = name;
    target_psn = 24'h00_5A00;
    stream_psn = 24'h00_2000;
    target_ack = equal ? target_psn : target_psn + 24'd1;

    // Target list, no ack
    for (int k = 0; k < SHARE_COUNT; k++) begin
      target_index[k] = index_in_lane(k, 9'(40 + k));
      history[k]      = reference_model::word_history[target_index[k]].size();
      void'(put_at(target, target_psn, target_index[k], OP_SET, fresh_operand(OP_SET), ACK_NONE));
    end
    settle({name, ": target list"});

    // Stream and the target's ack
    walk_allowance     = 1'b1;
    watched_connection = target;
    watched_ack_edge   = -1;
    stream_done        = 1'b0;
    target_sent        = 1'b0;
    start_recording();
    open_window(1);
    fork
      begin
        int position;
        int sent;
        position = 0;
        sent     = 0;
        while (sent < SHARE_PAIRS) begin
          @(posedge core_clk);
          #(core_period / 4.0);
          if (position % period < busy) begin
            void'(put_at(stream, stream_psn + 24'(2 * sent), stream_index(sent), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
            u_transport.push(9'(stream), stream_psn + 24'(2 * sent + 1), cycle);
            sent++;
          end else if (!target_sent && position >= SHARE_ACK_AT) begin
            u_transport.push(9'(target), target_ack, cycle);
            target_sent = 1'b1;
          end
          position++;
        end
        stream_done = 1'b1;
      end
    join_none
    while (!stream_done)
      tick();
    window_open[1] = 1'b0;
    settle({name, ": drained"}, 6000);
    review_recording   = 1'b0;
    walk_allowance     = 1'b0;
    watched_connection = -1;

    // Latencies
    if (watched_ack_edge < 0) begin
      report_error($sformatf("%s: the ack of connection %0d was never sampled", name, target));
      return;
    end
    limit = equal ? RECHECK_LIMIT * SHARE_COUNT : SHARE_LIMIT + RELEASE_CYCLES * watched_releases;
    latest = 0;
    for (int k = 0; k < SHARE_COUNT; k++) begin
      longint lag;
      if (reference_model::word_history[target_index[k]].size() != history[k] + 1) begin
        report_error($sformatf("%s: index 0x%03h of connection %0d written through %0d times, expected 1", name,
                               target_index[k], target, reference_model::word_history[target_index[k]].size() - history[k]));
        continue;
      end
      lag    = reference_model::word_seen[target_index[k]][$] - watched_ack_edge;
      latest = lag > latest ? lag : latest;
      if (equal) begin
        $display("bench: %s: signal %0d of connection %0d written through %0d cycles after its ack", name, k, target, lag);
      end else begin
        $display("bench: %s: signal %0d of connection %0d written through %0d cycles after its ack, limit %0d + %0d x %0d = %0d cycles",
                 name, k, target, lag, CREDIT_LIMIT, RELEASE_CYCLES, watched_releases, limit);
        if (lag > limit)
          report_error($sformatf("%s: signal of connection %0d index 0x%03h written through %0d cycles after the ack of edge %0d, more than %0d with %0d signals released ahead",
                                 name, target, target_index[k], lag, watched_ack_edge, limit, watched_releases));
      end
    end
    if (equal) begin
      $display("bench: %s: last of %0d signals of one PSN written through %0d cycles after the ack, limit %0d x %0d = %0d cycles",
               name, SHARE_COUNT, latest, RECHECK_LIMIT, SHARE_COUNT, limit);
      if (latest > limit)
        report_error($sformatf("%s: last of %0d signals of one PSN on connection %0d written through %0d cycles after the ack of edge %0d, more than %0d",
                               name, SHARE_COUNT, target, latest, watched_ack_edge, limit));
    end

    // The stream ran on past the target's ack
    window = limit < CREDIT_LIMIT ? limit : CREDIT_LIMIT;
    stream_acks = 0;
    for (longint position = watched_ack_edge + 1; position <= watched_ack_edge + window; position++)
      if (review_ack_seen.exists(position) && review_ack_connection[position] == stream)
        stream_acks++;
    $display("bench: %s: stream of connection %0d at %0d in %0d: %0.3f acks and %0.3f write-throughs per cycle, %0d cycles with signal_ready low, %0d stream acks in the %0d cycles after the target's ack of edge %0d",
             name, stream, busy, period, window_rate(1, EVENT_ACK), window_rate(1, EVENT_SIGNAL),
             window_stalls[1][STALL_SIGNAL], stream_acks, window, watched_ack_edge);
    if (stream_acks * period < window * busy / 2)
      report_error($sformatf("%s: only %0d acks of connection %0d in the %0d cycles after the target's ack, so the case is not reached",
                             name, stream_acks, stream, window));
    $display("bench: %s: %0d errors", name, error_count - errors);
  endtask

  // Each round starts from a core reset, so the target has had no ack.
  task automatic test_walker_share();
    share_round("walker share, target 70, stream 440 at 3 in 4", 70, 440, 1'b0, 3, 4);
    core_reset();
    share_round("walker share, target 440, stream 70 at 3 in 4", 440, 70, 1'b0, 3, 4);
    core_reset();
    share_round("walker share, target 70, stream 440 at 9 in 10", 70, 440, 1'b0, 9, 10);
    core_reset();
    share_round("walker share, target 440, stream 70 at 9 in 10", 440, 70, 1'b0, 9, 10);
    core_reset();
    share_round("walker share, target 70, stream 440 at 19 in 20", 70, 440, 1'b0, 19, 20);
    core_reset();
    share_round("walker share, target 440, stream 70 at 19 in 20", 440, 70, 1'b0, 19, 20);
    core_reset();
    share_round("walker share, target 70, stream 440 at 1 in 2", 70, 440, 1'b0, 1, 2);
    core_reset();
    share_round("walker share, target 440, stream 70 at 1 in 2", 440, 70, 1'b0, 1, 2);
    core_reset();
    share_round("walker share, equal PSNs on 70, stream 440 at 1 in 2", 70, 440, 1'b1, 1, 2);
    check_registers("walker share");
  endtask

  // DR-43: RECHECK BEHIND A LOWER-NUMBERED BUSY CONNECTION
  task automatic test_busy_recheck();
    share_round("busy recheck, equal PSNs on 440, stream 70 at 1 in 2", 440, 70, 1'b1, 1, 2);
    core_reset();
    share_round("busy recheck, equal PSNs on 440, stream 70 at 1 in 3", 440, 70, 1'b1, 1, 3);
    check_registers("busy recheck");
  endtask

  // ACKS DURING INITIALISATION
  // core_rst_n is low for 3 cycles. An ack presented at the given edge after
  // it rises must be ignored: no ninth credit, and its PSN is not loaded, so
  // a later descriptor below it waits for the first ack after initialisation.
  localparam int          INIT_CONNECTION = 77;
  localparam logic [23:0] INIT_ACK_PSN    = 24'h00_0900;
  localparam logic [23:0] INIT_PUT_PSN    = 24'h00_0800;
  localparam logic [10:0] INIT_INDEX      = 11'd5;

  longint ready_offset;                  // readies' edge less the edge at which core_rst_n rose

  task automatic init_ack_round(int offset);
    string       name;
    int          errors;
    int          history;

    errors  = error_count;
    name    = $sformatf("ack at edge %0d after core_rst_n rose", offset);

    // Reset with one ack inside it
    assert_core_reset();
    tick(3);
    release_core_reset();
    ignored_ack_edges.delete();
    while (cycle < core_rise_cycle + offset - 2)
      @(negedge core_clk);
    #(core_period / 4.0);
    u_transport.push_uncredited(9'(INIT_CONNECTION), INIT_ACK_PSN);
    wait_core_ready();
    last_step = name;
    if (ignored_ack_edges.size() != 1 || ignored_ack_edges[0] != core_rise_cycle + offset)
      report_error($sformatf("%s: %0d acks sampled in initialisation, expected one at edge %0d, so the case is not reached",
                             name, ignored_ack_edges.size(), core_rise_cycle + offset));
    if (ready_rise_edge - core_rise_cycle != ready_offset)
      report_error($sformatf("%s: readies rose %0d edges after core_rst_n, %0d after the first reset", name,
                             ready_rise_edge - core_rise_cycle, ready_offset));

    // No credit for it
    tick(40);
    if (u_transport.credits != ACK_SLOTS)
      report_error($sformatf("%s: transport holds %0d credits after initialisation, expected %0d", name,
                             u_transport.credits, ACK_SLOTS));

    // Descriptor below the ignored ack's PSN waits
    history = reference_model::word_history[INIT_INDEX].size();
    void'(put_at(INIT_CONNECTION, INIT_PUT_PSN, INIT_INDEX, OP_SET, 64'h55, ACK_NONE));
    while (u_descriptors.backlog() > 0 || signal_valid === 1'b1)
      tick();
    tick(100);
    if (reference_model::word_history[INIT_INDEX].size() != history)
      report_error($sformatf("%s: descriptor of connection %0d PSN 0x%06h written through with no ack after initialisation",
                             name, INIT_CONNECTION, INIT_PUT_PSN));

    // The first ack loads its PSN and releases it
    ack_now(INIT_CONNECTION, INIT_PUT_PSN);
    settle({name, ": first ack"});
    if (reference_model::word_history[INIT_INDEX].size() != history + 1 || word_now(INIT_INDEX) !== 64'h55)
      report_error($sformatf("%s: descriptor of connection %0d written through %0d times after its first ack, word 0x%016h, expected once with 0x55",
                             name, INIT_CONNECTION, reference_model::word_history[INIT_INDEX].size() - history, word_now(INIT_INDEX)));
    check_registers(name);
    $display("bench: %s: ack sampled at edge %0d, readies rose at edge %0d, transport holds %0d credits, %0d errors",
             name, core_rise_cycle + offset, ready_rise_edge, u_transport.credits, error_count - errors);
  endtask

  task automatic test_init_acks();
    ready_offset = ready_rise_edge - core_rise_cycle;
    $display("bench: acks in initialisation: readies rose %0d edges after core_rst_n", ready_offset);
    init_ack_round(3);
    init_ack_round(100);
    init_ack_round(int'(ready_offset) - 1);
  endtask

  // REGISTER PORT RESET DURING A WAITING CLOSE
  // A walk of 48 signals to lane 0 stalls at the word port, a close of its
  // connection waits for it, and the register port is reset. The first
  // request after the reset must be performed after the close, and its
  // csr_ack must come only then.
  localparam int          WAITING_CONNECTION = 321;
  localparam int          WAITS_LANE         = 2;

  function automatic void release_for_close();
    ack_now(WAITING_CONNECTION, 24'h00_0040);
  endfunction

  task automatic close_reset_round(bit clearing_write);
    string       name;
    int          errors;
    longint      word_open_edge;
    logic [31:0] value;
    logic [31:0] status;

    errors = error_count;
    name   = clearing_write ? "register port reset during a waiting close, clearing write first"
                            : "register port reset during a waiting close, ID read first";

    // WAITS of one lane at 10, 48 descriptors to lane 0
    for (int k = 0; k < 10; k++)
      void'(queue_wait(index_in_lane(WAITS_LANE, 9'(20 + k)), COND_GE, 64'd0));
    for (int k = 0; k < 48; k++)
      void'(put_at(WAITING_CONNECTION, 24'h00_0010 + 24'(k), index_in_lane(0, 9'(k)), OP_ADD, fresh_operand(OP_ADD), ACK_NONE));
    settle({name, ": lists"});
    expect_register(counter_address(WAITS_LANE, CNT_WAITS), 32'd10, {name, ": WAITS before"});

    // Walk held, close behind it
    u_word_sink.hold_low = 1'b1;
    release_for_close();
    tick(60);
    close_behind_release = 1'b1;
    fork
      begin
        logic [31:0] ignored;
        bit          completed;
        close_in_flight = 1'b1;
        u_registers.access(1'b1, REG_CLOSE, 32'(WAITING_CONNECTION), ignored, completed);
        close_in_flight = 1'b0;
      end
    join_none
    tick(200);
    close_behind_release = 1'b0;
    if (csr_req !== 1'b1 || csr_ack !== 1'b0)
      report_error($sformatf("%s: csr_req %b csr_ack %b 200 cycles after the close was written, so the close is not waiting",
                             name, csr_req, csr_ack));

    // Register port reset, a request in its first cycle, the word port opened later
    assert_cfg_reset();
    repeat (3) @(negedge cfg_clk);
    release_cfg_reset();
    word_open_edge = -1;
    fork
      begin
        if (clearing_write)
          u_registers.write_register(counter_address(WAITS_LANE, CNT_WAITS), 32'd0);
        else
          read_register(REG_ID, value);
      end
      begin
        tick(300);
        word_open_edge       = cycle;
        u_word_sink.hold_low = 1'b0;
      end
    join
    last_step = name;
    $display("bench: %s: csr_ack rose at edge %0d, word port opened at edge %0d", name, csr_ack_rise_cycle, word_open_edge);
    if (csr_ack_rise_cycle <= word_open_edge)
      report_error($sformatf("%s: csr_ack rose at edge %0d, before the word port opened at edge %0d and the walk and close ended",
                             name, csr_ack_rise_cycle, word_open_edge));
    if (clearing_write) begin
      expect_register(counter_address(WAITS_LANE, CNT_WAITS), 32'd0, {name, ": WAITS after the clearing write"});
      baseline_waits[WAITS_LANE] = reference_model::waits_taken[WAITS_LANE];
    end else if (value !== ENGINE_ID) begin
      report_error($sformatf("%s: ID reads 0x%08h, expected 0x%08h", name, value, ENGINE_ID));
    end

    // The abandoned close was seen by the core side, so it is carried out.
    settle({name, ": walk drained"});
    read_register(REG_CLOSE_STATUS, status);
    if (status !== 32'd0)
      report_error($sformatf("%s: CLOSE_STATUS 0x%08h after the abandoned close, expected 0", name, status));
    else
      reference_model::note_close(9'(WAITING_CONNECTION));
    expect_register(REG_ID, ENGINE_ID, {name, ": ID read again"});
    check_registers(name);
    $display("bench: %s: %0d errors", name, error_count - errors);
  endtask

  task automatic test_close_register_reset();
    close_reset_round(1'b0);
    core_reset();
    close_reset_round(1'b1);
  endtask

  // MODEL COUNTEREXAMPLES
  // Two wake-ups of lane 0 wait at a stalled wake port while 300 signals to
  // their index are written through. Both must leave, each after the
  // write-throughs that preceded it.
  task automatic model_wake_stamp_wrap();
    clear_counters();
    ack_now(1, 24'h00_0010);
    settle("stamp wrap: first ack");
    u_wake_sink.hold_low = 1'b1;
    void'(queue_wait(11'd5, COND_EQ, 64'h0));
    void'(queue_wait(11'd5, COND_EQ, 64'h1));
    tick(40);
    repeat (300)
      void'(put_at(1, 24'h00_0010, 11'd5, OP_ADD, 64'h1, ACK_NONE));
    while (u_descriptors.backlog() > 0)
      tick();
    tick(200);
    u_wake_sink.hold_low = 1'b0;
    settle("stamp wrap: wake port open again");
    if (word_now(11'd5) !== 64'h12C)
      report_error($sformatf("stamp wrap: word 5 is 0x%0h, expected 0x12c", word_now(11'd5)));
    expect_register(counter_address(0, CNT_SIGNALS), 32'd300, "stamp wrap: lane 0 signals");
    expect_register(counter_address(0, CNT_WAITS), 32'd2, "stamp wrap: lane 0 waits");
    expect_register(counter_address(0, CNT_WAKES), 32'd2, "stamp wrap: lane 0 wake-ups");
    check_registers("stamp wrap");
  endtask

  // Pipeline model counterexamples. A schedule lists edges after the start
  // edge: "A4:psn" an ack, "D4:psn" a descriptor, "close 8" a CLOSE write,
  // "stop" no input until the block is idle. Connections 4 and 8 of the
  // model share table bank 0 and map to a fresh pair of that relation.
  typedef struct {
    int          offset;
    byte         kind;                    // A ack, D descriptor, C close, S stop
    bit          second;                  // connection 8 of the model
    logic [23:0] psn;
  } model_step;

  function automatic void split_schedule(string schedule, ref model_step steps[$]);
    string     text;
    string     token;
    int        offset;
    bit        closing;
    model_step step;

    text    = {schedule, " "};
    token   = "";
    offset  = 0;
    closing = 1'b0;
    for (int k = 0; k < text.len(); k++) begin
      byte character;
      character = text.getc(k);
      if (character != " " && character != ";") begin
        token = $sformatf("%s%c", token, character);
        continue;
      end
      if (token.len() == 0)
        continue;
      step.offset = offset;
      step.second = 1'b0;
      step.psn    = '0;
      if (closing) begin
        step.kind   = "C";
        step.second = token.atoi() == 8;
        steps.push_back(step);
        closing = 1'b0;
      end else if (token == "close") begin
        closing = 1'b1;
      end else if (token == "stop") begin
        step.kind = "S";
        steps.push_back(step);
      end else if (token.getc(0) == "A" || token.getc(0) == "D") begin
        int colon;
        colon = 1;
        while (colon < token.len() && token.getc(colon) != ":")
          colon++;
        step.kind   = token.getc(0);
        step.second = token.substr(1, colon - 1).atoi() == 8;
        step.psn    = 24'(token.substr(colon + 1, token.len() - 1).atohex());
        steps.push_back(step);
      end else if (token.getc(0) >= "0" && token.getc(0) <= "9") begin
        offset = token.atoi();
      end
      token = "";
    end
  endfunction

  // Port view of an idle block
  function automatic bit pipeline_quiet();
    return inputs_idle() && credits_out.size() == 0 && wake_valid !== 1'b1 && word_valid !== 1'b1
        && reference_model::releases_due() == 0;
  endfunction

  // One schedule on connections 8n+12 and 8n+16 and signal index 0x400+n.
  // A close write starts close_offset edges before its offset, the core side
  // taking it some edges after the cfg_clk request.
  task automatic model_pipeline_case(int serial, string name, string schedule, bit hold_words, int close_offset = 0);
    model_step   steps[$];
    int          first;
    int          second;
    logic [10:0] index;
    logic [63:0] expected;
    logic [23:0] last_psn;
    int          puts;
    int          now;
    int          shift;
    int          quiet;
    bit          close_done;

    first    = 8 * serial + 12;
    second   = first + 4;
    index    = 11'h400 + 11'(serial);
    expected = '0;
    last_psn = '0;
    puts     = 0;
    shift    = 0;
    split_schedule(schedule, steps);

    // Start point
    now        = 0;
    close_done = 1'b1;
    foreach (steps[s])
      if (steps[s].kind == "C" && steps[s].offset - close_offset < now)
        now = steps[s].offset - close_offset;
    foreach (steps[s]) begin
      if (steps[s].kind == "C") begin
        automatic int delay      = steps[s].offset - close_offset - now;
        automatic int connection = steps[s].second ? second : first;
        close_done = 1'b0;
        fork
          begin
            tick(delay);
            close_connection(connection, 1'b0);
            close_done = 1'b1;
          end
        join_none
      end
    end
    u_word_sink.hold_low = hold_words;

    // Schedule
    foreach (steps[s]) begin
      int connection;
      if (steps[s].kind == "C")
        continue;
      while (now < steps[s].offset + shift) begin
        tick();
        now++;
      end
      connection = steps[s].second ? second : first;
      case (steps[s].kind)
        "A": ack_now(connection, steps[s].psn);
        "D": begin
          logic        op;
          logic [63:0] operand;
          op       = puts == 0 ? OP_SET : OP_ADD;
          operand  = fresh_operand(op);
          expected = op == OP_SET ? operand : expected + operand;
          last_psn = steps[s].psn;
          puts++;
          void'(put_at(connection, steps[s].psn, index, op, operand, ACK_NONE));
        end
        "S": begin
          quiet = 0;
          while (quiet < 2 && now < 400) begin
            tick();
            now++;
            quiet = pipeline_quiet() ? quiet + 1 : 0;
          end
          if (s + 1 < steps.size() && steps[s + 1].offset + shift < now) begin
            $display("bench: %s: idle at edge %0d, later steps move %0d edges", name, now,
                     now - steps[s + 1].offset - shift);
            shift = now - steps[s + 1].offset;
          end
        end
        default: ;
      endcase
    end
    while (!close_done)
      tick();
    if (hold_words) begin
      tick(48);
      u_word_sink.hold_low = 1'b0;
    end
    settle(name);

    // Pending descriptors released
    if (reference_model::connection_queue[first].size() > 0) begin
      ack_now(first, last_psn);
      settle({name, ": closing ack"});
    end
    if (reference_model::connection_queue[first].size() != 0)
      report_error($sformatf("%s: %0d descriptors still pending", name, reference_model::connection_queue[first].size()));
    if (reference_model::word_history[index].size() != puts + 1)
      report_error($sformatf("%s: %0d write-throughs of index 0x%03h, expected %0d", name,
                             reference_model::word_history[index].size() - 1, index, puts));
    if (word_now(index) !== expected)
      report_error($sformatf("%s: word 0x%03h is 0x%016h, expected 0x%016h", name, index, word_now(index), expected));
  endtask

  task automatic model_pipeline_cases();
    string schedules[16];
    int    serial;

    schedules = '{
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 2 A8:7fffff; 3 A8:800001",
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 D4:fffffb A4:fffffb",
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 4 A4:fffffa",
      "1 D4:fffffa A4:fffff9; 2 A4:fffffa; 3 A8:7ffffd; 6 D4:fffffa",
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 A4:fffffa; 6 A8:7ffffe; 8 D4:fffffa",
      "0 A4:fffff9; 2 A4:fffffa; 3 D4:fffffb; stop; 9 A4:fffffb; 10 A8:7ffffd",
      "0 A4:fffffa; 1 D4:fffffa; stop; 9 D4:fffffb A4:fffffb; 10 A8:7ffffd",
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 D4:fffffa A4:fffffa",
      "0 A4:fffff9; 1 D4:fffffa",
      "1 D4:fffffa; 3 A4:fffffa; 6 D4:fffffa; 7 D4:fffffb A4:fffffb",
      "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 A4:fffffa; 8 D4:fffffa; 9 D4:fffffb A4:fffffb",
      "0 A4:fffffa; 1 D4:fffffa",
      "0 A8:7ffffd; 1 D4:fffffa A4:fffff9; 6 A8:7ffffe; 7 A8:7fffff",
      "1 D4:fffffa A4:fffff9; 4 A4:fffffa",
      "1 D4:fffffa; 3 A4:fffff9; 4 A4:fffffa; 5 D4:fffffb A4:fffffb",
      "0 A4:fffff9; 1 D4:fffffa; stop; 7 A4:fffffa"
    };
    serial = 0;
    foreach (schedules[k]) begin
      model_pipeline_case(serial, $sformatf("pipeline case %0d", k + 1), schedules[k], k == 9 || k == 10);
      serial++;
    end

    // Case 17: the close lands at edge 5 for one offset of the sweep
    for (int offset = 0; offset < 28; offset++) begin
      model_pipeline_case(serial, $sformatf("pipeline case 17, close offset %0d", offset),
                          "0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 close 8", 1'b0, offset);
      serial++;
    end
    check_registers("pipeline cases");
  endtask

  task automatic test_model_cases();
    exact_credits = 1'b1;
    model_wake_stamp_wrap();
    model_pipeline_cases();
  endtask

  // CLOCK GENERATION
  // The clocks read their own plusargs, so they never depend on the order in
  // which processes start. cfg_clk starts at a phase that follows the seed.
  initial begin
    core_period = 0.8;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cfg_period = 10.0;
    cfg_phase  = 1.0 + real'((seed * 7919) % 8000) / 1000.0;
    cfg_clk    = 1'b0;
    #(cfg_phase);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // RUN
  string  test_name;
  longint watchdog_limit;

  initial begin
    int seed;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);

    start_bench(seed);
    watchdog_limit = watchdog_cycles(test_name);
    run_test(test_name);
    finish_run(test_name);
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (!run_finished && watchdog_limit > 0 && cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run(test_name);
    end
  end

endmodule
