// Two-entry skid buffer whose outputs come straight from flops.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // HANDSHAKES
  // The input is taken only while the skid entry is empty, so a word that
  // meets a stalled output always has a place to go.
  assign in_ready  = !skid_valid;
  assign in_fire   = in_valid && in_ready;
  assign out_free  = !out_valid || out_ready;
  assign out_load  = out_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !out_free;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
      end

      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // SKID REGISTER
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign empty = !out_valid && !skid_valid;

endmodule
