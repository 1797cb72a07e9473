// Steers released signals and north wait requests into per-lane queues by a hash of the signal index.
module lane_crossbar
  import swe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   core_ready,

  // RELEASES FROM THE FENCE
  input  logic                   release_valid,
  input  logic [10:0]            release_index,
  input  logic                   release_op,
  input  logic [63:0]            release_operand,
  output logic                   release_ready,

  // NORTH WAIT PORT
  input  logic                   wait_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]            wait_request,    // bits 15:14 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   wait_ready,

  // LANE SIGNAL QUEUES
  output logic [LANES-1:0]       lane_signal_valid,
  output logic [LANES-1:0][10:0] lane_signal_index,
  output logic [LANES-1:0]       lane_signal_op,
  output logic [LANES-1:0][63:0] lane_signal_operand,
  input  logic [LANES-1:0]       lane_signal_pop,

  // LANE WAIT QUEUES
  output logic [LANES-1:0]       lane_wait_valid,
  output logic [LANES-1:0][10:0] lane_wait_index,
  output logic [LANES-1:0][2:0]  lane_wait_cond,
  output logic [LANES-1:0][63:0] lane_wait_value,
  output logic [LANES-1:0][15:0] lane_wait_tag,
  input  logic [LANES-1:0]       lane_wait_pop,

  output logic                   idle
);

  localparam int LANE_W       = (LANES > 2) ? $clog2(LANES) : 1;
  localparam int QUEUE_DEPTH  = 8;
  localparam int COUNT_W      = $clog2(QUEUE_DEPTH) + 1;
  localparam int SIGNAL_W     = INDEX_W + 1 + VALUE_W;
  localparam int WAIT_W       = INDEX_W + COND_W + VALUE_W + TAG_W;

  // A registered ready cannot see the next transfer's lane, and up to three
  // transfers can land in one lane after the count that raised it.
  localparam int ROOM_NEEDED  = 3;
  localparam int MOST_ENTRIES = QUEUE_DEPTH - ROOM_NEEDED;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("lane_crossbar: LANES must be 2 or 4");
  end

  // LANE HASH
  // With four lanes the XOR fold of the index's 2-bit groups picks the lane
  // and bits 10:2 address the word. With two lanes the parity picks it and
  // bits 10:1 address the word.
  function automatic logic [LANE_W-1:0] lane_of(input logic [10:0] index);
    if (LANES == 4) begin
      return LANE_W'(index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]});
    end
    return LANE_W'(^index);
  endfunction

  // WAIT PORT REGISTER
  logic              wait_held;
  logic [WAIT_W-1:0] wait_held_entry;
  logic              wait_accept;
  logic              wait_port_clk;
  logic [LANE_W-1:0] wait_lane;

  assign wait_accept = wait_valid && wait_ready;

  clock_gate u_wait_port_gate (
    .clk        (clk),
    .enable     (wait_accept),
    .test_enable(scan_en),
    .gated_clk  (wait_port_clk)
  );

  always_ff @(posedge wait_port_clk) begin
    wait_held_entry <= {wait_request[WAIT_VALUE_LSB +: VALUE_W],
                        wait_request[WAIT_TAG_LSB +: TAG_W],
                        wait_request[WAIT_COND_LSB +: COND_W],
                        wait_request[WAIT_INDEX_LSB +: INDEX_W]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_held <= 1'b0;
    end else begin
      wait_held <= wait_accept;
    end
  end

  assign wait_lane = lane_of(wait_held_entry[0 +: INDEX_W]);

  // RELEASE INTAKE
  logic              release_accept;
  logic [LANE_W-1:0] release_lane;

  assign release_accept = release_valid && release_ready;

  assign release_lane = lane_of(release_index);

  // LANE QUEUES
  logic [LANES-1:0]              signal_push;
  logic [LANES-1:0]              wait_push;
  logic [LANES-1:0]              signal_nearly_full;
  logic [LANES-1:0]              wait_nearly_full;
  logic [LANES-1:0]              signal_empty;
  logic [LANES-1:0]              wait_empty;
  logic [SIGNAL_W-1:0]           signal_entry;

  assign signal_entry = {release_operand, release_op, release_index};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [COUNT_W-1:0]  signal_count;
    logic [COUNT_W-1:0]  wait_count;
    logic [SIGNAL_W-1:0] signal_head;
    logic [WAIT_W-1:0]   wait_head;

    assign signal_push[lane] = release_accept && (release_lane == LANE_W'(lane));

    assign wait_push[lane] = wait_held && (wait_lane == LANE_W'(lane));

    sync_fifo #(
      .WIDTH(SIGNAL_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_signal_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (signal_push[lane]),
      .push_data (signal_entry),
      .pop       (lane_signal_pop[lane]),
      .head_valid(lane_signal_valid[lane]),
      .head_data (signal_head),
      .count     (signal_count)
    );

    sync_fifo #(
      .WIDTH(WAIT_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_wait_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (wait_push[lane]),
      .push_data (wait_held_entry),
      .pop       (lane_wait_pop[lane]),
      .head_valid(lane_wait_valid[lane]),
      .head_data (wait_head),
      .count     (wait_count)
    );

    assign signal_nearly_full[lane] = (signal_count > COUNT_W'(MOST_ENTRIES));
    assign wait_nearly_full[lane]   = (wait_count > COUNT_W'(MOST_ENTRIES));
    assign signal_empty[lane]     = !lane_signal_valid[lane];
    assign wait_empty[lane]       = !lane_wait_valid[lane];

    // HEAD FIELDS
    assign lane_signal_index[lane]   = signal_head[0 +: INDEX_W];
    assign lane_signal_op[lane]      = signal_head[INDEX_W];
    assign lane_signal_operand[lane] = signal_head[INDEX_W + 1 +: VALUE_W];

    assign lane_wait_index[lane] = wait_head[0 +: INDEX_W];
    assign lane_wait_cond[lane]  = wait_head[INDEX_W +: COND_W];
    assign lane_wait_tag[lane]   = wait_head[INDEX_W + COND_W +: TAG_W];
    assign lane_wait_value[lane] = wait_head[INDEX_W + COND_W + TAG_W +: VALUE_W];
  end

  // READY REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_ready    <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      wait_ready    <= core_ready && !(|wait_nearly_full);
      release_ready <= core_ready && !(|signal_nearly_full);
    end
  end

  assign idle = !wait_held && (&signal_empty) && (&wait_empty);

endmodule
