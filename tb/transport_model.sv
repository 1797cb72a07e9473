`timescale 1ns/1ps

module transport_model (
  input  logic        clk,
  output logic        ack_valid,
  output logic [8:0]  ack_connection,
  output logic [23:0] ack_psn,
  output logic        ack_reserved,
  input  logic        credit_return
);

  import swe_pkg::*;
  import bench_pkg::*;

  typedef struct {
    logic [8:0]  connection;
    logic [23:0] psn;
    longint      due;
    bit          uncredited;   // sent with no credit in hand
  } ack_entry;

  ack_entry pending[$];
  int     credits;
  bit     counting;            // credits count once the core reset has acted
  bit     credited;            // the ack on offer holds a credit
  bit     flush_request;
  int     reserved_percent;    // acks with the reserved bit set, which the block ignores

  initial begin
    ack_valid       = 1'b0;
    ack_connection  = '0;
    ack_psn         = '0;
    ack_reserved    = 1'b0;
    credits         = 0;
    counting        = 1'b0;
    credited        = 1'b0;
    flush_request   = 1'b0;
    reserved_percent = 0;
  end

  function automatic void push(logic [8:0] connection, logic [23:0] psn, longint due);
    ack_entry entry;
    entry.connection = connection;
    entry.psn        = psn;
    entry.due        = due;
    entry.uncredited = 1'b0;
    pending.push_back(entry);
  endfunction

  // Offered at once, ahead of acks that wait for a credit, and without a
  // credit when none is in hand.
  function automatic void push_uncredited(logic [8:0] connection, logic [23:0] psn);
    ack_entry entry;
    entry.connection = connection;
    entry.psn        = psn;
    entry.due        = 0;
    entry.uncredited = 1'b1;
    pending.push_front(entry);
  endfunction

  function automatic int backlog();
    return pending.size();
  endfunction

  // A core reset takes every credit and every ack in flight.
  function automatic void reset_credits();
    pending.delete();
    credits       = 0;
    counting      = 1'b0;
    flush_request = 1'b1;
  endfunction

  // CREDITS
  always @(posedge clk) begin
    if (counting && credit_return === 1'b1) begin
      credits++;
      if (credits > ACK_SLOTS)
        report_error($sformatf("transport holds %0d credits, more than the %0d ack slots", credits, ACK_SLOTS));
    end
  end

  // DRIVE
  always @(negedge clk) begin
    if (flush_request) begin
      flush_request = 1'b0;
      ack_valid <= 1'b0;
      credited  = 1'b0;
    end else if (pending.size() > 0 && pending[0].uncredited) begin
      ack_valid      <= 1'b1;
      ack_connection <= pending[0].connection;
      ack_psn        <= pending[0].psn;
      ack_reserved   <= 1'b0;
      credited       = credits > 0;
      if (credits > 0)
        credits--;
      void'(pending.pop_front());
    end else if (pending.size() > 0 && pending[0].due <= cycle && credits > 0) begin
      ack_valid      <= 1'b1;
      ack_connection <= pending[0].connection;
      ack_psn        <= pending[0].psn;
      ack_reserved   <= reserved_percent > 0 && port_chance(reserved_percent);
      credited       = 1'b1;
      credits--;
      void'(pending.pop_front());
    end else begin
      ack_valid    <= 1'b0;
      ack_reserved <= 1'b0;
      credited     = 1'b0;
    end
  end

endmodule
