// Single-clock queue with its head in a register and the rest in clock-gated entries.
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  // The head register holds the oldest entry, so readers see flops. The
  // ring behind it holds the other DEPTH - 1 entries.
  localparam int RING      = DEPTH - 1;
  localparam int POINTER_W = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_W   = $clog2(DEPTH) + 1;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   ring_count;
  logic                 ring_empty;
  logic                 pop_fire;
  logic                 ring_push;
  logic                 ring_pop;
  logic                 head_load;
  logic                 head_clk;
  logic [WIDTH-1:0]     head_next;
  logic [WIDTH-1:0]     entry [RING];

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(RING - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // STEERING
  // A push goes to the head when the head is free or leaves in the same
  // cycle with nothing behind it. A push into a full queue is a fault of
  // the caller, whose ready rule keeps room for every transfer in flight.
  assign ring_empty = (ring_count == '0);
  assign pop_fire   = pop && head_valid;
  assign ring_pop   = pop_fire && !ring_empty;
  assign ring_push  = push && head_valid && !(pop_fire && ring_empty);
  assign head_load  = (push && !head_valid) || pop_fire;

  assign count = ring_count + {{(COUNT_W - 1){1'b0}}, head_valid};

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (ring_push) begin
        write_pointer <= next_pointer(write_pointer);
      end

      if (ring_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end

      ring_count <= ring_count + {{(COUNT_W - 1){1'b0}}, ring_push} - {{(COUNT_W - 1){1'b0}}, ring_pop};

      if (head_load) begin
        head_valid <= push || !ring_empty;
      end
    end
  end

  // HEAD REGISTER
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_comb begin
    head_next = push_data;
    if (!ring_empty) begin
      for (int slot = 0; slot < RING; slot++) begin
        if (read_pointer == POINTER_W'(slot)) begin
          head_next = entry[slot];
        end
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // RING ENTRIES
  for (genvar slot = 0; slot < RING; slot++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_enable = ring_push && (write_pointer == POINTER_W'(slot));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

endmodule
