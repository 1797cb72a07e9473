// Put-with-signal and remote-wait engine: fence unit, lane crossbar, match lanes, arbiters and registers.
module signal_wait_engine #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // WEST: ACK UPDATES AND CREDIT RETURN
  input  logic         ack_valid,
  input  logic [8:0]   ack_connection,
  input  logic [23:0]  ack_psn,
  input  logic         ack_reserved,
  output logic         credit_return,

  // NORTH: SIGNAL DESCRIPTORS AND WAIT REQUESTS
  input  logic         signal_valid,
  input  logic [111:0] signal_descriptor,
  output logic         signal_ready,
  input  logic         wait_valid,
  input  logic [95:0]  wait_request,
  output logic         wait_ready,

  // EAST: WAKE-UPS AND WORD WRITE-THROUGH
  output logic         wake_valid,
  output logic [95:0]  wake_data,
  output logic [1:0]   wake_status,
  input  logic         wake_ready,
  output logic         word_valid,
  output logic [79:0]  word_data,
  output logic [1:0]   word_status,
  input  logic         word_ready,

  // SOUTH: REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_address,
  input  logic [31:0]  csr_write_data,
  output logic         csr_ack,
  output logic [31:0]  csr_read_data,

  // SOUTH: SCAN
  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  // RESETS
  // Each reset is synchronized and then used synchronously, since no scan flop
  // of the library has an asynchronous reset. Test mode takes the port directly.
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic core_reset;
  logic cfg_reset;

  synchronizer u_core_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_sync)
  );

  synchronizer u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset   (1'b0),
    .async_in(cfg_rst_n),
    .sync_out(cfg_rst_n_sync)
  );

  assign core_reset = test_mode ? ~core_rst_n : ~core_rst_n_sync;
  assign cfg_reset  = test_mode ? ~cfg_rst_n : ~cfg_rst_n_sync;

  // Scan chains are stitched in the layout; the RTL ties their outputs low.
  assign scan_out = 16'b0;

  // UNIT CONNECTIONS
  logic                    fence_init_done;
  logic [LANES-1:0]        lane_init_done;
  logic                    core_ready;

  logic                    release_valid;
  logic [10:0]             release_index;
  logic                    release_op;
  logic [63:0]             release_operand;
  logic                    release_ready;

  logic [LANES-1:0]        lane_signal_valid;
  logic [LANES-1:0][10:0]  lane_signal_index;
  logic [LANES-1:0]        lane_signal_op;
  logic [LANES-1:0][63:0]  lane_signal_operand;
  logic [LANES-1:0]        lane_signal_pop;

  logic [LANES-1:0]        lane_wait_valid;
  logic [LANES-1:0][10:0]  lane_wait_index;
  logic [LANES-1:0][2:0]   lane_wait_cond;
  logic [LANES-1:0][63:0]  lane_wait_value;
  logic [LANES-1:0][15:0]  lane_wait_tag;
  logic [LANES-1:0]        lane_wait_pop;

  logic [LANES-1:0]        lane_wake_valid;
  logic [LANES-1:0][95:0]  lane_wake_data;
  logic [LANES-1:0][1:0]   lane_wake_status;
  logic [LANES-1:0]        lane_wake_ready;

  logic [LANES-1:0]        lane_word_valid;
  logic [LANES-1:0][79:0]  lane_word_data;
  logic [LANES-1:0][1:0]   lane_word_status;
  logic [LANES-1:0]        lane_word_ready;
  logic [LANES-1:0]        lane_word_accepted;

  logic [LANES-1:0]        count_signal;
  logic [LANES-1:0]        count_wait;
  logic [LANES-1:0]        count_wake;
  logic [LANES-1:0]        count_spill;
  logic [LANES-1:0]        count_reject;
  logic [LANES-1:0]        lane_idle;

  logic                    ack_dropped;
  logic                    close_request;
  logic [8:0]              close_connection;
  logic                    close_done;
  logic                    close_refused;
  logic [10:0]             free_slots;
  logic                    fence_idle;
  logic                    crossbar_idle;
  logic                    arbiter_idle;

  assign core_ready = fence_init_done & (&lane_init_done);

  // FENCE UNIT
  fence_unit u_fence (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_done        (fence_init_done),
    .core_ready       (core_ready),
    .ack_valid        (ack_valid),
    .ack_connection   (ack_connection),
    .ack_psn          (ack_psn),
    .ack_reserved     (ack_reserved),
    .credit_return    (credit_return),
    .signal_valid     (signal_valid),
    .signal_descriptor(signal_descriptor),
    .signal_ready     (signal_ready),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .release_op       (release_op),
    .release_operand  (release_operand),
    .release_ready    (release_ready),
    .close_request    (close_request),
    .close_connection (close_connection),
    .close_done       (close_done),
    .close_refused    (close_refused),
    .ack_dropped      (ack_dropped),
    .free_slots       (free_slots),
    .idle             (fence_idle)
  );

  // LANE CROSSBAR
  lane_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .release_op         (release_op),
    .release_operand    (release_operand),
    .release_ready      (release_ready),
    .wait_valid         (wait_valid),
    .wait_request       (wait_request),
    .wait_ready         (wait_ready),
    .lane_signal_valid  (lane_signal_valid),
    .lane_signal_index  (lane_signal_index),
    .lane_signal_op     (lane_signal_op),
    .lane_signal_operand(lane_signal_operand),
    .lane_signal_pop    (lane_signal_pop),
    .lane_wait_valid    (lane_wait_valid),
    .lane_wait_index    (lane_wait_index),
    .lane_wait_cond     (lane_wait_cond),
    .lane_wait_value    (lane_wait_value),
    .lane_wait_tag      (lane_wait_tag),
    .lane_wait_pop      (lane_wait_pop),
    .idle               (crossbar_idle)
  );

  // MATCH LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    match_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .init_done     (lane_init_done[lane]),
      .signal_valid  (lane_signal_valid[lane]),
      .signal_index  (lane_signal_index[lane]),
      .signal_op     (lane_signal_op[lane]),
      .signal_operand(lane_signal_operand[lane]),
      .signal_pop    (lane_signal_pop[lane]),
      .wait_valid    (lane_wait_valid[lane]),
      .wait_index    (lane_wait_index[lane]),
      .wait_cond     (lane_wait_cond[lane]),
      .wait_value    (lane_wait_value[lane]),
      .wait_tag      (lane_wait_tag[lane]),
      .wait_pop      (lane_wait_pop[lane]),
      .wake_valid    (lane_wake_valid[lane]),
      .wake_data     (lane_wake_data[lane]),
      .wake_status   (lane_wake_status[lane]),
      .wake_ready    (lane_wake_ready[lane]),
      .word_valid    (lane_word_valid[lane]),
      .word_data     (lane_word_data[lane]),
      .word_status   (lane_word_status[lane]),
      .word_ready    (lane_word_ready[lane]),
      .word_accepted (lane_word_accepted[lane]),
      .count_signal  (count_signal[lane]),
      .count_wait    (count_wait[lane]),
      .count_wake    (count_wake[lane]),
      .count_spill   (count_spill[lane]),
      .count_reject  (count_reject[lane]),
      .idle          (lane_idle[lane])
    );
  end

  // EAST ARBITERS
  wake_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .lane_wake_valid   (lane_wake_valid),
    .lane_wake_data    (lane_wake_data),
    .lane_wake_status  (lane_wake_status),
    .lane_wake_ready   (lane_wake_ready),
    .lane_word_valid   (lane_word_valid),
    .lane_word_data    (lane_word_data),
    .lane_word_status  (lane_word_status),
    .lane_word_ready   (lane_word_ready),
    .lane_word_accepted(lane_word_accepted),
    .wake_valid        (wake_valid),
    .wake_data         (wake_data),
    .wake_status       (wake_status),
    .wake_ready        (wake_ready),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_status       (word_status),
    .word_ready        (word_ready),
    .idle              (arbiter_idle)
  );

  // REGISTER BLOCK
  register_block #(
    .LANES(LANES)
  ) u_registers (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_address     (csr_address),
    .csr_write_data  (csr_write_data),
    .csr_ack         (csr_ack),
    .csr_read_data   (csr_read_data),
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .count_signal    (count_signal),
    .count_wait      (count_wait),
    .count_wake      (count_wake),
    .count_spill     (count_spill),
    .count_reject    (count_reject),
    .ack_dropped     (ack_dropped),
    .close_request   (close_request),
    .close_connection(close_connection),
    .close_done      (close_done),
    .close_refused   (close_refused),
    .free_slots      (free_slots),
    .fence_idle      (fence_idle),
    .crossbar_idle   (crossbar_idle),
    .lane_idle       (lane_idle),
    .arbiter_idle    (arbiter_idle)
  );

endmodule
