// Two-entry buffer that holds enqueued queue rows until their bank has a free cycle.
module fence_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // NEW ROW
  input  logic         push,
  input  logic [9:0]   push_slot,
  input  logic [109:0] push_row,

  // BANK READ BY THE WALKER THIS CYCLE
  input  logic         read,
  input  logic [1:0]   read_bank,

  // ROW LOOKUP FOR THE WALKER
  input  logic [9:0]   lookup_slot,
  output logic         lookup_hit,
  output logic [109:0] lookup_row,

  // BANK WRITES
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_address [4],
  output logic [109:0] bank_data [4],

  output logic [1:0]   count,
  output logic         oldest_valid,
  output logic [1:0]   oldest_bank
);

  logic [9:0]   entry_slot [2];
  logic [109:0] entry_row [2];
  logic [1:0]   entry_valid;
  logic [1:0]   drain;
  logic [1:0]   entry_clk;
  logic [1:0]   entry_load;
  logic [1:0]   bank_of [2];
  logic         keep_first;
  logic         keep_second;
  logic [1:0]   kept;

  assign bank_of[0] = entry_slot[0][1:0];
  assign bank_of[1] = entry_slot[1][1:0];

  // DRAIN
  // The older row goes first, and a younger row never passes an older one
  // waiting on the same bank.
  assign drain[0] = entry_valid[0] & !(read & (bank_of[0] == read_bank));
  assign drain[1] = entry_valid[1] & !(read & (bank_of[1] == read_bank))
                    & !(entry_valid[0] & (bank_of[0] == bank_of[1]));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]   = 1'b0;
      bank_address[bank] = entry_slot[0][9:2];
      bank_data[bank]    = entry_row[0];
      if (drain[1] & (bank_of[1] == 2'(bank))) begin
        bank_write[bank]   = 1'b1;
        bank_address[bank] = entry_slot[1][9:2];
        bank_data[bank]    = entry_row[1];
      end
      if (drain[0] & (bank_of[0] == 2'(bank))) begin
        bank_write[bank]   = 1'b1;
        bank_address[bank] = entry_slot[0][9:2];
        bank_data[bank]    = entry_row[0];
      end
    end
  end

  // LOOKUP, NEWEST FIRST
  always_comb begin
    lookup_hit = 1'b0;
    lookup_row = entry_row[0];
    if (entry_valid[0] & (entry_slot[0] == lookup_slot)) begin
      lookup_hit = 1'b1;
      lookup_row = entry_row[0];
    end
    if (entry_valid[1] & (entry_slot[1] == lookup_slot)) begin
      lookup_hit = 1'b1;
      lookup_row = entry_row[1];
    end
  end

  // COMPACTION
  assign keep_first  = entry_valid[0] & !drain[0];
  assign keep_second = entry_valid[1] & !drain[1];
  assign kept        = 2'(keep_first) + 2'(keep_second);

  // Entry 0 takes the oldest row left, entry 1 the next one.
  assign entry_load[0] = (!keep_first & keep_second) | (kept == 2'd0 & push);
  assign entry_load[1] = (kept == 2'd1) & push;

  // The gates open on register state alone, and the late drain decision only
  // selects between holding and loading.
  logic [1:0] may_load;

  assign may_load[0] = entry_valid[1] | push;
  assign may_load[1] = push;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (may_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );
  end

  logic [9:0]   first_slot;
  logic [109:0] first_row;
  logic [9:0]   second_slot;
  logic [109:0] second_row;

  always_ff @(posedge entry_clk[0]) begin
    if (!keep_first & keep_second) begin
      first_slot <= second_slot;
      first_row  <= second_row;
    end else if (entry_load[0]) begin
      first_slot <= push_slot;
      first_row  <= push_row;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (entry_load[1]) begin
      second_slot <= push_slot;
      second_row  <= push_row;
    end
  end

  assign entry_slot[0] = first_slot;
  assign entry_row[0]  = first_row;
  assign entry_slot[1] = second_slot;
  assign entry_row[1]  = second_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= (kept != 2'd0) | push;
      entry_valid[1] <= (kept == 2'd2) | ((kept == 2'd1) & push);
    end
  end

  assign count        = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign oldest_valid = entry_valid[0];
  assign oldest_bank  = bank_of[0];

endmodule
