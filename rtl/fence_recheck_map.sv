// Low-priority recheck list: one bit per connection and a registered, rotating pick.
module fence_recheck_map (
  input  logic       clk,
  input  logic       reset,
  input  logic       set_enqueue,
  input  logic [8:0] enqueue_connection,
  input  logic       set_walker,
  input  logic [8:0] walker_connection,
  input  logic       take,              // the pick enters the table read stage
  input  logic       pass,              // the pick's connection is busy, try the next
  input  logic       absorb,            // an ack has covered this connection's recheck
  input  logic [8:0] absorb_connection,
  output logic       pick_valid,
  output logic [8:0] pick_connection,
  output logic       any
);

  logic [511:0] map;
  logic [511:0] remaining;
  logic [511:0] kept;
  logic [511:0] skipped;
  logic [8:0]   kept_pick;
  logic [8:0]   skipped_pick;
  logic         move;

  // ROTATION
  // The next pick is the lowest candidate in the lowest group of 32 at or
  // above the current pick's group that has one, else in the lowest group.
  // A connection that sets its bit again and again therefore cannot hold the
  // pick.
  // Each search looks at the first set bit in groups of eight or four
  // first, which keeps the priority chains short.
  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    logic [3:0] part_any;
    logic [2:0] part_first [4];
    logic [1:0] part;
    for (int q = 0; q < 4; q++) begin
      part_any[q]   = |bits[q*8 +: 8];
      part_first[q] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[q*8 + b]) begin
          part_first[q] = 3'(b);
        end
      end
    end
    part = '0;
    for (int q = 3; q >= 0; q--) begin
      if (part_any[q]) begin
        part = 2'(q);
      end
    end
    return {part, part_first[part]};
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] part_any;
    logic [1:0] part_first [4];
    logic [1:0] part;
    for (int q = 0; q < 4; q++) begin
      part_any[q]   = |bits[q*4 +: 4];
      part_first[q] = '0;
      for (int b = 3; b >= 0; b--) begin
        if (bits[q*4 + b]) begin
          part_first[q] = 2'(b);
        end
      end
    end
    part = '0;
    for (int q = 3; q >= 0; q--) begin
      if (part_any[q]) begin
        part = 2'(q);
      end
    end
    return {part, part_first[part]};
  endfunction

  function automatic logic [8:0] rotated_pick(input logic [511:0] bits, input logic [3:0] base);
    logic [15:0] group_any;
    logic [15:0] group_onward;
    logic [3:0]  group;
    logic [31:0] group_bits;
    for (int g = 0; g < 16; g++) begin
      group_any[g]    = |bits[g*32 +: 32];
      group_onward[g] = group_any[g] & (4'(g) >= base);
    end
    group      = (|group_onward) ? first_of_16(group_onward) : first_of_16(group_any);
    group_bits = bits[group*32 +: 32];
    return {group, first_of_32(group_bits)};
  endfunction

  // A pick that is taken loses its bit, and one that is passed keeps it, and
  // either way the next pick is found without it. Both next picks are found
  // from registers, and the late take and pass only choose between them.
  always_comb begin
    kept = map;
    if (absorb) begin
      kept[absorb_connection] = 1'b0;
    end
    skipped = kept;
    skipped[pick_connection] = 1'b0;
    remaining = kept;
    if (take) begin
      remaining[pick_connection] = 1'b0;
    end
  end

  assign kept_pick    = rotated_pick(kept, pick_connection[8:5]);
  assign skipped_pick = rotated_pick(skipped, pick_connection[8:5]);
  assign move         = take | pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      map        <= '0;
      pick_valid <= 1'b0;
    end else begin
      map <= remaining;
      if (set_enqueue) begin
        map[enqueue_connection] <= 1'b1;
      end
      if (set_walker) begin
        map[walker_connection] <= 1'b1;
      end
      pick_valid <= move ? (|skipped) : (|kept);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_connection <= '0;
    end else begin
      pick_connection <= move ? skipped_pick : kept_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any <= 1'b0;
    end else begin
      any <= (|remaining) | set_enqueue | set_walker;
    end
  end

endmodule
