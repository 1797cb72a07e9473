`timescale 1ns/1ps

module stream_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  logic [WIDTH-1:0] pending[$];
  int               idle_percent;     // chance of an idle cycle before a new transfer
  bit               taken;            // transfer at the last rising edge
  bit               flush_request;
  longint unsigned  idle_state;

  initial begin
    idle_state    = 64'h2545_F491_4F6C_DD1D;
    valid         = 1'b0;
    data          = '0;
    idle_percent  = 0;
    taken         = 1'b0;
    flush_request = 1'b0;
  end

  function automatic void push(logic [WIDTH-1:0] item);
    pending.push_back(item);
  endfunction

  function automatic void seed(int unsigned value);
    idle_state = 64'hD6E8_FEB8_6659_FD93 ^ (64'(value) << 7) ^ 64'(WIDTH);
  endfunction

  function automatic bit idle_draw();
    idle_state ^= idle_state >> 12;
    idle_state ^= idle_state << 25;
    idle_state ^= idle_state >> 27;
    return ((idle_state * 64'h2545_F491_4F6C_DD1D) >> 40) % 100 < 64'(idle_percent);
  endfunction

  function automatic int backlog();
    return pending.size();
  endfunction

  // Drops everything at once, the transfer on offer included, as a reset does.
  function automatic void flush();
    pending.delete();
    flush_request = 1'b1;
  endfunction

  // HANDSHAKE
  always @(posedge clk) begin
    taken = valid && ready;
    if (taken && pending.size() > 0)
      void'(pending.pop_front());
  end

  // DRIVE
  always @(negedge clk) begin
    if (flush_request) begin
      flush_request = 1'b0;
      valid <= 1'b0;
    end else if (valid && !taken) begin
      valid <= 1'b1;
    end else if (pending.size() > 0 && !idle_draw()) begin
      valid <= 1'b1;
      data  <= pending[0];
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
