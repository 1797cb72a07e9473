`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FLUSH_MARGIN = 128;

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
  wire  [CHAIN_COUNT-1:0] scan_in;
  logic         scan_en;
  logic         test_mode;
  wire  [CHAIN_COUNT-1:0] scan_out;

  signal_wait_engine dut (.*);

  // SHIFT MODE
  // Both clocks run at 10 ns. cfg_clk is offset by a quarter period because
  // the two clocks are asynchronous and no chain may depend on their phase.
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #2.5;
    forever #5 cfg_clk = ~cfg_clk;
  end

  initial begin
    scan_en           = 1'b1;
    test_mode         = 1'b1;
    core_rst_n        = 1'b1;
    cfg_rst_n         = 1'b1;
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

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + FLUSH_MARGIN;

  // CHAINS
  // Each chain takes a new bit at the falling edge of its clock, and its
  // output is sampled there first, so the bit sent in cycle n must come out
  // in cycle n + length.
  int compared    [CHAIN_COUNT];
  int mismatches  [CHAIN_COUNT];
  int unknowns    [CHAIN_COUNT];
  int first_fault [CHAIN_COUNT];
  bit [CHAIN_COUNT-1:0] done;

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wire  shift_clock = CHAIN_ON_CFG_CLK[chain] ? cfg_clk : core_clk;
    logic bit_in = 1'b0;
    bit   sent [$];
    int   cycle = 0;

    assign scan_in[chain] = bit_in;

    initial first_fault[chain] = -1;

    always @(negedge shift_clock) begin
      if (cycle < SHIFT_CYCLES) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] != expected)
            mismatches[chain]++;
          if (scan_out[chain] !== expected && first_fault[chain] < 0)
            first_fault[chain] = cycle;
        end
        bit_in = $urandom_range(1);
        sent.push_back(bit_in);
        cycle++;
      end else begin
        done[chain] = 1'b1;
      end
    end
  end

  // REPORT
  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (compared[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0)
        $display("chain %0d length %0d inverted %0d PASS", chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
      else begin
        failed++;
        $display("chain %0d length %0d inverted %0d FAIL: %0d of %0d bits wrong, %0d unknown, first in cycle %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], mismatches[chain], compared[chain],
                 unknowns[chain], first_fault[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    $finish;
  end

endmodule
