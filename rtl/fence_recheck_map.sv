// Low-priority recheck list: one bit per connection and a registered pick.
module fence_recheck_map (
  input  logic       clk,
  input  logic       reset,
  input  logic       set_enqueue,
  input  logic [8:0] enqueue_connection,
  input  logic       set_walker,
  input  logic [8:0] walker_connection,
  input  logic       take,              // the pick enters the table read stage
  output logic       pick_valid,
  output logic [8:0] pick_connection,
  output logic       any
);

  logic [511:0] map;
  logic [511:0] remaining;
  logic [15:0]  group_any;
  logic [3:0]   group;
  logic [31:0]  group_bits;
  logic [4:0]   bit_index;

  // The pick is registered, so the bit taken this cycle is masked out of the next one.
  always_comb begin
    remaining = map;
    if (take) begin
      remaining[pick_connection] = 1'b0;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |remaining[g*32 +: 32];
    end
  end

  always_comb begin
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
  end

  assign group_bits = remaining[group*32 +: 32];

  always_comb begin
    bit_index = '0;
    for (int b = 31; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = 5'(b);
      end
    end
  end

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
      pick_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_connection <= {group, bit_index};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any <= 1'b0;
    end else begin
      any <= (|remaining) | set_enqueue | set_walker;
    end
  end

endmodule
