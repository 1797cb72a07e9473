// Overflow store of a match lane: waiters that found their bucket full.
module lane_overflow_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // INSERT
  input  logic        insert,
  input  logic [10:0] insert_index,
  input  logic [2:0]  insert_condition,
  input  logic [15:0] insert_tag,
  input  logic [63:0] insert_value,
  output logic        full,

  // COMPARE WITH A NEW WORD
  input  logic        compare,
  input  logic [10:0] compare_index,
  input  logic [63:0] compare_word,       // held for the cycle after the compare

  // DRAIN OF SATISFIED WAITERS
  input  logic        drain_take,
  output logic        drain_valid,
  output logic [10:0] drain_index,
  output logic [15:0] drain_tag,
  output logic [63:0] drain_value
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]        occupied;
  logic [ENTRIES-1:0]        satisfied;     // met, value holds the word that met it
  logic [ENTRIES-1:0]        vacant;
  logic [ENTRIES-1:0]        insert_pick;
  logic [ENTRIES-1:0]        drain_pick;
  logic [ENTRIES-1:0]        condition_met;
  logic [ENTRIES-1:0]        matched;       // index and condition, registered
  logic                      compared;
  logic [ENTRIES-1:0]        hit;

  logic [ENTRIES-1:0][10:0]  entry_index;
  logic [ENTRIES-1:0][2:0]   entry_condition;
  logic [ENTRIES-1:0][15:0]  entry_tag;
  logic [ENTRIES-1:0][63:0]  entry_value;

  // ENTRY SELECTION
  assign vacant      = ~occupied;
  assign insert_pick = vacant & (~vacant + 1'b1);
  assign drain_pick  = satisfied & (~satisfied + 1'b1);

  assign full        = &occupied;
  assign drain_valid = |satisfied;

  // COMPARE
  // The compare is registered, and its hits are marked in the next cycle,
  // which is the signal's stage 3. No insert or mark falls between the two,
  // because operations issue at most every other cycle, so every waiter
  // inserted before the signal is compared and no later one is.
  always_ff @(posedge clk) begin
    if (reset) begin
      compared <= 1'b0;
      matched  <= '0;
    end else begin
      compared <= compare;
      if (compare) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          matched[entry] <= (entry_index[entry] == compare_index) & condition_met[entry];
        end
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic insert_here;
    logic value_load;
    logic waiter_clk;
    logic value_clk;
    logic [10:0] index;
    logic [2:0]  condition;
    logic [15:0] tag;
    logic [63:0] value;

    lane_condition u_check (
      .word     (compare_word),
      .value    (entry_value[entry]),
      .condition(entry_condition[entry]),
      .met      (condition_met[entry])
    );

    assign hit[entry] = compared
                      & occupied[entry]
                      & ~satisfied[entry]
                      & matched[entry];

    assign insert_here = insert & insert_pick[entry];
    assign value_load  = insert_here | hit[entry];

    // Flags
    always_ff @(posedge clk) begin
      if (reset) begin
        occupied[entry]  <= 1'b0;
        satisfied[entry] <= 1'b0;
      end else if (insert_here) begin
        occupied[entry]  <= 1'b1;
        satisfied[entry] <= 1'b0;
      end else if (hit[entry]) begin
        satisfied[entry] <= 1'b1;
      end else if (drain_take & drain_pick[entry]) begin
        occupied[entry]  <= 1'b0;
        satisfied[entry] <= 1'b0;
      end
    end

    // Waiter fields
    clock_gate u_waiter_gate (
      .clk        (clk),
      .enable     (insert_here),
      .test_enable(scan_en),
      .gated_clk  (waiter_clk)
    );

    always_ff @(posedge waiter_clk) begin
      index     <= insert_index;
      condition <= insert_condition;
      tag       <= insert_tag;
    end

    // A satisfied entry keeps the word that met it in place of its compare value.
    clock_gate u_value_gate (
      .clk        (clk),
      .enable     (value_load),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    // A hit and an insert never meet in one cycle, and the hit comes from
    // flops, so it selects the value and the late insert does not.
    always_ff @(posedge value_clk) begin
      value <= hit[entry] ? compare_word : insert_value;
    end

    assign entry_index[entry]     = index;
    assign entry_condition[entry] = condition;
    assign entry_tag[entry]       = tag;
    assign entry_value[entry]     = value;
  end

  // DRAIN OUTPUT
  always_comb begin
    drain_index = '0;
    drain_tag   = '0;
    drain_value = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_index = drain_index | ({11{drain_pick[entry]}} & entry_index[entry]);
      drain_tag   = drain_tag   | ({16{drain_pick[entry]}} & entry_tag[entry]);
      drain_value = drain_value | ({64{drain_pick[entry]}} & entry_value[entry]);
    end
  end

endmodule
