// Match lane: signal words and sleeping waiters for one share of the signal indices.
module match_lane
  import swe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         init_done,

  // SIGNALS FROM THE CROSSBAR
  input  logic         signal_valid,
  input  logic [10:0]  signal_index,
  input  logic         signal_op,
  input  logic [63:0]  signal_operand,
  output logic         signal_pop,

  // WAIT REQUESTS FROM THE CROSSBAR
  input  logic         wait_valid,
  input  logic [10:0]  wait_index,
  input  logic [2:0]   wait_cond,
  input  logic [63:0]  wait_value,
  input  logic [15:0]  wait_tag,
  output logic         wait_pop,

  // WAKE-UPS TO THE ARBITER
  output logic         wake_valid,
  output logic [95:0]  wake_data,
  output logic [1:0]   wake_status,
  input  logic         wake_ready,

  // WRITE-THROUGHS TO THE ARBITER
  output logic         word_valid,
  output logic [79:0]  word_data,
  output logic [1:0]   word_status,
  input  logic         word_ready,
  input  logic         word_accepted,

  // EVENTS AND STATUS
  output logic         count_signal,
  output logic         count_wait,
  output logic         count_wake,
  output logic         count_spill,
  output logic         count_reject,
  output logic         idle
);

  // SIZES
  // The index bits below LANE_BITS select the lane. Above them lies the word
  // address, whose low eight bits are the memory row and also the bucket row.
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int WORD_BANKS   = 8 / LANES;
  localparam int BUCKET_BANKS = 4 / LANES;
  localparam int WORD_BANK_W  = $clog2(WORD_BANKS);
  localparam logic [3:0] WAKE_DEPTH = 4'd4;
  localparam int WAYS         = 4;
  localparam int WAITER_W     = 96;
  localparam int ROW_W        = WAYS * WAITER_W;

  // Waiter fields
  localparam int WAITER_VALUE_LSB = 0;
  localparam int WAITER_TAG_LSB   = 64;
  localparam int WAITER_INDEX_LSB = 80;
  localparam int WAITER_COND_LSB  = 91;
  localparam int WAITER_VALID_BIT = 95;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("match_lane takes LANES of 2 or 4");
  end

  // DECLARATIONS
  logic                         initialising;
  logic [7:0]                   init_row;

  logic                         prefer_wait;
  logic                         pipeline_free;
  logic [3:0]                   wake_committed;
  logic [3:0]                   issue_committed;
  logic                         wake_room;
  logic                         signal_can_go;
  logic                         choose_signal;
  logic                         choose_wait;
  logic                         issue_signal;
  logic                         issue_wait;
  logic                         issue;
  logic [10:0]                  issue_index;

  logic                         stage1_valid;
  logic                         stage1_signal;
  logic                         stage1_update;
  logic                         stage1_clk;
  logic                         stage1_clear;
  logic [10:0]                  stage1_index;
  logic [63:0]                  stage1_operand;   // signal operand or wait value
  logic                         stage1_op;
  logic [2:0]                   stage1_condition;
  logic [15:0]                  stage1_tag;

  logic [63:0]                  read_word;
  logic [63:0]                  add_word;         // old word for an add, zero for a set
  logic [63:0]                  new_word;
  logic                         wait_met;
  logic                         wait_invalid;

  // Stage 2 registers hold until the operation leaves stage 3.
  logic                         stage2_valid;
  logic                         stage2_signal;
  logic                         stage2_clk;
  logic [10:0]                  stage2_index;
  logic [63:0]                  stage2_value;
  logic [2:0]                   stage2_condition;
  logic [15:0]                  stage2_tag;
  logic [63:0]                  stage2_word;      // word after a signal, word seen by a wait
  logic                         stage2_answered;
  logic                         stage2_invalid;
  logic                         stage2_bucket;
  logic                         stage2_answer;

  logic                         stage3_valid;
  logic                         stage3_signal;
  logic                         stage3_update;
  logic                         stage3_wait;

  logic [WORD_BANKS-1:0]        word_enable;
  logic [WORD_BANKS-1:0]        add_select;
  logic                         word_write;
  logic [7:0]                   word_address;
  logic [WORD_BANKS-1:0][63:0]  word_read_data;
  logic [WORD_BANK_W-1:0]       issue_word_bank;
  logic [WORD_BANK_W-1:0]       stage1_word_bank;

  logic [BUCKET_BANKS-1:0]      bucket_enable;
  logic                         bucket_write;
  logic [7:0]                   bucket_address;
  logic [ROW_W-1:0]             bucket_write_data;
  logic [BUCKET_BANKS-1:0][ROW_W-1:0] bucket_read_data;
  logic [BUCKET_BANKS-1:0]      stage2_bucket_select;

  logic [ROW_W-1:0]             row;
  logic [ROW_W-1:0]             updated_row;
  logic [WAYS-1:0]              satisfied;
  logic [WAYS-1:0]              vacant;
  logic [WAYS-1:0]              insert_pick;
  logic                         any_satisfied;
  logic                         has_vacancy;
  logic [WAITER_W-1:0]          new_waiter;
  logic [63:0]                  way_tags;

  logic                         spill;
  logic                         reject;
  logic                         overflow_full;
  logic                         drain_valid;
  logic                         drain_push;
  logic [10:0]                  drain_index;
  logic [15:0]                  drain_tag;
  logic [63:0]                  drain_value;

  logic                         entry_write;
  logic                         entry_push;
  logic [63:0]                  entry_tags;
  logic [3:0]                   entry_mask;
  logic [1:0]                   entry_status;
  logic [2:0]                   wake_used;
  logic                         wake_kept;
  logic                         wake_empty;
  logic                         word_full;
  logic                         word_empty;

  // INITIALISATION
  always_ff @(posedge clk) begin
    if (reset) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (~init_done) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  assign initialising = ~init_done;

  // ISSUE
  // Room counts every operation in flight as one wake-up entry, and ignores
  // this cycle's departures so that the east ports stay off the issue path.
  assign wake_committed = {1'b0, wake_used}
                        + {3'b0, wake_kept}
                        + {3'b0, stage1_valid}
                        + {3'b0, stage2_valid}
                        + {3'b0, stage3_valid};
  assign drain_push     = drain_valid & (wake_committed < WAKE_DEPTH);
  assign pipeline_free  = init_done & ~reset & ~stage1_valid;

  // An issue needs stage 1 empty, and then the room test can count a waiting
  // drain in place of its push, with the same outcome and without the
  // compare behind the push.
  assign issue_committed = {1'b0, wake_used}
                         + {3'b0, wake_kept}
                         + {3'b0, stage2_valid}
                         + {3'b0, stage3_valid}
                         + {3'b0, drain_valid};
  assign wake_room       = issue_committed < WAKE_DEPTH;

  assign signal_can_go  = signal_valid & ~word_full;
  assign choose_signal  = signal_can_go & (~wait_valid | ~prefer_wait);
  assign choose_wait    = wait_valid & (~signal_can_go | prefer_wait);

  assign issue_signal   = pipeline_free & wake_room & choose_signal;
  assign issue_wait     = pipeline_free & wake_room & choose_wait;
  assign issue          = issue_signal | issue_wait;
  assign issue_index    = choose_signal ? signal_index : wait_index;

  assign signal_pop     = issue_signal;
  assign wait_pop       = issue_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_wait <= 1'b0;
    end else if (issue_signal) begin
      prefer_wait <= 1'b1;
    end else if (issue_wait) begin
      prefer_wait <= 1'b0;
    end
  end

  // STAGE 1 REGISTERS
  // During reset and initialisation they hold a set to zero, which the word
  // update then writes to every row, so the write data needs no zero mux.
  assign stage1_clear = reset | initialising;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (issue | stage1_clear),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index     <= issue_index;
    stage1_operand   <= stage1_clear ? 64'b0 : (choose_signal ? signal_operand : wait_value);
    stage1_op        <= stage1_clear ? OP_SET : signal_op;
    stage1_condition <= wait_cond;
    stage1_tag       <= wait_tag;
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid  <= 1'b0;
      stage1_signal <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_signal <= 1'b0;
      stage3_valid  <= 1'b0;
      stage3_signal <= 1'b0;
    end else begin
      stage1_valid  <= issue;
      stage1_signal <= issue_signal;
      stage2_valid  <= stage1_valid;
      stage2_signal <= stage1_signal;
      stage3_valid  <= stage2_bucket;
      stage3_signal <= stage2_signal;
    end
  end

  assign stage1_update = stage1_valid & stage1_signal;
  assign stage2_bucket = stage2_valid & (stage2_signal | ~stage2_answered);
  assign stage2_answer = stage2_valid & ~stage2_signal & stage2_answered;
  assign stage3_update = stage3_valid & stage3_signal;
  assign stage3_wait   = stage3_valid & ~stage3_signal;

  // WORD MEMORY
  assign issue_word_bank  = issue_index[10 -: WORD_BANK_W];
  assign stage1_word_bank = stage1_index[10 -: WORD_BANK_W];

  assign word_write = initialising | stage1_update;

  always_comb begin
    if (initialising) begin
      word_address = init_row;
    end else if (stage1_update) begin
      word_address = stage1_index[LANE_BITS +: 8];
    end else begin
      word_address = issue_index[LANE_BITS +: 8];
    end
  end

  for (genvar bank = 0; bank < WORD_BANKS; bank++) begin : g_word_bank
    assign word_enable[bank] = initialising
                             | (stage1_update & (stage1_word_bank == WORD_BANK_W'(bank)))
                             | (issue & (issue_word_bank == WORD_BANK_W'(bank)));
    assign add_select[bank]  = (stage1_op == OP_ADD) & (stage1_word_bank == WORD_BANK_W'(bank));

    sram_sp_256x64 u_word (
      .clk       (clk),
      .enable    (word_enable[bank]),
      .write     (word_write),
      .address   (word_address),
      .write_data(new_word),
      .read_data (word_read_data[bank])
    );
  end

  // WORD UPDATE AND WAIT CHECK
  // The bank select and the set/add choice share one AND-OR level ahead of
  // the adder, which is the critical path from read data to write data.
  always_comb begin
    add_word = '0;
    for (int bank = 0; bank < WORD_BANKS; bank++) begin
      add_word = add_word | ({64{add_select[bank]}} & word_read_data[bank]);
    end
  end

  assign read_word    = word_read_data[stage1_word_bank];
  assign new_word     = add_word + stage1_operand;
  assign wait_invalid = (stage1_condition[2:1] == 2'b11);

  lane_condition u_wait_check (
    .word     (read_word),
    .value    (stage1_operand),
    .condition(stage1_condition),
    .met      (wait_met)
  );

  // STAGE 2 REGISTERS
  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index     <= stage1_index;
    stage2_value     <= stage1_operand;
    stage2_condition <= stage1_condition;
    stage2_tag       <= stage1_tag;
    stage2_word      <= stage1_signal ? new_word : read_word;
    stage2_answered  <= ~stage1_signal & (wait_met | wait_invalid);
    stage2_invalid   <= wait_invalid;
  end

  // BUCKET MEMORY
  if (BUCKET_BANKS == 1) begin : g_one_bucket_bank
    assign stage2_bucket_select = 1'b1;
  end else begin : g_two_bucket_banks
    assign stage2_bucket_select = {stage2_index[9], ~stage2_index[9]};
  end

  assign bucket_address    = initialising ? init_row : stage2_index[LANE_BITS +: 8];
  assign bucket_write      = initialising | stage3_valid;
  assign bucket_write_data = initialising ? '0 : updated_row;

  // Every operation in stage 3 writes its row back, changed or not, so that
  // the enable does not wait for the compares.
  for (genvar bank = 0; bank < BUCKET_BANKS; bank++) begin : g_bucket_bank
    assign bucket_enable[bank] = initialising
                               | ((stage2_bucket | stage3_valid) & stage2_bucket_select[bank]);

    for (genvar part = 0; part < 3; part++) begin : g_part
      sram_sp_256x128 u_bucket (
        .clk       (clk),
        .enable    (bucket_enable[bank]),
        .write     (bucket_write),
        .address   (bucket_address),
        .write_data(bucket_write_data[128*part +: 128]),
        .read_data (bucket_read_data[bank][128*part +: 128])
      );
    end
  end

  // BUCKET UPDATE
  always_comb begin
    row = '0;
    for (int bank = 0; bank < BUCKET_BANKS; bank++) begin
      row = row | ({ROW_W{stage2_bucket_select[bank]}} & bucket_read_data[bank]);
    end
  end

  assign new_waiter = {1'b1, 1'b0, stage2_condition, stage2_index, stage2_tag, stage2_value};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WAITER_W-1:0] waiter;
    logic [WAITER_W-1:0] wake_clear;
    logic                valid;
    logic                met;

    assign waiter = row[WAITER_W*way +: WAITER_W];
    assign valid  = waiter[WAITER_VALID_BIT];

    lane_condition u_check (
      .word     (stage2_word),
      .value    (waiter[WAITER_VALUE_LSB +: 64]),
      .condition(waiter[WAITER_COND_LSB +: 3]),
      .met      (met)
    );

    assign satisfied[way] = valid
                          & (waiter[WAITER_INDEX_LSB +: 11] == stage2_index)
                          & met;
    assign vacant[way]    = ~valid;
    assign way_tags[16*way +: 16] = waiter[WAITER_TAG_LSB +: 16];

    // A woken waiter only loses its valid bit.
    assign wake_clear = {stage3_signal & satisfied[way], {(WAITER_W - 1){1'b0}}};

    always_comb begin
      if (stage3_wait & insert_pick[way]) begin
        updated_row[WAITER_W*way +: WAITER_W] = new_waiter;
      end else begin
        updated_row[WAITER_W*way +: WAITER_W] = waiter & ~wake_clear;
      end
    end
  end

  assign insert_pick   = vacant & (~vacant + 1'b1);
  assign any_satisfied = |satisfied;
  assign has_vacancy   = |vacant;

  assign spill  = stage3_wait & ~has_vacancy & ~overflow_full;
  assign reject = stage3_wait & ~has_vacancy & overflow_full;

  // OVERFLOW STORE
  lane_overflow_store u_overflow (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .insert          (spill),
    .insert_index    (stage2_index),
    .insert_condition(stage2_condition),
    .insert_tag      (stage2_tag),
    .insert_value    (stage2_value),
    .full            (overflow_full),
    .compare         (stage2_valid & stage2_signal),
    .compare_index   (stage2_index),
    .compare_word    (stage2_word),
    .drain_take      (drain_push),
    .drain_valid     (drain_valid),
    .drain_index     (drain_index),
    .drain_tag       (drain_tag),
    .drain_value     (drain_value)
  );

  // WAKE-UP QUEUE
  // An answered wait pushes from stage 2, any other operation from stage 3,
  // and a single wake-up takes the first slot of the group entry. The queue
  // registers the push, so the compares end in flops.
  assign entry_write = stage2_answer | stage3_valid;
  assign entry_push  = stage2_answer | (stage3_update & any_satisfied) | reject;
  assign entry_tags  = {way_tags[63:16], stage3_update ? way_tags[15:0] : stage2_tag};
  assign entry_mask  = stage3_update ? satisfied : 4'b0001;

  always_comb begin
    if (stage3_update) begin
      entry_status = WAKE_MET;
    end else if (stage3_wait) begin
      entry_status = WAKE_REJECTED;
    end else if (stage2_invalid) begin
      entry_status = WAKE_INVALID;
    end else begin
      entry_status = WAKE_MET;
    end
  end

  lane_wake_queue u_wake_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .word_pushed  (stage1_update),
    .word_accepted(word_accepted),
    .drain_push   (drain_push),
    .drain_value  (drain_value),
    .drain_index  (drain_index),
    .drain_tag    (drain_tag),
    .entry_write  (entry_write),
    .entry_push   (entry_push),
    .entry_value  (stage2_word),
    .entry_index  (stage2_index),
    .entry_tags   (entry_tags),
    .entry_mask   (entry_mask),
    .entry_status (entry_status),
    .wake_valid   (wake_valid),
    .wake_data    (wake_data),
    .wake_status  (wake_status),
    .wake_ready   (wake_ready),
    .used         (wake_used),
    .kept         (wake_kept),
    .empty        (wake_empty),
    .woken        (count_wake)
  );

  // WRITE-THROUGH QUEUE
  lane_word_queue u_word_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (stage1_update),
    .push_value (new_word),
    .push_index (stage1_index),
    .push_op    (stage1_op),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_status(word_status),
    .word_ready (word_ready),
    .full       (word_full),
    .empty      (word_empty)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_signal <= 1'b0;
      count_wait   <= 1'b0;
      count_spill  <= 1'b0;
      count_reject <= 1'b0;
    end else begin
      count_signal <= issue_signal;
      count_wait   <= issue_wait;
      count_spill  <= spill;
      count_reject <= reject | (stage2_answer & stage2_invalid);
    end
  end

  assign idle = ~stage1_valid
              & ~stage2_valid
              & ~stage3_valid
              & ~drain_valid
              & wake_empty
              & word_empty;

endmodule
