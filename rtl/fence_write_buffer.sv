// Five-entry buffer that holds enqueued queue rows until their bank has a free cycle.
module fence_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // NEW ROW
  input  logic         push,
  input  logic [9:0]   push_slot,
  input  logic [109:0] push_row,

  // BANK READ BY THE WALKER THIS CYCLE
  input  logic [3:0]   read_banks,
  input  logic [3:0]   fetch_banks,      // a prefetch of the walk list goes first

  // ROW LOOKUP FOR THE WALKER
  // The read address is one of four slots, and the choice comes late, so
  // each slot is looked up and the choice only selects the result.
  input  logic [9:0]   lookup_slot [4],
  input  logic [3:0]   lookup_choice,    // one-hot
  output logic         lookup_hit,
  output logic [109:0] lookup_row,

  // PREFETCH PROBES
  // The prefetch reads a slot from its bank only while no newer copy waits
  // here. Each walk list entry's slot is probed at once.
  input  logic [9:0]   probe_slot [8],
  output logic [7:0]   probe_held,

  // BANK WRITES
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_address [4],
  output logic [109:0] bank_data [4],

  output logic         full,
  output logic [3:0]   banks_waiting
);

  localparam int DEPTH = 5;

  // A new row takes any free entry, and rows drain out of order, so an age
  // matrix keeps their order (older[i][j] set when entry i came first).
  logic [9:0]       entry_slot [DEPTH];
  logic [109:0]     entry_row [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] older [DEPTH];
  logic [1:0]       bank_of [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      bank_of[i] = entry_slot[i][1:0];
    end
  end

  // FREE ENTRY
  always_comb begin
    push_here = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        push_here    = '0;
        push_here[i] = push;
      end
    end
  end

  // DRAIN
  // Each bank takes its oldest row whenever the walker leaves it free, so a
  // younger row never passes an older one of the same bank. Row and address
  // come from the oldest entry alone and only the write enable waits for the
  // walker's read, which keeps the queue's read data off the write data pins.
  logic [DEPTH-1:0] oldest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = entry_valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if ((j != i) & entry_valid[j] & (bank_of[j] == bank_of[i]) & older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
      drain[i] = oldest[i] & !read_banks[bank_of[i]] & !fetch_banks[bank_of[i]];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]   = 1'b0;
      bank_address[bank] = '0;
      bank_data[bank]    = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (oldest[i] & (bank_of[i] == 2'(bank))) begin
          bank_write[bank]   = !read_banks[bank] & !fetch_banks[bank];
          bank_address[bank] = bank_address[bank] | entry_slot[i][9:2];
          bank_data[bank]    = bank_data[bank] | entry_row[i];
        end
      end
    end
  end

  // LOOKUP, NEWEST FIRST
  // The entry that holds the slot being read is registered, and the walker
  // takes its row in the next cycle. That row cannot drain in the read cycle,
  // because its bank is being read, and a valid entry is never overwritten.
  logic [DEPTH-1:0] match [4];
  logic [DEPTH-1:0] found [4];
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] hit_entry;
  logic [3:0]       push_match;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push_match[c] = push & (push_slot == lookup_slot[c]);
      for (int i = 0; i < DEPTH; i++) begin
        match[c][i] = entry_valid[i] & (entry_slot[i] == lookup_slot[c]);
      end
      for (int i = 0; i < DEPTH; i++) begin
        found[c][i] = push_match[c] ? push_here[i] : (match[c][i] & !(|(match[c] & older[i])));
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        pick[i] = pick[i] | (lookup_choice[c] & found[c][i]);
      end
      pick[i] = (|read_banks) & pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_entry <= '0;
    end else begin
      hit_entry <= pick;
    end
  end

  always_comb begin
    lookup_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_row = lookup_row | ({110{hit_entry[i]}} & entry_row[i]);
    end
  end

  assign lookup_hit = |hit_entry;

  // PREFETCH PROBES
  always_comb begin
    for (int probe = 0; probe < 8; probe++) begin
      probe_held[probe] = push & (push_slot == probe_slot[probe]);
      for (int i = 0; i < DEPTH; i++) begin
        probe_held[probe] = probe_held[probe] | (entry_valid[i] & (entry_slot[i] == probe_slot[probe]));
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (push_here[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [9:0]   slot;
    logic [109:0] row;

    always_ff @(posedge entry_clk[i]) begin
      slot <= push_slot;
      row  <= push_row;
    end

    assign entry_slot[i] = slot;
    assign entry_row[i]  = row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_here[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drain[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (push_here[i]) begin
          older[i][j] <= 1'b0;
        end else if (push_here[j]) begin
          older[i][j] <= entry_valid[i];
        end
      end
    end
  end

  // STATUS
  assign full = &entry_valid;

  always_comb begin
    banks_waiting = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        banks_waiting[bank_of[i]] = 1'b1;
      end
    end
  end

endmodule
