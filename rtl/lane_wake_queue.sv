// Wake-up queue of a match lane, sending each wake-up only after the write-throughs queued before it.
module lane_wake_queue
  import swe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // WRITE-THROUGH ORDER
  input  logic        word_pushed,
  input  logic        word_accepted,    // straight from the east port, late in the cycle

  // OVERFLOW DRAIN
  input  logic        drain_push,
  input  logic [63:0] drain_value,
  input  logic [10:0] drain_index,
  input  logic [15:0] drain_tag,

  // PIPELINE ENTRY
  input  logic        entry_write,      // the slot may be written, known early in the cycle
  input  logic        entry_push,       // the slot is kept, known late in the cycle
  input  logic [63:0] entry_value,
  input  logic [10:0] entry_index,
  input  logic [63:0] entry_tags,       // four tags, way 0 lowest
  input  logic [3:0]  entry_mask,
  input  logic [1:0]  entry_status,

  // OUTPUT TO THE ARBITER
  output logic        wake_valid,
  output logic [95:0] wake_data,
  output logic [1:0]  wake_status,
  input  logic        wake_ready,

  output logic [2:0]  used,
  output logic        kept,             // one more entry, not yet counted in used
  output logic        empty,
  output logic        woken              // one wake-up with status met has left
);

  localparam int DEPTH   = 4;
  localparam int AHEAD_W = 5;

  logic                      accepted_last;

  // Write-throughs queued but not yet accepted stay below 2^AHEAD_W, because
  // the lane queue and the arbiter together hold far fewer.
  logic [AHEAD_W-1:0]        outstanding;
  logic [AHEAD_W-1:0]        ahead_start;

  logic [1:0]                head;
  logic [1:0]                tail;
  logic [1:0]                drain_slot;
  logic [1:0]                entry_slot;
  logic                      take;
  logic                      fire;
  logic                      head_last;
  logic [3:0]                head_mask;
  logic [3:0]                head_pick;
  logic [15:0]               head_tag;
  logic [AHEAD_W-1:0]        head_ahead;

  logic [DEPTH-1:0][63:0]    slot_value;
  logic [DEPTH-1:0][10:0]    slot_index;
  logic [DEPTH-1:0][63:0]    slot_tags;
  logic [DEPTH-1:0][1:0]     slot_status;
  logic [DEPTH-1:0][3:0]     slot_mask;
  logic [DEPTH-1:0][AHEAD_W-1:0] slot_ahead;

  logic                      output_valid;
  logic [AHEAD_W-1:0]        output_ahead;
  logic [AHEAD_W-1:0]        output_ahead_next;
  logic                      output_valid_next;
  logic                      output_clk;
  logic [63:0]               output_value;
  logic [10:0]               output_index;
  logic [15:0]               output_tag;
  logic [1:0]                output_status;

  function automatic logic [AHEAD_W-1:0] count_down(input logic [AHEAD_W-1:0] ahead,
                                                    input logic accepted);
    if (accepted && ahead != '0) begin
      return ahead - 1'b1;
    end
    return ahead;
  endfunction

  // WRITE-THROUGHS NOT YET ACCEPTED
  // The accepted pulse is registered before any use, because it comes from
  // the east port through the arbiter. A wake-up held back by its
  // write-through therefore leaves one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= word_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (word_pushed & ~accepted_last) begin
      outstanding <= outstanding + 1'b1;
    end else if (accepted_last & ~word_pushed) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // A write-through pushed in the same cycle belongs to a later operation.
  assign ahead_start = count_down(outstanding, accepted_last);

  // SLOTS
  // An entry is written at once and kept or dropped by the next cycle's
  // pointer update, so the late keep decision reaches only one flop. A kept
  // entry lies at the tail, where it can already be taken, and later writes
  // go behind it.
  assign drain_slot = tail + {1'b0, kept};
  assign entry_slot = drain_slot + {1'b0, drain_push};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic drain_here;
    logic entry_here;
    logic slot_clk;
    logic [63:0] value;
    logic [10:0] index;
    logic [63:0] tags;
    logic [1:0]  status;

    assign drain_here = drain_push & (drain_slot == 2'(slot));
    assign entry_here = entry_write & (entry_slot == 2'(slot));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (drain_here | entry_here),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    // A drained waiter uses the first tag only.
    always_ff @(posedge slot_clk) begin
      value       <= drain_here ? drain_value : entry_value;
      index       <= drain_here ? drain_index : entry_index;
      tags[15:0]  <= drain_here ? drain_tag : entry_tags[15:0];
      tags[63:16] <= entry_tags[63:16];
      status      <= drain_here ? WAKE_MET : entry_status;
    end

    assign slot_value[slot]  = value;
    assign slot_index[slot]  = index;
    assign slot_tags[slot]   = tags;
    assign slot_status[slot] = status;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_mask[slot]  <= '0;
        slot_ahead[slot] <= '0;
      end else if (drain_here) begin
        slot_mask[slot]  <= 4'b0001;
        slot_ahead[slot] <= ahead_start;
      end else if (entry_here) begin
        slot_mask[slot]  <= entry_mask;
        slot_ahead[slot] <= ahead_start;
      end else begin
        if (take && head == 2'(slot)) begin
          slot_mask[slot] <= slot_mask[slot] & ~head_pick;
        end
        slot_ahead[slot] <= count_down(slot_ahead[slot], accepted_last);
      end
    end
  end

  // HEAD ENTRY
  assign head_mask  = slot_mask[head];
  assign head_pick  = head_mask & (~head_mask + 1'b1);
  assign head_last  = (head_mask & ~head_pick) == 4'b0;
  assign head_ahead = slot_ahead[head];

  always_comb begin
    head_tag = '0;
    for (int way = 0; way < 4; way++) begin
      head_tag = head_tag | ({16{head_pick[way]}} & slot_tags[head][16*way +: 16]);
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      kept <= 1'b0;
    end else begin
      head <= head + {1'b0, take & head_last};
      tail <= tail + {1'b0, kept} + {1'b0, drain_push};
      used <= used + {2'b0, kept} + {2'b0, drain_push} - {2'b0, take & head_last};
      kept <= entry_push;
    end
  end

  // OUTPUT REGISTER
  assign fire = wake_valid & wake_ready;
  assign take = (~output_valid | fire) & ((used != 3'd0) | kept);

  assign output_valid_next = take | (output_valid & ~fire);
  assign output_ahead_next = take ? count_down(head_ahead, accepted_last)
                                  : count_down(output_ahead, accepted_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_ahead <= '0;
      wake_valid   <= 1'b0;
      woken        <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      output_ahead <= output_ahead_next;
      wake_valid   <= output_valid_next & (output_ahead_next == '0);
      woken        <= fire & (output_status == WAKE_MET);
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_value  <= slot_value[head];
    output_index  <= slot_index[head];
    output_tag    <= head_tag;
    output_status <= slot_status[head];
  end

  assign wake_data   = {output_value, 5'b0, output_index, output_tag};
  assign wake_status = output_status;
  assign empty       = (used == 3'd0) & ~kept & ~output_valid;

endmodule
