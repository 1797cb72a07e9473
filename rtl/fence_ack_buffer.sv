// Eight-entry ack buffer with the credit count toward the transport.
module fence_ack_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        push,
  input  logic [8:0]  push_connection,
  input  logic [23:0] push_psn,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_connection,
  output logic [23:0] head_psn,
  output logic        dropped,          // registered pulse
  output logic        credit_return     // registered pulse
);

  localparam int DEPTH = 8;

  // STORAGE
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       entry_write;
  logic [8:0]             entry_connection [DEPTH];   // read view of the entries
  logic [23:0]            entry_psn [DEPTH];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic                   full;
  logic                   accept;

  // CREDITS
  logic [3:0]             credits_owed;     // credits not yet returned
  logic                   credit_due;

  assign full   = count == 4'd8;
  assign accept = push & !full;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = accept & (write_pointer == 3'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [8:0]  connection;
    logic [23:0] psn;

    always_ff @(posedge entry_clk[i]) begin
      connection <= push_connection;
      psn        <= push_psn;
    end

    assign entry_connection[i] = connection;
    assign entry_psn[i]        = psn;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      dropped       <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      count   <= count + 4'(accept) - 4'(pop);
      dropped <= push & full;
    end
  end

  assign head_valid      = count != 4'd0;
  assign head_connection = entry_connection[read_pointer];
  assign head_psn        = entry_psn[read_pointer];

  // CREDIT RETURN
  // Every slot is owed once after reset, and once more each time an ack leaves.
  assign credit_due = core_ready & (credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed  <= 4'd8;
      credit_return <= 1'b0;
    end else begin
      credits_owed  <= credits_owed + 4'(pop) - 4'(credit_due);
      credit_return <= credit_due;
    end
  end

endmodule
