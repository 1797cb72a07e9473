// Round-robin choice among requesters, starting after the last one served.
module round_robin_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [REQUESTERS-1:0]         request,
  input  logic                          advance,
  output logic [REQUESTERS-1:0]         grant,
  output logic [$clog2(REQUESTERS)-1:0] grant_index
);

  localparam int INDEX_W = $clog2(REQUESTERS);

  logic [INDEX_W-1:0] last_served;

  // PRIORITY SEARCH
  always_comb begin
    logic             found;
    logic [INDEX_W:0] candidate;

    grant       = '0;
    grant_index = '0;
    found       = 1'b0;

    for (int offset = 1; offset <= REQUESTERS; offset++) begin
      candidate = {1'b0, last_served} + (INDEX_W + 1)'(offset);

      if (candidate >= (INDEX_W + 1)'(REQUESTERS)) begin
        candidate = candidate - (INDEX_W + 1)'(REQUESTERS);
      end

      if (!found && request[candidate[INDEX_W-1:0]]) begin
        grant[candidate[INDEX_W-1:0]] = 1'b1;
        grant_index                   = candidate[INDEX_W-1:0];
        found                         = 1'b1;
      end
    end
  end

  // LAST SERVED
  // After reset the search starts at requester 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_served <= INDEX_W'(REQUESTERS - 1);
    end else if (advance && (|request)) begin
      last_served <= grant_index;
    end
  end

endmodule
