`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 0.8;
  localparam real CFG_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 8;                // cfg_clk cycles with both resets low
  localparam int  INIT_LIMIT   = 300;              // core_clk cycles for initialisation
  localparam int  ACK_LIMIT    = 32;               // cfg_clk cycles for each handshake phase
  localparam int  EFFECT_EDGE  = 3;

  // PORTS
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         ack_valid;
  logic [8:0]   ack_connection;
  logic [23:0]  ack_psn;
  logic         ack_reserved;
  wire          credit_return;
  logic         signal_valid;
  logic [111:0] signal_descriptor;
  wire          signal_ready;
  logic         wait_valid;
  logic [95:0]  wait_request;
  wire          wait_ready;
  wire          wake_valid;
  wire  [95:0]  wake_data;
  wire  [1:0]   wake_status;
  logic         wake_ready;
  wire          word_valid;
  wire  [79:0]  word_data;
  wire  [1:0]   word_status;
  logic         word_ready;
  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_address;
  logic [31:0]  csr_write_data;
  wire          csr_ack;
  wire  [31:0]  csr_read_data;
  logic [15:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
  wire  [15:0]  scan_out;

  signal_wait_engine dut (.*);

  // FUNCTIONAL MODE
  // cfg_clk starts 1.3 ns late so that its edges never meet core_clk's.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    ack_valid         = 1'b0;
    ack_connection    = '0;
    ack_psn           = '0;
    ack_reserved      = 1'b0;
    signal_valid      = 1'b0;
    signal_descriptor = '0;
    wait_valid        = 1'b0;
    wait_request      = '0;
    wake_ready        = 1'b1;
    word_ready        = 1'b1;
    csr_req           = 1'b0;
    csr_write         = 1'b0;
    csr_address       = '0;
    csr_write_data    = '0;
  end

  // RESETS
  // Both resets fall at time zero. Each takes effect at the third rising
  // edge of its clock, and the outputs of that domain are judged from the
  // falling edge that follows it.
  int  core_edges = 0;
  int  cfg_edges = 0;
  bit  core_judged = 1'b0;
  bit  cfg_judged = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    $display("resets released at %0.1f ns", $realtime);
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  always @(negedge core_clk)
    if (!core_judged && core_edges >= EFFECT_EDGE) begin
      core_judged = 1'b1;
      $display("core_clk outputs judged from %0.1f ns (core_clk edge %0d)", $realtime, core_edges);
    end

  always @(negedge cfg_clk)
    if (!cfg_judged && cfg_edges >= EFFECT_EDGE) begin
      cfg_judged = 1'b1;
      $display("cfg_clk outputs judged from %0.1f ns (cfg_clk edge %0d)", $realtime, cfg_edges);
    end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"credit_return", "signal_ready", "wait_ready", "wake_valid",
                                        "word_valid", "scan_out", "csr_ack"};
  int  bad_count  [OUTPUTS];
  real first_bad  [OUTPUTS];
  int  high_count [OUTPUTS];

  // An unknown value is bad, and so is a scan output that is not low.
  function automatic void judge(int output_index, logic [15:0] value, logic must_be_low);
    if ($isunknown(value) || (must_be_low && value != 0)) begin
      if (bad_count[output_index] == 0)
        first_bad[output_index] = $realtime;
      bad_count[output_index]++;
    end else if (value != 0) begin
      high_count[output_index]++;
    end
  endfunction

  always @(negedge core_clk)
    if (core_judged) begin
      judge(0, {15'b0, credit_return}, 1'b0);
      judge(1, {15'b0, signal_ready}, 1'b0);
      judge(2, {15'b0, wait_ready}, 1'b0);
      judge(3, {15'b0, wake_valid}, 1'b0);
      judge(4, {15'b0, word_valid}, 1'b0);
      judge(5, scan_out, 1'b1);
    end

  always @(negedge cfg_clk)
    if (cfg_judged)
      judge(6, {15'b0, csr_ack}, 1'b0);

  // REGISTER READ
  // One read of ID after initialisation moves csr_ack and the handshake
  // through both domains, so that the check also covers them.
  bit  read_done = 1'b0;
  bit  read_failed = 1'b0;

  initial begin
    int waited;
    wait (core_rst_n === 1'b1);
    waited = 0;
    while (signal_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (signal_ready === 1'b1)
      $display("signal_ready high %0d core_clk cycles after release", waited);
    else begin
      read_failed = 1'b1;
      $display("signal_ready FAIL: still low %0d core_clk cycles after release", INIT_LIMIT);
    end
    @(negedge cfg_clk);
    csr_address = 12'h000;
    csr_write   = 1'b0;
    csr_req     = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      read_failed = 1'b1;
      $display("csr_ack FAIL: no acknowledge within %0d cfg_clk cycles", ACK_LIMIT);
    end else if ($isunknown(csr_read_data)) begin
      read_failed = 1'b1;
      $display("csr_read_data FAIL: %h while csr_ack is high", csr_read_data);
    end else
      $display("ID read as %h after %0d cfg_clk cycles", csr_read_data, waited);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      read_failed = 1'b1;
      $display("csr_ack FAIL: still high %0d cfg_clk cycles after the request fell", ACK_LIMIT);
    end
    repeat (4) @(negedge cfg_clk);
    read_done = 1'b1;
  end

  // REPORT
  initial begin
    int failed;
    wait (read_done);
    failed = int'(read_failed);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad_count[index] == 0)
        $display("%s clean, high in %0d samples", NAMES[index], high_count[index]);
      else begin
        failed++;
        $display("%s FAIL: %0d bad samples, first at %0.1f ns", NAMES[index], bad_count[index],
                 first_bad[index]);
      end
    end
    if (failed == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL: %0d problems", failed);
    $finish;
  end

endmodule
