// Fence unit: holds signal descriptors per connection and releases each one once an ack passes its PSN.
module fence_unit
  import swe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         init_done,
  input  logic         core_ready,

  // ACK UPDATES
  input  logic         ack_valid,
  input  logic [8:0]   ack_connection,
  input  logic [23:0]  ack_psn,
  input  logic         ack_reserved,
  output logic         credit_return,

  // SIGNAL DESCRIPTORS
  input  logic         signal_valid,
  input  logic [111:0] signal_descriptor,
  output logic         signal_ready,

  // RELEASED SIGNALS
  output logic         release_valid,
  output logic [10:0]  release_index,
  output logic         release_op,
  output logic [63:0]  release_operand,
  input  logic         release_ready,

  // CLOSE COMMAND AND STATUS
  input  logic         close_request,
  input  logic [8:0]   close_connection,
  output logic         close_done,
  output logic         close_refused,
  output logic         ack_dropped,
  output logic [10:0]  free_slots,
  output logic         idle
);

  typedef struct packed {
    logic        seen;
    logic [23:0] psn;
    logic [9:0]  head;
    logic [7:0]  distance;      // 0 unknown, else a lower bound
    logic [9:0]  second;        // slot after the head
    logic        second_known;  // the head has been read, so second holds
  } ack_record_t;

  typedef struct packed {
    logic [9:0]  next;
    logic [63:0] operand;
    logic        op;
    logic [10:0] index;
    logic [23:0] psn;
  } queue_row_t;

  typedef struct packed {
    ack_record_t value;
    logic        changed;
  } update_t;

  localparam logic [1:0] KIND_ACK     = 2'd0;
  localparam logic [1:0] KIND_RECHECK = 2'd1;
  localparam logic [1:0] KIND_CLOSE   = 2'd2;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_READ = 2'd1;
  localparam logic [1:0] WALK_HOLD = 2'd2;

  localparam logic [1:0] MASK_FULL       = 2'd0;
  localparam logic [1:0] MASK_ACK        = 2'd1;
  localparam logic [1:0] MASK_ACK_UNUSED = 2'd2;
  localparam logic [1:0] MASK_HEAD       = 2'd3;

  // SERIAL ARITHMETIC ON PSNS

  function automatic logic is_after(input logic [23:0] later, input logic [23:0] earlier);
    logic [23:0] difference;
    difference = later - earlier;
    return (difference != 24'd0) & !difference[23];
  endfunction

  function automatic logic is_passed(input logic [23:0] acked, input logic [23:0] psn);
    logic [23:0] difference;
    difference = acked - psn;
    return difference < 24'h800000;
  endfunction

  function automatic logic [7:0] distance_to(input logic [23:0] acked, input logic [23:0] psn);
    logic [23:0] difference;
    difference = psn - acked;
    return (difference[23:8] != 16'd0) ? 8'hff : difference[7:0];
  endfunction

  // ACK RECORD UPDATE

  // A later PSN wins and a stale or duplicate one changes nothing. The first
  // ack after initialisation or close is taken without a comparison.
  function automatic update_t ack_update(input logic [1:0] kind, input logic [23:0] psn,
                                         input ack_record_t value);
    update_t     result;
    logic [23:0] delta;
    result.value   = value;
    result.changed = 1'b0;
    delta          = psn - value.psn;
    if (kind == KIND_ACK) begin
      if (!value.seen) begin
        result.value.seen     = 1'b1;
        result.value.psn      = psn;
        result.value.distance = 8'd0;
        result.changed        = 1'b1;
      end else if (is_after(psn, value.psn)) begin
        result.value.psn = psn;
        result.changed   = 1'b1;
        if ((value.distance != 8'd0) & (delta[23:8] == 16'd0) & (delta[7:0] < value.distance)) begin
          result.value.distance = value.distance - delta[7:0];
        end else begin
          result.value.distance = 8'd0;
        end
      end
    end
    return result;
  endfunction

  // An ack that may pass the head, or a recheck of an unknown head, posts a walk.
  function automatic logic walk_needed(input logic [1:0] kind, input update_t update, input logic head_valid);
    return head_valid & update.value.seen & (update.value.distance == 8'd0)
           & (update.changed | (kind == KIND_RECHECK));
  endfunction

  function automatic ack_record_t apply_write(input ack_record_t value, input logic [1:0] mask,
                                              input ack_record_t written);
    ack_record_t result;
    result = value;
    case (mask)
      MASK_FULL: begin
        result = written;
      end
      MASK_ACK: begin
        result.seen     = written.seen;
        result.psn      = written.psn;
        result.distance = written.distance;
      end
      MASK_ACK_UNUSED: begin
        result.seen = written.seen;
        result.psn  = written.psn;
      end
      default: begin
        result.head         = written.head;
        result.distance     = written.distance;
        result.second       = written.second;
        result.second_known = written.second_known;
      end
    endcase
    return result;
  endfunction

  function automatic logic [63:0] mask_bits(input logic [1:0] mask);
    logic [63:0] bits;
    case (mask)
      MASK_FULL:       bits = '1;
      MASK_ACK:        bits = {10'd0, 1'b0, 10'd0, 8'hff, 10'd0, {24{1'b1}}, 1'b1};
      MASK_ACK_UNUSED: bits = {10'd0, 1'b0, 10'd0, 8'd0, 10'd0, {24{1'b1}}, 1'b1};
      default:         bits = {10'd0, 1'b1, 10'h3ff, 8'hff, 10'h3ff, 24'd0, 1'b0};
    endcase
    return bits;
  endfunction

  function automatic ack_record_t record_of(input logic [53:0] row);
    ack_record_t value;
    value.seen         = row[0];
    value.psn          = row[24:1];
    value.head         = row[34:25];
    value.distance     = row[42:35];
    value.second       = row[52:43];
    value.second_known = row[53];
    return value;
  endfunction

  function automatic logic [63:0] row_of(input ack_record_t value);
    return {10'd0, value.second_known, value.second, value.distance, value.head, value.psn, value.seen};
  endfunction

  // ACK PORT REGISTER
  // The west interface leaves little of the cycle, so the pins go straight
  // into flops. An ack presented before the readies rise is dropped after
  // the flop. The readies follow core_ready by one register, so the port
  // opens a register later still, in step with them.
  logic        ack_port_valid;
  logic        ack_port_ready;
  logic        ack_port_open;
  logic [8:0]  ack_port_connection;
  logic [23:0] ack_port_psn;
  logic        ack_port_clk;

  clock_gate u_ack_port_gate (
    .clk        (clk),
    .enable     (ack_valid),
    .test_enable(scan_en),
    .gated_clk  (ack_port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_port_valid <= 1'b0;
      ack_port_ready <= 1'b0;
      ack_port_open  <= 1'b0;
    end else begin
      ack_port_valid <= ack_valid;
      ack_port_ready <= core_ready;
      ack_port_open  <= ack_port_ready;
    end
  end

  always_ff @(posedge ack_port_clk) begin
    ack_port_connection <= ack_connection;
    ack_port_psn        <= ack_psn;
  end

  // ACK BUFFER
  logic        ack_pop;
  logic        ack_head_valid;
  logic [8:0]  ack_head_connection;
  logic [23:0] ack_head_psn;

  fence_ack_buffer u_ack_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .push           (ack_port_valid & ack_port_open),
    .push_connection(ack_port_connection),
    .push_psn       (ack_port_psn),
    .pop            (ack_pop),
    .head_valid     (ack_head_valid),
    .head_connection(ack_head_connection),
    .head_psn       (ack_head_psn),
    .dropped        (ack_dropped),
    .credit_return  (credit_return)
  );

  // DESCRIPTOR INTAKE QUEUE
  logic         intake_push;
  logic         intake_pop;
  logic [111:0] intake_entry [2];
  logic [1:0]   intake_entry_clk;
  logic         intake_write_pointer;
  logic         intake_read_pointer;
  logic [1:0]   intake_count;
  logic [1:0]   intake_count_next;
  logic         queue_valid;
  logic [111:0] queue_descriptor;
  logic [8:0]   queue_connection;

  assign intake_push = signal_valid & signal_ready;

  for (genvar i = 0; i < 2; i++) begin : g_intake
    clock_gate u_gate (
      .clk        (clk),
      .enable     (intake_push & (intake_write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (intake_entry_clk[i])
    );

    logic [111:0] descriptor;

    always_ff @(posedge intake_entry_clk[i]) begin
      descriptor <= signal_descriptor;
    end

    assign intake_entry[i] = descriptor;
  end

  assign queue_valid       = intake_count != 2'd0;
  assign queue_descriptor  = intake_entry[intake_read_pointer];
  assign queue_connection  = queue_descriptor[DESC_CONN_LSB +: CONN_W];
  assign intake_count_next = intake_count + 2'(intake_push) - 2'(intake_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_count         <= '0;
      intake_write_pointer <= 1'b0;
      intake_read_pointer  <= 1'b0;
    end else begin
      intake_count <= intake_count_next;
      if (intake_push) begin
        intake_write_pointer <= !intake_write_pointer;
      end
      if (intake_pop) begin
        intake_read_pointer <= !intake_read_pointer;
      end
    end
  end

  // TABLE READ STAGE AND ACK STAGE REGISTERS
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [8:0]  stage_connection;
  logic [23:0] stage_psn;
  logic        stage_in_use;
  logic [9:0]  stage_tail;

  logic        take_ack;
  logic        take_close;
  logic        take_recheck;
  logic        take_any;
  logic [8:0]  read_connection;
  logic [9:0]  read_tail;
  logic        read_in_use;

  // CLOSE STATE
  logic        close_pending;
  logic        close_go;            // the close takes the table read port
  logic        close_clear;
  logic        close_active;        // holds acks and rechecks
  logic [8:0]  close_target;
  logic        close_block;         // holds the intake
  logic        close_free;          // accepted close frees its slot next cycle
  logic [8:0]  close_free_connection;
  logic [9:0]  close_free_slot;

  // WALKER STATE
  logic [1:0]       walker_mode;
  logic [8:0]       walker_connection;
  logic [23:0]      walker_psn;
  logic [9:0]       walker_slot;
  logic [9:0]       walker_tail;
  logic             bypass_valid;

  // TABLE WRITES NOT YET IN THE REGISTER FILE AT THE ACK STAGE'S READ
  logic             forward_hit [4];            // held write, walker, ack, first enqueue
  logic [1:0]       forward_mask [4];
  ack_record_t      forward_value [4];

  // SUPPORTING UNITS
  logic             walk_push;
  logic [8:0]       walk_push_connection;
  ack_record_t      walk_push_value;
  logic             walk_push_head_valid;
  logic [9:0]       walk_push_tail;
  logic             walk_pop;
  logic             walk_head_valid;
  logic [8:0]       walk_head_connection;
  ack_record_t      walk_head_value;
  logic             walk_head_head_valid;
  logic [9:0]       walk_head_tail;
  logic             walk_head_reads;
  logic             walk_hit;
  logic             walk_hit_head;
  ack_record_t      walk_hit_value;
  logic             walk_update;
  logic             walk_close_hit;
  logic             walk_recheck_hit;
  logic [3:0]       walk_free;

  logic             release_push;
  logic [2:0]       release_free;
  logic [2:0]       release_room;               // release entries the walker may fill
  logic             free_allocate;
  logic             free_available;
  logic [9:0]       free_slot;
  logic             free_release;
  logic [9:0]       free_release_slot;

  logic             recheck_pick_valid;
  logic [8:0]       recheck_pick_connection;
  logic             recheck_any;
  logic             recheck_from_walker;
  logic             recheck_pass;
  logic             recheck_absorb;
  logic [8:0]       recheck_absorb_connection;

  logic             buffer_full;
  logic [3:0]       buffer_banks_waiting;
  logic             buffer_hit;
  logic [109:0]     buffer_row;
  logic [3:0]       buffer_bank_write;
  logic [7:0]       buffer_bank_address [4];
  logic [109:0]     buffer_bank_data [4];

  logic [63:0]      table_read_data [4];
  logic [127:0]     queue_read_data [4];

  // INITIALISATION
  // After reset every table row is cleared, one row per cycle in all four
  // banks. Done follows the last row's write out of the write registers.
  logic [6:0] init_row;
  logic       init_writing;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row     <= '0;
      init_writing <= 1'b1;
      init_done    <= 1'b0;
    end else begin
      if (init_writing) begin
        init_row <= init_row + 7'd1;
        if (init_row == 7'd127) begin
          init_writing <= 1'b0;
        end
      end
      init_done <= !init_writing;
    end
  end

  // TAIL STORE
  logic       tail_write;
  logic [8:0] tail_write_connection;
  logic [9:0] tail_write_tail;
  logic       tail_write_in_use;
  logic [9:0] lookup_tail;
  logic       lookup_in_use;

  fence_tail_store u_tail_store (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .intake_connection(queue_connection),
    .intake_tail      (lookup_tail),
    .intake_in_use    (lookup_in_use),
    .stage_connection (read_connection),
    .stage_tail       (read_tail),
    .stage_in_use     (read_in_use),
    .write            (tail_write),
    .write_connection (tail_write_connection),
    .write_tail       (tail_write_tail),
    .write_in_use     (tail_write_in_use)
  );

  // INTAKE STAGE
  // The tail of the descriptor's connection is looked up as it enters this
  // stage, and every tail store write to that connection is copied here.
  logic         intake_valid;
  logic [111:0] intake_descriptor;
  logic [8:0]   intake_connection;
  logic [9:0]   intake_tail;
  logic         intake_in_use;
  logic         intake_load;
  logic         intake_clk;

  assign intake_connection = intake_descriptor[DESC_CONN_LSB +: CONN_W];
  assign intake_load       = queue_valid & (!intake_valid | enqueue);
  assign intake_pop        = intake_load;

  clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (intake_load),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_descriptor <= queue_descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_load | (intake_valid & !enqueue);
    end
  end

  always_ff @(posedge clk) begin
    if (intake_load) begin
      intake_tail   <= (tail_write & (tail_write_connection == queue_connection)) ? tail_write_tail : lookup_tail;
      intake_in_use <= (tail_write & (tail_write_connection == queue_connection)) ? tail_write_in_use : lookup_in_use;
    end else if (tail_write & (tail_write_connection == intake_connection)) begin
      intake_tail   <= tail_write_tail;
      intake_in_use <= tail_write_in_use;
    end
  end

  // INTAKE, NORMAL ENQUEUE
  // An enqueue writes the descriptor into the list's reserved tail slot and
  // links a newly allocated slot as the next reserved tail.
  logic        enqueue;
  logic [9:0]  enqueue_slot;
  logic [9:0]  enqueue_new;
  queue_row_t  enqueue_row;

  assign close_active = close_go | (stage_valid & (stage_kind == KIND_CLOSE));
  assign close_block  = close_active | close_free;
  assign enqueue      = intake_valid & intake_in_use & free_available & !buffer_full & !close_block;
  assign enqueue_slot = intake_tail;
  assign enqueue_new  = free_slot;

  always_comb begin
    enqueue_row.psn     = intake_descriptor[DESC_PSN_LSB +: PSN_W];
    enqueue_row.index   = intake_descriptor[DESC_INDEX_LSB +: INDEX_W];
    enqueue_row.op      = intake_descriptor[DESC_OP_BIT];
    enqueue_row.operand = intake_descriptor[DESC_OPERAND_LSB +: VALUE_W];
    enqueue_row.next    = enqueue_new;
  end

  // WALKER, STEP OF THE CURRENT WALK
  queue_row_t  walker_data;
  logic [9:0]  walker_tail_now;
  logic        walker_passed;
  logic        walker_continue;
  logic        walker_onward;
  logic        ahead_valid;
  logic [23:0] ahead_psn;
  logic [9:0]  ahead_next;
  logic        ahead_passed;
  logic        ahead_stop;
  logic        stopped;
  logic        busy;
  ack_record_t stop_value;
  logic [8:0]  next_connection;
  logic [23:0] next_psn;
  logic [9:0]  next_slot;
  logic [9:0]  next_tail;
  logic [1:0]  next_mode;

  // A row still in the write buffer when it was read is taken from there.
  assign bypass_valid    = (walker_mode == WALK_READ) & buffer_hit;
  assign walker_data     = bypass_valid ? queue_row_t'(buffer_row) : queue_row_t'(queue_read_data[walker_slot[1:0]][109:0]);
  assign walker_tail_now = (enqueue & (intake_connection == walker_connection)) ? enqueue_new : walker_tail;

  // A walk that starts with the row after its head already prefetched stops
  // on that row without reading it, when the row is not passed. The test
  // uses registers alone, so it stays off the queue's read data. A claim
  // keeps the walk going with its later PSN.
  assign ahead_passed = is_passed(walker_psn, ahead_psn);
  assign ahead_stop   = ahead_valid & !ahead_passed & !walker_claimed;

  assign walker_passed   = is_passed(walker_psn, walker_data.psn);
  assign walker_continue = is_after(walker_psn, walker_data.psn) & (walker_data.next != walker_tail_now) & !ahead_stop;

  always_comb begin
    stopped             = 1'b0;
    busy                = 1'b0;
    release_push        = 1'b0;
    recheck_from_walker = 1'b0;
    stop_value.seen     = 1'b1;
    stop_value.psn      = walker_psn;
    stop_value.head     = walker_data.next;
    stop_value.distance = ahead_stop ? distance_to(walker_psn, ahead_psn) : 8'd0;
    stop_value.second       = ahead_next;
    stop_value.second_known = ahead_stop;
    if (walker_mode == WALK_READ) begin
      if (!walker_passed) begin
        stopped                 = 1'b1;
        stop_value.head         = walker_slot;
        stop_value.distance     = distance_to(walker_psn, walker_data.psn);
        stop_value.second       = walker_data.next;
        stop_value.second_known = 1'b1;
      end else begin
        release_push = 1'b1;
        if (walker_continue) begin
          busy = 1'b1;
        end else begin
          stopped             = 1'b1;
          recheck_from_walker = (walker_psn == walker_data.psn) & (walker_data.next != walker_tail_now)
                                & !walker_claimed;
        end
      end
    end else if (walker_mode == WALK_HOLD) begin
      busy = 1'b1;
    end
  end

  // WALKER CLAIM
  // An ack with a later PSN for the walker's connection claims the walker: it
  // starts no other walk in this cycle, and a stop on a list that is not empty
  // becomes a restart at the stop slot with the later PSN.
  //
  // While a walk waits in the walk list, a claim yields instead. The walker
  // releases the entry it has read if that entry is passed, posts the rest of
  // its walk with the later PSN behind the waiting walks, and starts the head
  // walk in the same cycle. Without this a connection whose acks keep coming
  // holds the walker, and the waiting walks never start. The yield is decided
  // from registers, and only the posted head depends on the queue read.
  logic        walker_claimed;
  logic        walker_yield;
  logic        restart;
  ack_record_t yield_value;
  logic        yield_not_empty;

  assign walker_claimed = stage_valid & (stage_kind == KIND_ACK) & (walker_mode != WALK_IDLE)
                          & (walker_connection == stage_connection) & is_after(stage_psn, walker_psn);
  assign walker_yield   = walker_claimed & walk_head_valid;
  // Both candidates for the stop slot are compared with the tail before the
  // choice, which keeps the compare off the end of the queue read path.
  logic stop_not_tail;

  assign stop_not_tail  = ((walker_mode == WALK_READ) & !walker_passed) ? (walker_slot != walker_tail_now)
                                                                        : (walker_data.next != walker_tail_now);
  assign restart        = walker_claimed & !walker_yield & stopped & stop_not_tail;

  always_comb begin
    yield_value.seen     = 1'b1;
    yield_value.psn      = stage_psn;
    yield_value.head     = ((walker_mode == WALK_READ) & walker_passed) ? walker_data.next : walker_slot;
    yield_value.distance = 8'd0;
    yield_value.second       = walker_passed ? ahead_next : walker_data.next;
    yield_value.second_known = (walker_mode == WALK_READ) & (!walker_passed | ahead_valid);
  end

  // A walk yields on a slot that holds a descriptor, or on the entry after a
  // released one, so only the latter can leave its list empty.
  assign yield_not_empty = !((walker_mode == WALK_READ) & walker_passed) | (walker_data.next != walker_tail_now);

  // A claim lets a walk that stops past a released entry read on in the same
  // cycle, as a continuing walk does. The claim comes from registers, so the
  // read decision gains only an OR.
  assign walker_onward = walker_passed & (walker_data.next != walker_tail_now)
                         & (is_after(walker_psn, walker_data.psn) | walker_claimed) & !walker_yield & !ahead_stop;

  // RELEASE ROOM
  // A close writes its record in its update cycle and frees its slot in the
  // next, and the table bank and the free map each take one access a cycle.
  // The walker therefore issues no read in the close's read and update
  // cycles, and the walk list writes nothing back in them.
  assign release_room = close_active ? 3'd0 : release_free;

  // WALKER, START FROM THE WALK LIST
  // A walk reads its head only when the list is not empty, so the reserved
  // tail slot is never read as a pending signal.
  logic [9:0]  start_tail_now;
  logic        start_reads;
  logic        start_from_list;
  logic        write_only;

  assign start_tail_now  = (enqueue & (intake_connection == walk_head_connection)) ? enqueue_new : walk_head_tail;
  assign start_reads     = walk_head_reads;
  assign start_from_list = (walker_yield | (!busy & !walker_claimed)) & walk_head_valid & start_reads
                           & (release_room >= 3'(release_push) + 3'd1);
  assign write_only      = (walker_mode == WALK_IDLE) & walk_head_valid & !start_reads & !close_active;
  assign walk_pop        = start_from_list | write_only;

  // ACK STAGE
  ack_record_t stage_value;
  update_t     list_update;
  update_t     table_update;
  logic        hit_walker;
  logic        walker_write;
  logic [8:0]  walker_write_connection;
  logic [1:0]  walker_write_mask;
  ack_record_t walker_write_value;
  logic        ack_write;
  logic [1:0]  ack_write_mask;
  ack_record_t ack_write_value;
  logic [9:0]  stage_tail_now;
  logic        walker_psn_forward;
  logic        close_accepted;
  logic        push_request;
  logic        push_from_record;
  logic        bypass_start;

  logic        walker_may_write;

  // Only the enable and the data of the walker's write depend on the queue read.
  assign walker_write            = (stopped & !restart & !walker_yield) | write_only;
  assign walker_may_write        = (walker_mode == WALK_READ) | write_only;
  assign walker_write_connection = (walker_mode == WALK_READ) ? walker_connection : walk_head_connection;
  assign walker_write_mask       = ((walker_mode == WALK_READ) | walk_head_head_valid) ? MASK_FULL : MASK_ACK_UNUSED;
  always_comb begin
    walker_write_value = (walker_mode == WALK_READ) ? stop_value : walk_head_value;
    if (walker_claimed) begin
      walker_write_value.psn      = stage_psn;
      walker_write_value.distance = 8'd0;
    end
  end

  assign hit_walker     = (walker_mode != WALK_IDLE) & (walker_connection == stage_connection);
  assign stage_tail_now = (enqueue & (intake_connection == stage_connection)) ? enqueue_new : stage_tail;
  assign list_update    = ack_update(stage_kind, stage_psn, walk_hit_value);
  assign table_update   = ack_update(stage_kind, stage_psn, stage_value);
  assign close_accepted = !stage_in_use | (stage_value.head == stage_tail);

  always_comb begin
    stage_value = record_of(table_read_data[stage_connection[1:0]][53:0]);
    for (int source = 0; source < 4; source++) begin
      if (forward_hit[source]) begin
        stage_value = apply_write(stage_value, forward_mask[source], forward_value[source]);
      end
    end
  end

  always_comb begin
    push_request         = 1'b0;
    push_from_record     = 1'b0;
    walk_push_connection = stage_connection;
    walk_push_value      = table_update.value;
    walk_push_head_valid = stage_in_use;
    walk_push_tail       = stage_tail_now;
    walk_update          = 1'b0;
    walker_psn_forward   = 1'b0;
    ack_write            = 1'b0;
    ack_write_mask       = stage_in_use ? MASK_ACK : MASK_ACK_UNUSED;
    ack_write_value      = table_update.value;
    free_release         = release_push | close_free;
    free_release_slot    = close_free ? close_free_slot : walker_slot;

    if (stage_valid & (stage_kind == KIND_CLOSE)) begin
      ack_write       = close_accepted;
      ack_write_mask  = MASK_FULL;
      ack_write_value = '0;
    end else if (stage_valid & hit_walker) begin
      // The walker holds the newest copy, and a claim forwards the PSN to it.
      // A yield hands that copy to the walk list.
      walker_psn_forward = walker_claimed & !stopped & !walker_yield;
      if (walker_yield) begin
        push_request         = 1'b1;
        walk_push_value      = yield_value;
        walk_push_head_valid = 1'b1;
        walk_push_tail       = walker_tail_now;
      end
    end else if (stage_valid & walk_hit) begin
      // A waiting walk holds the newest copy and is updated in place. An entry
      // that leaves this cycle passes the update on: to the walker when it
      // starts reading, or as a new entry when it was only written back.
      walk_update        = list_update.changed;
      walker_psn_forward = walk_hit_head & start_from_list & list_update.changed;
      if (walk_hit_head & write_only & list_update.changed) begin
        push_request         = 1'b1;
        walk_push_value              = list_update.value;
        walk_push_value.head         = walk_head_value.head;
        walk_push_value.second       = walk_head_value.second;
        walk_push_value.second_known = walk_head_value.second_known;
        walk_push_head_valid = walk_head_head_valid;
        walk_push_tail       = start_tail_now;
      end
    end else if (stage_valid) begin
      if (walk_needed(stage_kind, table_update, stage_in_use)) begin
        push_request     = 1'b1;
        push_from_record = 1'b1;
      end else if (table_update.changed) begin
        // The walker and a first enqueue write first. An ack that may meet
        // either on the same bank goes to the walk list as a write of its own.
        if ((walker_may_write & (walker_write_connection[1:0] == stage_connection[1:0]))
            | (first_enqueue & (intake_connection[1:0] == stage_connection[1:0]))) begin
          push_request = 1'b1;
        end else begin
          ack_write = 1'b1;
        end
      end
    end
  end

  // RECHECK ABSORPTION
  // An ack that moves a connection's PSN on walks that connection's whole
  // list, or finds its head not passed, so a recheck of it waiting in the
  // map has nothing left to do and is cleared. The clear is registered and
  // a set in the same cycle wins, so a descriptor queued after the ack keeps
  // its recheck. An ack that updates a waiting walk absorbs nothing, because
  // that walk may be a write-back from before the list came into use.
  logic absorb_decided;

  assign absorb_decided = stage_valid & (stage_kind == KIND_ACK) & stage_in_use
                          & (hit_walker ? walker_claimed : (!walk_hit & table_update.changed));

  always_ff @(posedge clk) begin
    if (reset) begin
      recheck_absorb <= 1'b0;
    end else begin
      recheck_absorb <= absorb_decided;
    end
  end

  always_ff @(posedge clk) begin
    recheck_absorb_connection <= stage_connection;
  end

  // WALKER, START FROM THE ACK STAGE
  // An idle walker reads the head of the ack stage's record before the walk is
  // decided, which keeps the walk decision off the queue address. The decision
  // then only loads the walker. The read gives way to the oldest buffered row
  // of its bank, and only a walk whose head was read this way starts at once.
  logic speculative_read;

  assign speculative_read = stage_valid & (stage_kind != KIND_CLOSE) & stage_in_use & (walker_mode == WALK_IDLE)
                            & !walk_head_valid & (release_room != 3'd0)
                            & !buffer_banks_waiting[stage_value.head[1:0]];
  // Only a walk posted from the table record can start here, because the
  // read needs an idle walker and an empty walk list, so the test reads that
  // record and keeps a yield's queue-dependent head off the push.
  assign bypass_start = push_request & speculative_read
                        & table_update.value.seen & stage_in_use
                        & (table_update.value.head != stage_tail_now) & (table_update.value.distance == 8'd0)
                        & (release_room != 3'd0);
  assign walk_push    = push_request & !bypass_start;

  // WRITE BUFFER LOOKUP
  // The same choice as the read address below, made from the decisions alone.
  logic [9:0] lookup_slot [4];
  logic [3:0] lookup_choice;

  assign lookup_slot[0] = walker_data.next;
  assign lookup_slot[1] = walker_slot;
  assign lookup_slot[2] = walk_head_value.head;
  assign lookup_slot[3] = stage_value.head;

  always_comb begin
    lookup_choice = 4'b0001;
    if (start_from_list) begin
      lookup_choice = 4'b0100;
    end else if (speculative_read) begin
      lookup_choice = 4'b1000;
    end else if ((walker_mode == WALK_HOLD) & !walker_yield) begin
      lookup_choice = 4'b0010;
    end
  end

  // PREFETCH
  // A waiting walk has the row after its head read ahead of the write
  // buffer's drain into that bank, unless the buffer is full. The walker's
  // own read still takes the bank first, in which case the walk asks again.
  logic       fetch_request;
  logic [2:0] fetch_entry;
  logic [9:0] fetch_slot;
  logic [9:0] fetch_probe_slot [8];
  logic [7:0] fetch_probe_held;
  logic       fetch_ready;
  logic       fetch_done;
  logic [2:0] fetch_done_entry;
  logic [1:0] fetch_done_bank;
  logic [3:0] fetch_read_banks;
  logic       fetch_lost;
  logic [3:0] fetch_avoid;
  logic       walk_head_fetched;
  logic [23:0] walk_head_fetched_psn;
  logic [9:0]  walk_head_fetched_next;
  logic        walk_head_far;
  logic        walk_head_far_read;
  logic [9:0]  walk_head_far_slot;
  logic [23:0] walk_head_far_psn;
  logic [9:0]  walk_head_far_next;

  logic [3:0] fetch_banks;
  logic       extra_ready;
  logic [9:0] extra_slot;
  logic [2:0] extra_entry;
  logic       extra_done;
  logic [2:0] extra_done_entry;
  logic [1:0] extra_done_bank;
  logic       extra_lost;
  logic [3:0] extra_banks;
  logic [3:0] any_fetch_banks;

  assign fetch_avoid = buffer_full ? buffer_banks_waiting : 4'd0;
  assign fetch_ready = fetch_request;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fetch_banks[bank] = fetch_ready & (fetch_slot[1:0] == 2'(bank));
      extra_banks[bank] = extra_ready & (extra_slot[1:0] == 2'(bank));
    end
  end

  // STAGE FETCH
  // The row after the head of the ack stage's record is read in the cycle its
  // walk is posted, in a bank left by the other reads, the head walk's start
  // and, with the write buffer full, any buffered write.
  logic       stage_fetch;
  logic [3:0] stage_banks;
  logic [1:0] stage_fetch_bank;
  logic       stage_fetch_lost;
  logic [3:0] head_walk_bank;
  logic [3:0] stage_busy_banks;

  assign stage_busy_banks = fetch_banks | extra_banks | head_walk_bank | fetch_avoid;
  assign stage_fetch      = stage_valid & (stage_kind != KIND_CLOSE) & stage_in_use & stage_value.second_known
                            & (stage_value.second != stage_tail) & !stage_busy_banks[stage_value.second[1:0]];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      stage_banks[bank] = stage_fetch & (stage_value.second[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    stage_fetch_bank <= stage_value.second[1:0];
  end

  assign stage_fetch_lost = fetch_read_banks[stage_fetch_bank];
  assign any_fetch_banks  = fetch_banks | extra_banks | stage_banks | far_read_banks;

  // Whether the walker's read took the bank is known only late, so it is
  // registered and the row is dropped in the next cycle instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_done       <= 1'b0;
      fetch_read_banks <= '0;
    end else begin
      fetch_done       <= fetch_ready;
      fetch_read_banks <= read_banks | far_read_banks;
      extra_done       <= extra_ready;
    end
  end

  always_ff @(posedge clk) begin
    fetch_done_entry <= fetch_entry;
    fetch_done_bank  <= fetch_slot[1:0];
    extra_done_entry <= extra_entry;
    extra_done_bank  <= extra_slot[1:0];
  end

  assign extra_lost = fetch_read_banks[extra_done_bank];

  assign fetch_lost = fetch_read_banks[fetch_done_bank];

  // The walker keeps the prefetched row for the first data cycle of a walk
  // from the list, and the row after it for the second, once the first
  // read goes on to the prefetched row.
  logic        near_valid;
  logic [23:0] near_psn;
  logic [9:0]  near_next;
  logic        far_valid;
  logic        far_turn;
  logic [23:0] far_psn;
  logic [9:0]  far_next;

  // FAR READ
  // A head walk whose prefetched row is already passed, but without the row
  // after it, reads that row in another bank than its head. The read is
  // made from registers whether or not the walk starts, which keeps the
  // start decision off the queue's pins. When the walk starts in that
  // cycle, the row comes back in its first data cycle and serves the stop
  // in the second, as one fetched by the walk list does.
  logic       far_read;
  logic [3:0] far_read_banks;
  logic       far_read_done;
  logic [1:0] far_read_bank;
  logic [3:0] walker_read_banks;

  assign far_read = walk_head_valid & walk_head_far_read;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      far_read_banks[bank] = far_read & (walk_head_far_slot[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    far_read_bank     <= walk_head_far_slot[1:0];
    walker_read_banks <= read_banks;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      near_valid    <= 1'b0;
      far_valid     <= 1'b0;
      far_turn      <= 1'b0;
      far_read_done <= 1'b0;
    end else begin
      near_valid    <= start_from_list & walk_head_fetched;
      far_valid     <= start_from_list & walk_head_fetched & walk_head_far;
      far_read_done <= far_read & start_from_list;
      far_turn      <= read_onward & near_valid
                       & (far_valid | (far_read_done & !walker_read_banks[far_read_bank]));
    end
  end

  // Loaded in every cycle, since only the cycle after a start reads them.
  always_ff @(posedge clk) begin
    near_psn  <= walk_head_fetched_psn;
    near_next <= walk_head_fetched_next;
  end

  always_ff @(posedge clk) begin
    if (start_from_list) begin
      far_psn  <= walk_head_far_psn;
      far_next <= walk_head_far_next;
    end else if (far_read_done) begin
      far_psn  <= queue_read_data[far_read_bank][23:0];
      far_next <= queue_read_data[far_read_bank][109:100];
    end
  end

  assign ahead_valid = near_valid | far_turn;
  assign ahead_psn   = far_turn ? far_psn : near_psn;
  assign ahead_next  = far_turn ? far_next : near_next;

  // WALKER READ AND NEXT STATE
  always_comb begin
    next_mode       = WALK_IDLE;
    next_connection = walker_connection;
    next_psn        = walker_psn;
    next_slot       = walker_slot;
    next_tail       = walker_tail_now;
    if ((walker_mode == WALK_READ) & walker_onward) begin
      next_slot = walker_data.next;
      if (release_room >= 3'd2) begin
        next_mode = WALK_READ;
      end else begin
        next_mode = WALK_HOLD;
      end
    end else if ((walker_mode == WALK_HOLD) & !walker_yield) begin
      next_mode = WALK_HOLD;
      if (release_room != 3'd0) begin
        next_mode = WALK_READ;
      end
    end
    if (start_from_list) begin
      next_mode       = WALK_READ;
      next_connection = walk_head_connection;
      next_psn        = walk_head_value.psn;
      next_slot       = walk_head_value.head;
      next_tail       = start_tail_now;
    end
    // A walk started by an ack, or an ack forwarded to the walker, carries that
    // ack's PSN, which saves waiting for the record update.
    if (bypass_start) begin
      next_mode       = WALK_READ;
      next_connection = stage_connection;
      next_psn        = (stage_kind == KIND_ACK) ? stage_psn : stage_value.psn;
      next_slot       = table_update.value.head;
      next_tail       = stage_tail_now;
    end
    // Only a restart on an entry that was not passed waits to read it again.
    if (restart) begin
      next_slot = stop_value.head;
      next_psn  = stage_psn;
      if (!walker_passed) begin
        next_mode = WALK_HOLD;
      end
    end
    if (walker_psn_forward) begin
      next_psn = stage_psn;
    end
  end

  // READ STEERING
  // The four sources of a walker read exclude one another, so each bank's
  // read and address are an AND-OR of the sources, and the late decisions
  // meet the bank only in the last gates before the queue's pins.
  logic       read_onward;
  logic       read_hold;
  logic [3:0] read_banks;

  assign read_onward = (walker_mode == WALK_READ) & walker_onward & (release_room >= 3'd2);
  assign read_hold   = (walker_mode == WALK_HOLD) & !walker_yield & (release_room != 3'd0);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_banks[bank] = (read_onward & (walker_data.next[1:0] == 2'(bank)))
                         | (read_hold & (walker_slot[1:0] == 2'(bank)))
                         | (start_from_list & (walk_head_value.head[1:0] == 2'(bank)))
                         | (speculative_read & (stage_value.head[1:0] == 2'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_mode <= WALK_IDLE;
    end else begin
      walker_mode <= next_mode;
    end
  end

  always_ff @(posedge clk) begin
    walker_connection <= next_connection;
    walker_psn        <= next_psn;
    walker_slot       <= next_slot;
    walker_tail       <= next_tail;
  end

  // INTAKE, FIRST ENQUEUE OF A CONNECTION
  // The first descriptor after reset or close allocates the reserved slot and
  // writes the head into the ack record, in a cycle that leaves its bank free.
  logic first_wanted;
  logic first_starved;
  logic first_enqueue;

  // It is decided from registers alone and waits while the walker or the head
  // of the walk list could write the same bank. An ack write in the same cycle
  // gives way. Acks that give way to a walk list write keep that bank's walk
  // list head busy, which only a cycle without an ack breaks.
  assign first_wanted  = intake_valid & !intake_in_use & free_available & !close_block
                         & !((walker_mode == WALK_READ) & (walker_connection[1:0] == intake_connection[1:0]));
  assign first_starved = first_wanted & walk_head_valid & (walk_head_connection[1:0] == intake_connection[1:0]);
  assign first_enqueue = first_wanted & !first_starved;
  assign free_allocate = enqueue | first_enqueue;

  always_comb begin
    tail_write            = 1'b0;
    tail_write_connection = intake_connection;
    tail_write_tail       = free_slot;
    tail_write_in_use     = 1'b1;
    if (enqueue | first_enqueue) begin
      tail_write = 1'b1;
    end
    if (close_free) begin
      tail_write            = 1'b1;
      tail_write_connection = close_free_connection;
      tail_write_tail       = close_free_slot;
      tail_write_in_use     = 1'b0;
    end
  end

  // CONNECTION TABLE
  // Every write is decided in one cycle and held for one cycle in its bank's
  // write register, which keeps the queue's and the table's read data off
  // the register file's write pins. Each bank takes one write a cycle.
  logic [3:0]  table_read;
  logic [3:0]  write_decided;
  logic [6:0]  write_decided_row [4];
  logic [1:0]  write_decided_mask [4];
  ack_record_t write_decided_value [4];
  logic [3:0]  write_held;
  logic [6:0]  write_held_row [4];
  logic [1:0]  write_held_mask [4];
  ack_record_t write_held_value [4];
  ack_record_t intake_write_value;

  always_comb begin
    intake_write_value          = '0;
    intake_write_value.head     = free_slot;
    intake_write_value.distance = 8'd0;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      table_read[bank]          = take_any & (read_connection[1:0] == 2'(bank));
      write_decided[bank]       = 1'b0;
      write_decided_row[bank]   = init_row;
      write_decided_mask[bank]  = MASK_FULL;
      write_decided_value[bank] = '0;
      if (init_writing) begin
        write_decided[bank] = 1'b1;
      end
      if (first_enqueue & (intake_connection[1:0] == 2'(bank))) begin
        write_decided[bank]       = 1'b1;
        write_decided_row[bank]   = intake_connection[8:2];
        write_decided_mask[bank]  = MASK_HEAD;
        write_decided_value[bank] = intake_write_value;
      end
      if (ack_write & (stage_connection[1:0] == 2'(bank))) begin
        write_decided[bank]       = 1'b1;
        write_decided_row[bank]   = stage_connection[8:2];
        write_decided_mask[bank]  = ack_write_mask;
        write_decided_value[bank] = ack_write_value;
      end
      if (walker_write & (walker_write_connection[1:0] == 2'(bank))) begin
        write_decided[bank]       = 1'b1;
        write_decided_row[bank]   = walker_write_connection[8:2];
        write_decided_mask[bank]  = walker_write_mask;
        write_decided_value[bank] = walker_write_value;
      end
      // Only a walker write sets the slot after the head, so the slot itself
      // skips the write choice and only its known bit waits for it.
      write_decided_value[bank].second = walker_write_value.second;
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= '0;
    end else begin
      write_held <= write_decided;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      write_held_row[bank]   <= write_decided_row[bank];
      write_held_mask[bank]  <= write_decided_mask[bank];
      write_held_value[bank] <= write_decided_value[bank];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_table
    sram_tp_128x64 u_table (
      .clk          (clk),
      .read         (table_read[bank]),
      .read_address (read_connection[8:2]),
      .read_data    (table_read_data[bank]),
      .write        (write_held[bank]),
      .write_address(write_held_row[bank]),
      .write_mask   (mask_bits(write_held_mask[bank])),
      .write_data   (row_of(write_held_value[bank]))
    );
  end

  // FORWARDING TO THE ACK STAGE
  // A read returns the row from before the write of the same edge. The ack
  // stage therefore applies the write held during its read cycle and then
  // the writes decided in that cycle, in this order. The hits are taken
  // against the connection entering the table read stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int source = 0; source < 4; source++) begin
        forward_hit[source] <= 1'b0;
      end
    end else begin
      forward_hit[0] <= write_held[read_connection[1:0]] & (write_held_row[read_connection[1:0]] == read_connection[8:2]);
      forward_hit[1] <= walker_write & (walker_write_connection == read_connection);
      forward_hit[2] <= ack_write & (stage_connection == read_connection);
      forward_hit[3] <= first_enqueue & (intake_connection == read_connection);
    end
  end

  always_ff @(posedge clk) begin
    forward_mask[0]  <= write_held_mask[read_connection[1:0]];
    forward_value[0] <= write_held_value[read_connection[1:0]];
    forward_mask[1]  <= walker_write_mask;
    forward_value[1] <= walker_write_value;
    forward_mask[2]  <= ack_write_mask;
    forward_value[2] <= ack_write_value;
    forward_mask[3]  <= MASK_HEAD;
    forward_value[3] <= intake_write_value;
  end

  // AGING
  // A recheck or a first enqueue that has waited 32 cycles behind acks or
  // walks claims the next cycle, in which no ack is taken. The claim is a
  // register, so the read port select gains one gate and the walker none.
  // A claimed recheck may pass waiting walks, but not one of its own
  // connection. That walk list entry may predate the list coming into use,
  // and the recheck would find no walk to post and be lost.
  //
  // A pick whose connection is in the ack stage or the walk list is passed
  // over for the next one in the map, and the wait counts on. The count
  // stops at 31 until a claim is used, so a claim that meets a passed pick
  // goes to the next pick.
  logic       recheck_open;
  logic       recheck_held;
  logic       recheck_ready;
  logic       recheck_starved;
  logic       starved;
  logic [4:0] starved_cycles;
  logic       claim_recheck;
  logic       claim_first;
  logic       claim_used;

  assign recheck_open    = recheck_pick_valid & (walk_free >= 4'd2) & !close_active & core_ready;
  assign recheck_held    = walk_recheck_hit | (stage_valid & (stage_connection == recheck_pick_connection));
  assign recheck_ready   = recheck_open & !recheck_held;
  assign recheck_pass    = recheck_pick_valid & recheck_held;
  assign recheck_starved = recheck_open & (ack_head_valid | walk_head_valid);
  assign starved         = recheck_starved | first_starved;
  assign claim_used      = (claim_recheck & recheck_ready) | (claim_first & first_starved);

  always_ff @(posedge clk) begin
    if (reset) begin
      starved_cycles <= '0;
      claim_recheck  <= 1'b0;
      claim_first    <= 1'b0;
    end else begin
      if (!starved | claim_used) begin
        starved_cycles <= 5'd0;
      end else if (starved_cycles != 5'd31) begin
        starved_cycles <= starved_cycles + 5'd1;
      end
      claim_recheck <= starved & !claim_used & (starved_cycles == 5'd31) & !first_starved;
      claim_first   <= starved & !claim_used & (starved_cycles == 5'd31) & first_starved;
    end
  end

  // TABLE READ STAGE
  // Acks own the table's read port. A recheck takes a cycle with no ack
  // waiting and no walk posted, or a claimed one. A first enqueue claims a
  // cycle with nothing taken, which empties the walk list of ack writes.
  logic ack_may_pop;

  assign ack_may_pop     = core_ready & (walk_free >= 4'd2) & !close_active
                           & !(claim_first & first_starved) & !(claim_recheck & recheck_ready);
  assign take_ack        = ack_head_valid & ack_may_pop;
  assign take_close      = close_go;
  assign take_recheck    = recheck_ready & (!(ack_head_valid | walk_head_valid) | claim_recheck)
                           & !(claim_first & first_starved);
  assign take_any        = take_ack | take_close | take_recheck;
  assign ack_pop         = take_ack;
  assign read_connection = take_ack ? ack_head_connection : (take_close ? close_target : recheck_pick_connection);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind       <= take_ack ? KIND_ACK : (take_close ? KIND_CLOSE : KIND_RECHECK);
    stage_connection <= read_connection;
    stage_psn        <= ack_head_psn;
    stage_in_use     <= read_in_use & !(close_free & (close_free_connection == read_connection));
    stage_tail       <= (enqueue & (intake_connection == read_connection)) ? enqueue_new : read_tail;
  end

  // CLOSE
  // A close goes once no walk of its connection is waiting, running or about
  // to be posted from the ack stage, because such a walk would write the ack
  // record back after the close cleared it. Other walks do not delay it.
  // The close then holds acks for two cycles, its read and its update. An ack
  // taken in the next cycle still reads the old list in use bit, so the
  // freed connection is forwarded to it.
  assign close_clear = !((walker_mode != WALK_IDLE) & (walker_connection == close_target))
                       & !walk_close_hit
                       & !(stage_valid & (stage_connection == close_target))
                       & !(take_any & (read_connection == close_target));

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pending <= 1'b0;
      close_go      <= 1'b0;
      close_done    <= 1'b0;
      close_refused <= 1'b0;
    end else begin
      if (close_request) begin
        close_pending <= 1'b1;
      end else if (close_go) begin
        close_pending <= 1'b0;
      end
      close_go <= close_pending & !close_go & close_clear & init_done;
      close_done <= stage_valid & (stage_kind == KIND_CLOSE);
      if (stage_valid & (stage_kind == KIND_CLOSE)) begin
        close_refused <= !close_accepted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_request) begin
      close_target <= close_connection;
    end
    close_free_connection <= stage_connection;
    close_free_slot       <= stage_tail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_free <= 1'b0;
    end else begin
      close_free <= stage_valid & (stage_kind == KIND_CLOSE) & close_accepted & stage_in_use;
    end
  end

  // WALK LIST
  fence_walk_list u_walk_list (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .push              (walk_push),
    .push_connection   (walk_push_connection),
    .push_seen         (walk_push_value.seen),
    .push_psn          (walk_push_value.psn),
    .push_head         (walk_push_value.head),
    .push_distance     (walk_push_value.distance),
    .push_second       (walk_push_value.second),
    .push_second_known (walk_push_value.second_known),
    .push_head_valid   (walk_push_head_valid),
    .push_tail         (walk_push_tail),
    .push_not_empty    (walker_yield ? yield_not_empty : (walk_push_value.head != walk_push_tail)),
    .push_fetching     (stage_fetch & push_from_record),
    .pop               (walk_pop),
    .head_valid        (walk_head_valid),
    .head_connection   (walk_head_connection),
    .head_seen         (walk_head_value.seen),
    .head_psn          (walk_head_value.psn),
    .head_head         (walk_head_value.head),
    .head_distance     (walk_head_value.distance),
    .head_second       (walk_head_value.second),
    .head_second_known (walk_head_value.second_known),
    .head_head_valid   (walk_head_head_valid),
    .head_tail         (walk_head_tail),
    .head_reads        (walk_head_reads),
    .next_search_connection(read_connection),
    .push_matches_next (stage_connection == read_connection),
    .search_hit        (walk_hit),
    .search_hit_head   (walk_hit_head),
    .search_seen       (walk_hit_value.seen),
    .search_psn        (walk_hit_value.psn),
    .search_distance   (walk_hit_value.distance),
    .update            (walk_update & stage_valid),
    .stage_valid       (stage_valid),
    .update_seen       (list_update.value.seen),
    .update_psn        (list_update.value.psn),
    .update_distance   (list_update.value.distance),
    .update_ack        (stage_valid & (stage_kind == KIND_ACK)),
    .next_ack_psn      (ack_head_psn),
    .enqueue           (enqueue),
    .enqueue_connection(intake_connection),
    .enqueue_tail      (enqueue_new),
    .close_probe       (close_target),
    .close_probe_hit   (walk_close_hit),
    .recheck_probe     (recheck_pick_connection),
    .recheck_probe_hit (walk_recheck_hit),
    .fetch_avoid       (fetch_avoid),
    .fetch_probe_slot  (fetch_probe_slot),
    .fetch_probe_held  (fetch_probe_held),
    .fetch_request     (fetch_request),
    .fetch_entry       (fetch_entry),
    .fetch_slot        (fetch_slot),
    .fetch_issued      (fetch_ready),
    .fetch_capture     (fetch_done),
    .fetch_lost        (fetch_lost),
    .fetch_capture_entry(fetch_done_entry),
    .fetch_psn         (queue_read_data[fetch_done_bank][23:0]),
    .fetch_next        (queue_read_data[fetch_done_bank][109:100]),
    .extra_avoid       (buffer_banks_waiting),
    .extra_request     (extra_ready),
    .extra_slot        (extra_slot),
    .extra_capture     (extra_done),
    .extra_lost        (extra_lost),
    .extra_capture_entry(extra_done_entry),
    .extra_psn         (queue_read_data[extra_done_bank][23:0]),
    .extra_next        (queue_read_data[extra_done_bank][109:100]),
    .extra_entry       (extra_entry),
    .push_lost         (stage_fetch_lost),
    .push_fetch_psn    (queue_read_data[stage_fetch_bank][23:0]),
    .push_fetch_next   (queue_read_data[stage_fetch_bank][109:100]),
    .head_walk_bank    (head_walk_bank),
    .head_fetched      (walk_head_fetched),
    .head_fetched_psn  (walk_head_fetched_psn),
    .head_fetched_next (walk_head_fetched_next),
    .head_far_read     (walk_head_far_read),
    .head_far_slot     (walk_head_far_slot),
    .head_far          (walk_head_far),
    .head_far_psn      (walk_head_far_psn),
    .head_far_next     (walk_head_far_next),
    .free_entries      (walk_free)
  );

  assign walk_hit_value.head         = '0;
  assign walk_hit_value.second       = '0;
  assign walk_hit_value.second_known = 1'b0;

  // RECHECK LIST
  fence_recheck_map u_recheck (
    .clk               (clk),
    .reset             (reset),
    .set_enqueue       (enqueue),
    .enqueue_connection(intake_connection),
    .set_walker        (recheck_from_walker),
    .walker_connection (walker_connection),
    .take              (take_recheck),
    .pass              (recheck_pass),
    .absorb            (recheck_absorb),
    .absorb_connection (recheck_absorb_connection),
    .pick_valid        (recheck_pick_valid),
    .pick_connection   (recheck_pick_connection),
    .any               (recheck_any)
  );

  // FREE SLOTS
  fence_free_map u_free_map (
    .clk          (clk),
    .reset        (reset),
    .allocate     (free_allocate),
    .available    (free_available),
    .slot         (free_slot),
    .release_valid(free_release),
    .release_slot (free_release_slot),
    .free_count   (free_slots)
  );

  // WRITE BUFFER
  fence_write_buffer u_write_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (enqueue),
    .push_slot    (enqueue_slot),
    .push_row     (enqueue_row),
    .read_banks   (read_banks),
    .fetch_banks  (any_fetch_banks),
    .lookup_slot  (lookup_slot),
    .lookup_choice(lookup_choice),
    .lookup_hit   (buffer_hit),
    .lookup_row   (buffer_row),
    .probe_slot   (fetch_probe_slot),
    .probe_held   (fetch_probe_held),
    .bank_write   (buffer_bank_write),
    .bank_address (buffer_bank_address),
    .bank_data    (buffer_bank_data),
    .full         (buffer_full),
    .banks_waiting(buffer_banks_waiting)
  );

  // SIGNAL QUEUE
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic       read_here;
    logic       fetch_here;
    logic       extra_here;
    logic       stage_here;
    logic       far_here;
    logic [7:0] address;

    assign read_here  = read_banks[bank];
    assign fetch_here = fetch_banks[bank];
    assign extra_here = extra_banks[bank];
    assign stage_here = stage_banks[bank];
    assign far_here   = far_read_banks[bank];
    assign address    = ({8{read_onward & (walker_data.next[1:0] == 2'(bank))}} & walker_data.next[9:2])
                        | ({8{read_hold & (walker_slot[1:0] == 2'(bank))}} & walker_slot[9:2])
                        | ({8{start_from_list & (walk_head_value.head[1:0] == 2'(bank))}} & walk_head_value.head[9:2])
                        | ({8{speculative_read & (stage_value.head[1:0] == 2'(bank))}} & stage_value.head[9:2])
                        | ({8{!read_here}} & (far_here ? walk_head_far_slot[9:2] : (fetch_here ? fetch_slot[9:2]
                                              : (extra_here ? extra_slot[9:2] : (stage_here ? stage_value.second[9:2]
                                              : buffer_bank_address[bank])))));

    sram_sp_256x128 u_queue (
      .clk       (clk),
      .enable    (read_here | far_here | fetch_here | extra_here | stage_here | buffer_bank_write[bank]),
      .write     (buffer_bank_write[bank]),
      .address   (address),
      .write_data({18'd0, buffer_bank_data[bank]}),
      .read_data (queue_read_data[bank])
    );
  end

  // RELEASE QUEUE
  fence_release_queue u_release_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .may_push    (walker_mode == WALK_READ),
    .push        (release_push),
    .push_index  (walker_data.index),
    .push_op     (walker_data.op),
    .push_operand(walker_data.operand),
    .head_valid  (release_valid),
    .head_index  (release_index),
    .head_op     (release_op),
    .head_operand(release_operand),
    .pop         (release_valid & release_ready),
    .free_entries(release_free)
  );

  // DESCRIPTOR READY
  // Ready is registered, so it leaves room for one more descriptor, and for
  // the two slots a first enqueue can take per waiting descriptor. Reset also
  // masks it, so that no descriptor is taken at the edge where reset starts.
  logic [10:0] free_slots_next;
  logic        ready_register;

  assign free_slots_next = free_slots + 11'(free_release) - 11'(free_allocate);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= core_ready & (intake_count_next <= 2'd1)
                        & (free_slots_next >= 11'(6) + 11'(intake_count_next) * 11'd2);
    end
  end

  assign signal_ready = ready_register & !reset;

  // IDLE
  assign idle = !ack_port_valid & !ack_head_valid & !stage_valid & !walk_head_valid
                & (walker_mode == WALK_IDLE) & !recheck_any & !release_valid;

endmodule
