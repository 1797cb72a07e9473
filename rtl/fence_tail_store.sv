// Tail slot and list-in-use bit of every connection, kept in flops.
module fence_tail_store (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // INTAKE READ PORT
  input  logic [8:0] intake_connection,
  output logic [9:0] intake_tail,
  output logic       intake_in_use,

  // ACK STAGE READ PORT
  input  logic [8:0] stage_connection,
  output logic [9:0] stage_tail,
  output logic       stage_in_use,

  // WRITE PORT
  input  logic       write,
  input  logic [8:0] write_connection,
  input  logic [9:0] write_tail,
  input  logic       write_in_use
);

  localparam int CONNECTIONS = 512;

  logic [9:0] tail [CONNECTIONS];
  logic       in_use [CONNECTIONS];

  // ROW CLOCK GATES
  // Each row has its own gate, so a row loads without a hold multiplexer.
  // Reset opens every gate so that the in-use bits clear in one cycle.
  for (genvar row = 0; row < CONNECTIONS; row++) begin : g_row
    logic       row_clk;
    logic       row_in_use;
    logic [9:0] row_tail;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | (write & (write_connection == 9'(row)))),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_in_use <= !reset & write_in_use;
      row_tail   <= write_tail;
    end

    assign in_use[row] = row_in_use;
    assign tail[row]   = row_tail;
  end

  // READ PORTS
  assign intake_tail   = tail[intake_connection];
  assign intake_in_use = in_use[intake_connection];
  assign stage_tail    = tail[stage_connection];
  assign stage_in_use  = in_use[stage_connection];

endmodule
