// Free queue slots as a 1,024-bit map with a two-entry prefetch of free indices.
module fence_free_map (
  input  logic        clk,
  input  logic        reset,

  // ALLOCATION FROM THE PREFETCH
  input  logic        allocate,
  output logic        available,
  output logic [9:0]  slot,

  // RELEASE INTO THE MAP
  input  logic        release_valid,
  input  logic [9:0]  release_slot,

  output logic [10:0] free_count
);

  logic [1023:0] map;              // free and not prefetched
  logic [1:0]    prefetch_valid;
  logic [9:0]    prefetch_slot [2];
  logic [31:0]   group_any;
  logic [4:0]    group;
  logic [31:0]   group_bits;
  logic [4:0]    bit_index;
  logic          found;
  logic [9:0]    found_slot;
  logic          fill;
  logic [1:0]    remaining;

  // LOWEST FREE SLOT
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |map[g*32 +: 32];
    end
  end

  always_comb begin
    group = '0;
    for (int g = 31; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 5'(g);
      end
    end
  end

  assign group_bits = map[group*32 +: 32];

  always_comb begin
    bit_index = '0;
    for (int b = 31; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = 5'(b);
      end
    end
  end

  assign found      = |group_any;
  assign found_slot = {group, bit_index};

  // PREFETCH
  // The prefetch is refilled from the map one slot per cycle, so a slot
  // released now can be allocated two cycles later at the earliest.
  assign available = prefetch_valid[0];
  assign slot      = prefetch_slot[0];
  assign remaining = prefetch_valid[1] ? (allocate ? 2'd1 : 2'd2) : (prefetch_valid[0] & !allocate ? 2'd1 : 2'd0);
  assign fill      = found & (remaining != 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= '0;
    end else begin
      if (allocate) begin
        prefetch_slot[0] <= prefetch_slot[1];
      end

      if (fill & (remaining == 2'd0)) begin
        prefetch_slot[0] <= found_slot;
      end

      if (fill & (remaining == 2'd1)) begin
        prefetch_slot[1] <= found_slot;
      end

      prefetch_valid[0] <= (remaining != 2'd0) | fill;
      prefetch_valid[1] <= (remaining == 2'd2) | (fill & (remaining == 2'd1));
    end
  end

  // MAP AND COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      map        <= '1;
      free_count <= 11'd1024;
    end else begin
      if (fill) begin
        map[found_slot] <= 1'b0;
      end

      if (release_valid) begin
        map[release_slot] <= 1'b1;
      end

      free_count <= free_count + 11'(release_valid) - 11'(allocate);
    end
  end

endmodule
