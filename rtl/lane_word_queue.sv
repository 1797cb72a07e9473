// Write-through queue of a match lane, its head driving the arbiter from flops.
module lane_word_queue
  import swe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // PUSH FROM THE WORD UPDATE
  input  logic        push,
  input  logic [63:0] push_value,
  input  logic [10:0] push_index,
  input  logic        push_op,

  // HEAD TO THE ARBITER
  output logic        word_valid,
  output logic [79:0] word_data,
  output logic [1:0]  word_status,
  input  logic        word_ready,

  output logic        full,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       filled;           // thermometer, entry 0 is the head
  logic                   pop;

  logic [DEPTH-1:0][63:0] entry_value;
  logic [DEPTH-1:0][10:0] entry_index;
  logic [DEPTH-1:0]       entry_op;

  assign pop = filled[0] & word_ready;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic next_filled;
    logic previous_filled;
    logic push_here;
    logic shift_here;
    logic entry_clk;
    logic [63:0] next_value;
    logic [10:0] next_index;
    logic        next_op;
    logic [63:0] value;
    logic [10:0] index;
    logic        op;

    if (entry == DEPTH - 1) begin : g_last
      assign next_filled = 1'b0;
      assign next_value  = '0;
      assign next_index  = '0;
      assign next_op     = 1'b0;
    end else begin : g_inner
      assign next_filled = filled[entry + 1];
      assign next_value  = entry_value[entry + 1];
      assign next_index  = entry_index[entry + 1];
      assign next_op     = entry_op[entry + 1];
    end

    if (entry == 0) begin : g_head
      assign previous_filled = 1'b1;
    end else begin : g_tail
      assign previous_filled = filled[entry - 1];
    end

    // A push lands behind the last entry that stays after this cycle's pop.
    assign push_here  = push & (pop ? (filled[entry] & ~next_filled)
                                    : (~filled[entry] & previous_filled));
    assign shift_here = pop & next_filled;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push_here | shift_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_here ? push_value : next_value;
      index <= push_here ? push_index : next_index;
      op    <= push_here ? push_op : next_op;
    end

    assign entry_value[entry] = value;
    assign entry_index[entry] = index;
    assign entry_op[entry]    = op;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (push & ~pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  assign full  = filled[DEPTH-1];
  assign empty = ~filled[0];

  // HEAD
  assign word_valid  = filled[0];
  assign word_data   = {entry_value[0], 5'b0, entry_index[0]};
  assign word_status = entry_op[0] ? WORD_ADD : WORD_SET;

endmodule
