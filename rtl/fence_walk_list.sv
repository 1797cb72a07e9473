// Walk list: waiting walks, each carrying the newest copy of its connection's ack record.
module fence_walk_list (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // PUSH
  input  logic        push,
  input  logic [8:0]  push_connection,
  input  logic        push_seen,
  input  logic [23:0] push_psn,
  input  logic [9:0]  push_head,
  input  logic [7:0]  push_distance,
  input  logic [9:0]  push_second,
  input  logic        push_second_known,
  input  logic        push_head_valid,
  input  logic [9:0]  push_tail,
  input  logic        push_not_empty,   // push_head differs from push_tail
  input  logic        push_fetching,    // the row after push_head is read this cycle

  // HEAD ENTRY
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_connection,
  output logic        head_seen,
  output logic [23:0] head_psn,
  output logic [9:0]  head_head,
  output logic [7:0]  head_distance,
  output logic [9:0]  head_second,
  output logic        head_second_known,
  output logic        head_head_valid,
  output logic [9:0]  head_tail,
  output logic        head_reads,       // the head walk reads the queue this cycle

  // SEARCH AND UPDATE IN PLACE
  // The search is registered: it is set up for the connection that enters the
  // table read stage, and the push and pop of that cycle are applied to it.
  input  logic [8:0]  next_search_connection,
  input  logic        push_matches_next,
  output logic        search_hit,
  output logic        search_hit_head,
  output logic        search_seen,
  output logic [23:0] search_psn,
  output logic [7:0]  search_distance,
  input  logic        update,
  input  logic        stage_valid,      // a push or an update is possible
  input  logic        update_seen,
  input  logic [23:0] update_psn,
  input  logic [7:0]  update_distance,
  input  logic        update_ack,       // the stage holds an ack
  input  logic [23:0] next_ack_psn,     // PSN of the ack entering the table read stage

  // TAIL FORWARDING FROM THE INTAKE
  input  logic        enqueue,
  input  logic [8:0]  enqueue_connection,
  input  logic [9:0]  enqueue_tail,

  // PROBES FOR A CLOSE AND A RECHECK
  input  logic [8:0]  close_probe,
  output logic        close_probe_hit,
  input  logic [8:0]  recheck_probe,
  output logic        recheck_probe_hit,

  // PREFETCH OF THE ROW AFTER THE HEAD
  // One waiting walk a cycle has the row after its head read from a bank
  // that is expected to be free. The read data comes back a cycle later,
  // and the walk keeps its PSN and next pointer.
  input  logic [3:0]  fetch_avoid,      // banks with a buffered write
  output logic [9:0]  fetch_probe_slot [8],
  input  logic [7:0]  fetch_probe_held, // the entry's row waits in the write buffer
  output logic        fetch_request,
  output logic [2:0]  fetch_entry,
  output logic [9:0]  fetch_slot,
  input  logic        fetch_issued,
  input  logic        fetch_capture,
  input  logic        fetch_lost,       // the walker's read took the bank
  input  logic [2:0]  fetch_capture_entry,
  input  logic [23:0] fetch_psn,
  input  logic [9:0]  fetch_next,

  // A second read in another bank, for a walk that the first one leaves,
  // while no buffered write waits for that bank
  input  logic [3:0]  extra_avoid,
  output logic        extra_request,
  output logic [9:0]  extra_slot,
  input  logic        extra_capture,
  input  logic        extra_lost,
  input  logic [2:0]  extra_capture_entry,
  input  logic [23:0] extra_psn,
  input  logic [9:0]  extra_next,
  output logic [2:0]  extra_entry,
  input  logic        push_lost,        // the read of push_fetching lost its bank
  input  logic [23:0] push_fetch_psn,
  input  logic [9:0]  push_fetch_next,
  output logic        head_fetched,
  output logic [23:0] head_fetched_psn,
  output logic [9:0]  head_fetched_next,
  output logic        head_far_read,    // the head walk may read the row after its fetched one
  output logic [9:0]  head_far_slot,
  output logic        head_far,         // the row after that one is fetched too
  output logic [23:0] head_far_psn,
  output logic [9:0]  head_far_next,

  output logic [3:0]  head_walk_bank,   // one-hot bank of the head walk's head
  output logic [3:0]  free_entries
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] valid;
  logic [8:0]       connection [DEPTH];
  logic             seen [DEPTH];
  logic [23:0]      psn [DEPTH];
  logic [9:0]       head [DEPTH];
  logic [7:0]       distance [DEPTH];
  logic [9:0]       second [DEPTH];
  logic             second_known [DEPTH];
  logic             head_ok [DEPTH];
  logic [9:0]       tail [DEPTH];
  logic             would_read [DEPTH];  // seen, head valid and distance unknown
  logic             not_empty [DEPTH];   // head differs from tail
  logic [DEPTH-1:0] enqueue_match;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [3:0]       count;
  logic [3:0]       count_up;
  logic [3:0]       count_down;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] update_here;
  logic [DEPTH-1:0] tail_here;
  logic [DEPTH-1:0] entry_clk;

  // SEARCH
  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        hit[i] <= (push_here[i] & push_matches_next)
                  | (valid[i] & !push_here[i] & !(pop & (read_pointer == 3'(i)))
                     & (connection[i] == next_search_connection));
      end
    end
  end

  // At most one entry holds a connection, so the hit entry is selected by AND-OR.
  always_comb begin
    search_seen     = 1'b0;
    search_psn      = '0;
    search_distance = '0;
    for (int i = 0; i < DEPTH; i++) begin
      search_seen     = search_seen | (hit[i] & seen[i]);
      search_psn      = search_psn | ({24{hit[i]}} & psn[i]);
      search_distance = search_distance | ({8{hit[i]}} & distance[i]);
    end
  end

  assign search_hit      = |hit;
  assign search_hit_head = hit[read_pointer];

  // ENTRY LOADS
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      push_here[i]   = push & (write_pointer == 3'(i));
      update_here[i] = update & hit[i];
      tail_here[i]   = enqueue & valid[i] & (connection[i] == enqueue_connection);
      load[i]        = tail_here[i] | (stage_valid & ((write_pointer == 3'(i)) | hit[i]));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [8:0]  entry_connection;
    logic        entry_seen;
    logic [23:0] entry_psn;
    logic [9:0]  entry_head;
    logic [7:0]  entry_distance;
    logic [9:0]  entry_second;
    logic        entry_second_known;
    logic        entry_head_valid;
    logic [9:0]  entry_tail;
    logic        entry_would_read;
    logic        entry_not_empty;

    always_ff @(posedge entry_clk[i]) begin
      if (push_here[i]) begin
        entry_connection <= push_connection;
        entry_seen       <= push_seen;
        entry_psn        <= push_psn;
        entry_head       <= push_head;
        entry_distance   <= push_distance;
        entry_second     <= push_second;
        entry_second_known <= push_second_known;
        entry_head_valid <= push_head_valid;
        entry_tail       <= push_tail;
        entry_would_read <= push_seen & push_head_valid & (push_distance == 8'd0);
        entry_not_empty  <= push_not_empty;
      end else begin
        if (update_here[i]) begin
          entry_seen       <= update_seen;
          entry_psn        <= update_psn;
          entry_distance   <= update_distance;
          entry_would_read <= update_seen & entry_head_valid & (update_distance == 8'd0);
        end
        // A new tail is a slot just taken from the free map, never the head.
        if (tail_here[i]) begin
          entry_tail      <= enqueue_tail;
          entry_not_empty <= 1'b1;
        end
      end
    end

    assign connection[i] = entry_connection;
    assign seen[i]       = entry_seen;
    assign psn[i]        = entry_psn;
    assign head[i]       = entry_head;
    assign distance[i]   = entry_distance;
    assign second[i]     = entry_second;
    assign second_known[i] = entry_second_known;
    assign head_ok[i]    = entry_head_valid;
    assign tail[i]       = entry_tail;
    assign would_read[i] = entry_would_read;
    assign not_empty[i]  = entry_not_empty;
    assign enqueue_match[i] = enqueue & (entry_connection == enqueue_connection);
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_here[i]) begin
          valid[i] <= 1'b1;
        end else if (pop & (read_pointer == 3'(i))) begin
          valid[i] <= 1'b0;
        end
      end

      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      // Push and pop come late, so both sums are formed ahead of them and
      // the push, from the ack stage, chooses last.
      count <= push ? (pop ? count : count_up) : (pop ? count_down : count);
    end
  end

  assign count_up   = count + 4'd1;
  assign count_down = count - 4'd1;

  assign head_valid      = valid[read_pointer];
  assign head_connection = connection[read_pointer];
  assign head_seen       = seen[read_pointer];
  assign head_psn        = psn[read_pointer];
  assign head_head       = head[read_pointer];
  assign head_distance   = distance[read_pointer];
  assign head_second     = second[read_pointer];
  assign head_second_known = second_known[read_pointer];
  assign head_head_valid = head_ok[read_pointer];
  assign head_tail       = tail[read_pointer];
  assign head_reads      = valid[read_pointer] & would_read[read_pointer]
                           & (not_empty[read_pointer] | enqueue_match[read_pointer]);
  assign free_entries    = 4'd8 - count;

  // PREFETCH
  // The oldest walk that wants a row goes first, from the walk after the
  // head, since a row read in the cycle the head walk starts comes too late
  // for it. The head copies come through a pointer of their own, which
  // keeps them off the read pointer's load.
  logic [DEPTH-1:0] fetched;
  logic [2:0]       fetch_pointer;
  logic [DEPTH-1:0] fetching;
  logic [23:0]      fetched_psn [DEPTH];
  logic [9:0]       fetched_next [DEPTH];
  logic [DEPTH-1:0] fetch_wanted;

  // A walk updated in place may pass its fetched row. Its next row is then
  // fetched as well, so that the walk still ends without a read of its own.
  logic [DEPTH-1:0] far_fetched;
  logic [DEPTH-1:0] far_wanted;
  logic [23:0]      far_psn [DEPTH];
  logic [9:0]       far_next [DEPTH];
  logic [9:0]       target [DEPTH];
  logic [DEPTH-1:0] capture_here;
  logic [DEPTH-1:0] capture_good;
  logic [23:0]      capture_psn [DEPTH];
  logic [9:0]       capture_next [DEPTH];
  logic [23:0]      far_difference [DEPTH];
  logic [23:0]      ack_difference [DEPTH];
  logic [DEPTH-1:0] ack_passes;
  logic [23:0]      fetched_psn_next [DEPTH];
  logic [DEPTH-1:0] far_now;
  logic [DEPTH-1:0] far_passed;

  // An ack that updates a waiting walk may pass its fetched row. Each entry
  // tests the PSN of the ack entering the table read stage, so that in the
  // update cycle the row after it is asked for already, and the entry's
  // own PSN from the next cycle on. Both tests are registered, which keeps
  // them off the queue's address pins, and take a row captured in the same
  // cycle from the read data.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fetched_psn_next[i] = (capture_here[i] & !fetched[i]) ? capture_psn[i] : fetched_psn[i];
      far_difference[i]   = psn[i] - fetched_psn_next[i];
      ack_difference[i]   = next_ack_psn - fetched_psn_next[i];
      far_now[i]        = hit[i] & update_ack & ack_passes[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      ack_passes[i] <= !ack_difference[i][23];
      far_passed[i] <= !far_difference[i][23] | far_now[i];
    end
  end

  // The head walk's own read is likely to take its bank in this cycle, so
  // a walk whose row is in another bank goes first. The entries after the
  // head are marked in a register of their own, which keeps the order off
  // the pointer's decode.
  logic [3:0]       head_bank;

  assign head_walk_bank = head_bank;
  logic [DEPTH-1:0] after_head;
  logic [DEPTH-1:0] fetch_clear;
  logic [DEPTH-1:0] pick;

  function automatic logic [DEPTH-1:0] last_of(input logic [DEPTH-1:0] candidates);
    logic [DEPTH-1:0] last;
    last = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (candidates[i]) begin
        last    = '0;
        last[i] = 1'b1;
      end
    end
    return last;
  endfunction

  function automatic logic [DEPTH-1:0] first_of(input logic [DEPTH-1:0] candidates);
    logic [DEPTH-1:0] first;
    first = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        first    = '0;
        first[i] = 1'b1;
      end
    end
    return first;
  endfunction

  always_comb begin
    head_bank = '0;
    if (valid[fetch_pointer]) begin
      head_bank[head[fetch_pointer][1:0]] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      far_wanted[i]       = fetched[i] & !far_fetched[i] & (far_passed[i] | far_now[i]);
      target[i]           = fetched[i] ? fetched_next[i] : second[i];
      fetch_probe_slot[i] = target[i];
      fetch_wanted[i] = valid[i] & would_read[i] & !fetching[i] & (fetched[i] ? far_wanted[i] : second_known[i])
                        & (target[i] != tail[i]) & !fetch_avoid[target[i][1:0]] & !fetch_probe_held[i];
      fetch_clear[i]  = fetch_wanted[i] & !head_bank[target[i][1:0]];
    end
    // Oldest first, from the walk after the head, the head walk last.
    if (|(fetch_clear & after_head)) begin
      pick = first_of(fetch_clear & after_head);
    end else begin
      pick = first_of(fetch_clear);
    end
    fetch_request = |fetch_clear;
    fetch_entry   = '0;
    fetch_slot    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fetch_entry = fetch_entry | ({3{pick[i]}} & 3'(i));
      fetch_slot  = fetch_slot | ({10{pick[i]}} & target[i]);
    end
  end

  // The second read takes the newest waiting walk outside the head walk's
  // bank, so it differs from the first whenever two such walks wait.
  logic [DEPTH-1:0] extra_clear;
  logic [DEPTH-1:0] extra_pick;
  logic [DEPTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    head_entry[fetch_pointer] = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      extra_clear[i] = fetch_clear[i] & !head_entry[i] & !extra_avoid[target[i][1:0]];
    end
    if (|(extra_clear & ~after_head)) begin
      extra_pick = last_of(extra_clear & ~after_head);
    end else begin
      extra_pick = last_of(extra_clear);
    end
    extra_entry = '0;
    extra_slot  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      extra_entry = extra_entry | ({3{extra_pick[i]}} & 3'(i));
      extra_slot  = extra_slot | ({10{extra_pick[i]}} & target[i]);
    end
    extra_request = (|extra_clear) & !(|(extra_pick & pick)) & (extra_slot[1:0] != fetch_slot[1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_head <= 8'hfe;
    end else if (pop) begin
      after_head <= (after_head == '0) ? 8'hfe : {after_head[DEPTH-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pointer <= '0;
    end else if (pop) begin
      fetch_pointer <= fetch_pointer + 3'd1;
    end
  end

  // A walk posted from the ack stage may have its row read in that cycle,
  // and it returns with the new entry. That read is made without a probe of
  // the write buffer, so a row that still waits there is dropped. It cannot
  // drain in the read cycle, since the read takes its bank.
  logic       push_capture;
  logic [2:0] push_capture_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_capture <= 1'b0;
    end else begin
      push_capture <= push & push_fetching;
    end
  end

  always_ff @(posedge clk) begin
    push_capture_entry <= write_pointer;
  end

  // Each entry has one read in flight at most. A read that returns to an
  // entry whose row is already fetched is the row after it.

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      capture_here[i] = 1'b1;
      capture_good[i] = 1'b0;
      capture_psn[i]  = fetch_psn;
      capture_next[i] = fetch_next;
      if (push_capture & (push_capture_entry == 3'(i))) begin
        capture_good[i] = !push_lost & !fetch_probe_held[i];
        capture_psn[i]  = push_fetch_psn;
        capture_next[i] = push_fetch_next;
      end else if (fetch_capture & (fetch_capture_entry == 3'(i))) begin
        capture_good[i] = !fetch_lost;
      end else if (extra_capture & (extra_capture_entry == 3'(i))) begin
        capture_good[i] = !extra_lost;
        capture_psn[i]  = extra_psn;
        capture_next[i] = extra_next;
      end else begin
        capture_here[i] = 1'b0;
      end
      capture_good[i] = capture_good[i] & fetching[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched     <= '0;
      far_fetched <= '0;
      fetching    <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_here[i]) begin
          fetched[i]     <= 1'b0;
          far_fetched[i] <= 1'b0;
          fetching[i]    <= push_fetching;
        end else if (capture_here[i]) begin
          if (fetched[i]) begin
            far_fetched[i] <= capture_good[i];
          end else begin
            fetched[i] <= capture_good[i];
          end
          fetching[i] <= 1'b0;
        end else if ((fetch_issued & (fetch_entry == 3'(i))) | (extra_request & (extra_entry == 3'(i)))) begin
          fetching[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (capture_here[i] & !fetched[i]) begin
        fetched_psn[i]  <= capture_psn[i];
        fetched_next[i] <= capture_next[i];
      end
      if (capture_here[i] & fetched[i]) begin
        far_psn[i]  <= capture_psn[i];
        far_next[i] <= capture_next[i];
      end
    end
  end

  // A row that comes back in the cycle its walk starts goes to the walker
  // straight from the read data.
  logic head_capture;
  logic head_extra_capture;
  logic head_push_capture;

  assign head_push_capture  = push_capture & fetching[fetch_pointer] & !push_lost & !fetch_probe_held[fetch_pointer]
                              & (push_capture_entry == fetch_pointer);
  assign head_capture       = fetch_capture & fetching[fetch_pointer] & !fetch_lost & !fetched[fetch_pointer]
                              & (fetch_capture_entry == fetch_pointer);
  assign head_extra_capture = extra_capture & fetching[fetch_pointer] & !extra_lost & !fetched[fetch_pointer]
                              & (extra_capture_entry == fetch_pointer);
  assign head_fetched       = fetched[fetch_pointer] | head_capture | head_extra_capture | head_push_capture;
  assign head_fetched_psn   = head_capture ? fetch_psn : (head_extra_capture ? extra_psn
                              : (head_push_capture ? push_fetch_psn : fetched_psn[fetch_pointer]));
  assign head_fetched_next  = head_capture ? fetch_next : (head_extra_capture ? extra_next
                              : (head_push_capture ? push_fetch_next : fetched_next[fetch_pointer]));
  assign head_far_read      = fetched[fetch_pointer] & fetch_clear[fetch_pointer];
  assign head_far_slot      = fetched_next[fetch_pointer];
  logic head_far_capture;

  assign head_far_capture   = capture_here[fetch_pointer] & capture_good[fetch_pointer] & fetched[fetch_pointer];
  assign head_far           = far_fetched[fetch_pointer] | head_far_capture;
  assign head_far_psn       = head_far_capture ? capture_psn[fetch_pointer] : far_psn[fetch_pointer];
  assign head_far_next      = head_far_capture ? capture_next[fetch_pointer] : far_next[fetch_pointer];

  always_comb begin
    close_probe_hit   = 1'b0;
    recheck_probe_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      close_probe_hit   = close_probe_hit | (valid[i] & (connection[i] == close_probe));
      recheck_probe_hit = recheck_probe_hit | (valid[i] & (connection[i] == recheck_probe));
    end
  end

endmodule
