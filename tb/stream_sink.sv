`timescale 1ns/1ps

module stream_sink (
  input  logic clk,
  output logic ready
);

  int              ready_percent;     // chance of ready in a cycle outside a stall
  int              stall_permille;    // chance in a thousand per cycle that a stall begins
  int              stall_shortest;
  int              stall_longest;
  bit              hold_low;          // directed stall
  int              stall_left;
  longint unsigned state;

  initial begin
    ready          = 1'b0;
    ready_percent  = 100;
    stall_permille = 0;
    stall_shortest = 100;
    stall_longest  = 1000;
    hold_low       = 1'b0;
    stall_left     = 0;
    state          = 64'h9E37_79B9_7F4A_7C15;
  end

  function automatic void seed(int unsigned value);
    state = 64'hBF58_476D_1CE4_E5B9 ^ (64'(value) << 11) ^ 64'h55;
  endfunction

  function automatic int unsigned draw(int unsigned limit);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return int'(((state * 64'h2545_F491_4F6C_DD1D) >> 24) % 64'(limit));
  endfunction

  function automatic void always_ready();
    ready_percent = 100;
    stall_permille = 0;
    stall_left    = 0;
    hold_low      = 1'b0;
  endfunction

  always @(negedge clk) begin
    if (hold_low) begin
      ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      ready <= 1'b0;
    end else if (stall_permille > 0 && draw(1000) < stall_permille) begin
      stall_left = stall_shortest + draw(stall_longest - stall_shortest + 1);
      ready <= 1'b0;
    end else begin
      ready <= draw(100) < ready_percent;
    end
  end

endmodule
