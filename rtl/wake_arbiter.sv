// Round-robin arbiters that move lane wake-ups and word write-throughs onto the east ports.
module wake_arbiter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // LANE WAKE-UPS
  input  logic [LANES-1:0]       lane_wake_valid,
  input  logic [LANES-1:0][95:0] lane_wake_data,
  input  logic [LANES-1:0][1:0]  lane_wake_status,
  output logic [LANES-1:0]       lane_wake_ready,

  // LANE WRITE-THROUGHS
  input  logic [LANES-1:0]       lane_word_valid,
  input  logic [LANES-1:0][79:0] lane_word_data,
  input  logic [LANES-1:0][1:0]  lane_word_status,
  output logic [LANES-1:0]       lane_word_ready,
  output logic [LANES-1:0]       lane_word_accepted,

  // EAST WAKE-UP PORT
  output logic                   wake_valid,
  output logic [95:0]            wake_data,
  output logic [1:0]             wake_status,
  input  logic                   wake_ready,

  // EAST WRITE-THROUGH PORT
  output logic                   word_valid,
  output logic [79:0]            word_data,
  output logic [1:0]             word_status,
  input  logic                   word_ready,

  output logic                   idle
);

  localparam int LANE_W = $clog2(LANES);

  // WAKE-UP ARBITER
  logic [LANES-1:0]  wake_grant;
  logic [LANE_W-1:0] wake_grant_index;
  logic              wake_offer;
  logic [97:0]       wake_offer_data;
  logic              wake_skid_ready;
  logic              wake_empty;

  round_robin_arbiter #(
    .REQUESTERS(LANES)
  ) u_wake_choice (
    .clk        (clk),
    .reset      (reset),
    .request    (lane_wake_valid),
    .advance    (wake_skid_ready),
    .grant      (wake_grant),
    .grant_index(wake_grant_index)
  );

  assign wake_offer      = |lane_wake_valid;
  assign wake_offer_data = {lane_wake_status[wake_grant_index], lane_wake_data[wake_grant_index]};
  assign lane_wake_ready = wake_grant & {LANES{wake_skid_ready}};

  skid_buffer #(
    .WIDTH(98)
  ) u_wake_skid (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (wake_offer),
    .in_data  (wake_offer_data),
    .in_ready (wake_skid_ready),
    .out_valid(wake_valid),
    .out_data ({wake_status, wake_data}),
    .out_ready(wake_ready),
    .empty    (wake_empty)
  );

  // WRITE-THROUGH ARBITER
  // Each word carries its lane through the skid buffer, so the lane can be
  // told when the word has left the east port.
  logic [LANES-1:0]     word_grant;
  logic [LANE_W-1:0]    word_grant_index;
  logic                 word_offer;
  logic [LANE_W+81:0]   word_offer_data;
  logic                 word_skid_ready;
  logic                 word_empty;
  logic [LANE_W-1:0]    word_lane;

  round_robin_arbiter #(
    .REQUESTERS(LANES)
  ) u_word_choice (
    .clk        (clk),
    .reset      (reset),
    .request    (lane_word_valid),
    .advance    (word_skid_ready),
    .grant      (word_grant),
    .grant_index(word_grant_index)
  );

  assign word_offer      = |lane_word_valid;
  assign word_offer_data = {word_grant_index, lane_word_status[word_grant_index], lane_word_data[word_grant_index]};
  assign lane_word_ready = word_grant & {LANES{word_skid_ready}};

  skid_buffer #(
    .WIDTH(LANE_W + 82)
  ) u_word_skid (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (word_offer),
    .in_data  (word_offer_data),
    .in_ready (word_skid_ready),
    .out_valid(word_valid),
    .out_data ({word_lane, word_status, word_data}),
    .out_ready(word_ready),
    .empty    (word_empty)
  );

  // WRITE-THROUGH ACCEPTED
  for (genvar lane = 0; lane < LANES; lane++) begin : g_accepted
    assign lane_word_accepted[lane] = word_valid && word_ready && (word_lane == LANE_W'(lane));
  end

  assign idle = wake_empty && word_empty;

endmodule
