// Four-entry queue of released signals toward the lane crossbar, with its head in entry 0.
module fence_release_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        may_push,         // from registers, opens the entry gate
  input  logic        push,
  input  logic [10:0] push_index,
  input  logic        push_op,
  input  logic [63:0] push_operand,
  output logic        head_valid,
  output logic [10:0] head_index,
  output logic        head_op,
  output logic [63:0] head_operand,
  input  logic        pop,
  output logic [2:0]  free_entries
);

  localparam int DEPTH = 4;

  logic [10:0] index [DEPTH];
  logic        op [DEPTH];
  logic [63:0] operand [DEPTH];
  logic [2:0]  count;
  logic [2:0]  target;           // entry that a push fills after a pop
  logic        entry_clk;

  assign target = count - 3'(pop);

  // The outputs come straight from entry 0, which shifts forward on a pop.
  clock_gate u_gate (
    .clk        (clk),
    .enable     (may_push | pop),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [10:0] entry_index;
    logic        entry_op;
    logic [63:0] entry_operand;

    always_ff @(posedge entry_clk) begin
      if (push & (target == 3'(i))) begin
        entry_index   <= push_index;
        entry_op      <= push_op;
        entry_operand <= push_operand;
      end else if (pop & (i < DEPTH - 1)) begin
        entry_index   <= index[(i + 1) % DEPTH];
        entry_op      <= op[(i + 1) % DEPTH];
        entry_operand <= operand[(i + 1) % DEPTH];
      end
    end

    assign index[i]   = entry_index;
    assign op[i]      = entry_op;
    assign operand[i] = entry_operand;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid   = count != 3'd0;
  assign head_index   = index[0];
  assign head_op      = op[0];
  assign head_operand = operand[0];
  assign free_entries = 3'd4 - count;

endmodule
