// Event counter that wraps at 2^32 and is cleared by a register write.
module event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  logic count_clk;

  // The gate opens for reset too, because the reset is synchronous.
  clock_gate u_gate (
    .clk        (clk),
    .enable     (event_pulse || clear || reset),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  // An event in the cycle of a clearing write leaves the count at one.
  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'b0, event_pulse};
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
