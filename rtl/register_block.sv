// Register port on cfg_clk, its handshake into the core clock, and the engine's control and counters.
module register_block
  import swe_pkg::*;
#(
  parameter int LANES = 4
) (
  // REGISTER PORT
  input  logic              cfg_clk,
  input  logic              cfg_reset,
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [11:0]       csr_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       csr_write_data,  // no register takes bits 31:9
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              csr_ack,
  output logic [31:0]       csr_read_data,

  // CORE CLOCK
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              core_ready,

  // EVENTS
  input  logic [LANES-1:0]  count_signal,
  input  logic [LANES-1:0]  count_wait,
  input  logic [LANES-1:0]  count_wake,
  input  logic [LANES-1:0]  count_spill,
  input  logic [LANES-1:0]  count_reject,
  input  logic              ack_dropped,

  // CLOSE COMMAND
  output logic              close_request,
  output logic [8:0]        close_connection,
  input  logic              close_done,
  input  logic              close_refused,

  // STATUS
  input  logic [10:0]       free_slots,
  input  logic              fence_idle,
  input  logic              crossbar_idle,
  input  logic [LANES-1:0]  lane_idle,
  input  logic              arbiter_idle
);

  localparam int LANE_COUNTERS = 5;

  // Cfg side state
  logic        request_level;         // to the core side
  logic        acknowledge_sync;
  logic [1:0]  settle_count;
  logic        cfg_start;
  logic        cfg_capture;
  logic        cfg_request_clk;
  logic        cfg_read_clk;
  logic        cfg_write;             // held while request_level is high
  logic [11:0] cfg_address;
  logic [8:0]  cfg_write_data;

  // Core side state
  logic        request_sync;
  logic        acknowledge_level;     // to the cfg side
  logic [31:0] read_hold;             // held while acknowledge_level is high
  logic        access_start;
  logic        access_clk;
  logic        access_write;
  logic [11:0] access_address;
  logic [8:0]  access_data;
  logic        execute;
  logic        read_hold_clk;
  logic [31:0] read_value;
  logic        close_write;
  logic        close_pending;
  logic        close_abandoned;       // its request went with a cfg reset
  logic        close_last_refused;

  // CFG SIDE OF THE HANDSHAKE

  // A new access starts only once the acknowledge of the last one has
  // returned to zero. After a cfg reset the synchronizer may still show an
  // acknowledge from an abandoned access, so starts wait two more cycles.
  assign cfg_start = csr_req && !request_level && !csr_ack && !acknowledge_sync && (settle_count == 2'd0) && !cfg_reset;

  assign cfg_capture = request_level && acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
      settle_count  <= 2'd2;
    end else begin
      if (cfg_start) begin
        request_level <= 1'b1;
      end else if (cfg_capture) begin
        request_level <= 1'b0;
      end

      if (cfg_capture) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end

      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // Request fields
  // These have no reset, because the core side may still be taking them
  // when a cfg reset abandons the access.
  clock_gate u_cfg_request_gate (
    .clk        (cfg_clk),
    .enable     (cfg_start),
    .test_enable(scan_en),
    .gated_clk  (cfg_request_clk)
  );

  always_ff @(posedge cfg_request_clk) begin
    cfg_write      <= csr_write;
    cfg_address    <= csr_address;
    cfg_write_data <= csr_write_data[8:0];
  end

  // Read data
  clock_gate u_cfg_read_gate (
    .clk        (cfg_clk),
    .enable     (cfg_capture || cfg_reset),
    .test_enable(scan_en),
    .gated_clk  (cfg_read_clk)
  );

  always_ff @(posedge cfg_read_clk) begin
    if (cfg_reset) begin
      csr_read_data <= '0;
    end else begin
      csr_read_data <= read_hold;
    end
  end

  // CROSSINGS

  // Neither synchronizer is reset, so each side keeps seeing the other's
  // true level through a reset of its own domain.
  synchronizer u_request_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  synchronizer u_acknowledge_sync (
    .clk     (cfg_clk),
    .reset   (1'b0),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_sync)
  );

  // CORE SIDE OF THE HANDSHAKE

  assign access_start = request_sync && !acknowledge_level && !execute && !close_pending && !reset && core_ready;

  // Access capture
  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_start),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= cfg_write;
    access_address <= cfg_address;
    access_data    <= cfg_write_data;
  end

  always_ff @(posedge clk) begin
    execute <= access_start;
  end

  assign close_write = access_write && (access_address == REG_CLOSE);

  // Acknowledge level
  // A core reset leaves the level to the protocol, so an access in flight
  // completes with the value it read. A close still waiting when the reset
  // comes is acknowledged, because the reset closes every connection.
  // A close whose request a cfg reset took away is not, because the request
  // seen when it completes is already the next one, which must run itself.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end else if (execute && !(close_write && !reset)) begin
      acknowledge_level <= 1'b1;
    end else if (close_pending && !close_abandoned && (close_done || reset)) begin
      acknowledge_level <= 1'b1;
    end
  end

  // Read hold
  clock_gate u_read_hold_gate (
    .clk        (clk),
    .enable     (execute),
    .test_enable(scan_en),
    .gated_clk  (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= access_write ? 32'b0 : read_value;
  end

  // CLOSE COMMAND

  assign close_connection = access_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_request      <= 1'b0;
      close_pending      <= 1'b0;
      close_abandoned    <= 1'b0;
      close_last_refused <= 1'b0;
    end else begin
      close_request <= execute && close_write;

      if (execute && close_write) begin
        close_pending <= 1'b1;
      end else if (close_done) begin
        close_pending <= 1'b0;
      end

      if (!close_pending) begin
        close_abandoned <= 1'b0;
      end else if (!request_sync) begin
        close_abandoned <= 1'b1;
      end

      if (close_pending && close_done) begin
        close_last_refused <= close_refused;
      end
    end
  end

  // COUNTERS

  // Event registers
  logic [LANE_COUNTERS-1:0] lane_event [LANES];
  logic                     dropped_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_event <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_event[lane] <= '0;
      end
    end else begin
      dropped_event <= ack_dropped;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_event[lane][CNT_SIGNALS] <= count_signal[lane];
        lane_event[lane][CNT_WAITS]   <= count_wait[lane];
        lane_event[lane][CNT_WAKES]   <= count_wake[lane];
        lane_event[lane][CNT_SPILLS]  <= count_spill[lane];
        lane_event[lane][CNT_REJECTS] <= count_reject[lane];
      end
    end
  end

  // Dropped acks
  logic [31:0] dropped_count;

  event_counter u_dropped_counter (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .event_pulse(dropped_event),
    .clear      (execute && access_write && (access_address == REG_DROPPED_ACKS)),
    .count      (dropped_count)
  );

  // Lane counters
  logic [31:0] lane_count [LANES][LANE_COUNTERS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar kind = 0; kind < LANE_COUNTERS; kind++) begin : g_kind
      localparam logic [11:0] ADDRESS = REG_LANE_BASE + 12'(8 * lane + kind);

      event_counter u_counter (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .event_pulse(lane_event[lane][kind]),
        .clear      (execute && access_write && (access_address == ADDRESS)),
        .count      (lane_count[lane][kind])
      );
    end
  end

  // READ MULTIPLEXER

  always_comb begin
    read_value = 32'b0;

    case (access_address)
      REG_ID:           read_value = ENGINE_ID;
      REG_STATUS:       read_value = {27'b0, arbiter_idle, &lane_idle, crossbar_idle, fence_idle, core_ready};
      REG_CLOSE_STATUS: read_value = {30'b0, close_pending, close_last_refused};
      REG_DROPPED_ACKS: read_value = dropped_count;
      REG_FREE_SLOTS:   read_value = {21'b0, free_slots};
      default:          read_value = 32'b0;
    endcase

    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < LANE_COUNTERS; kind++) begin
        if (access_address == REG_LANE_BASE + 12'(8 * lane + kind)) begin
          read_value = lane_count[lane][kind];
        end
      end
    end
  end

endmodule
