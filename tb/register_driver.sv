`timescale 1ns/1ps

module register_driver (
  input  logic        clk,
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  import bench_pkg::*;

  bit     busy;
  bit     abandon;             // a cfg reset drops the access in flight
  int     timeout_cycles;

  initial begin
    request        = 1'b0;
    write          = 1'b0;
    address        = '0;
    write_data     = '0;
    busy           = 1'b0;
    abandon        = 1'b0;
    timeout_cycles = 400;
  end

  // FOUR-PHASE ACCESS
  // Callers hand the access to one process, so the handshake is compiled once.
  bit          job_pending;
  bit          job_write;
  logic [11:0] job_address;
  logic [31:0] job_data;
  logic [31:0] job_result;
  bit          job_completed;
  bit          job_check;          // compare the read with job_expected
  logic [31:0] job_expected;
  string       job_what;

  initial begin
    job_pending = 1'b0;
    job_check   = 1'b0;
    forever begin
      wait (job_pending);
      perform();
      if (job_check && job_completed && job_result !== job_expected)
        report_error($sformatf("register 0x%03h (%s) reads 0x%08h, expected 0x%08h",
                               job_address, job_what, job_result, job_expected));
      job_check   = 1'b0;
      job_pending = 1'b0;
    end
  end

  task automatic access(input bit is_write, input logic [11:0] target, input logic [31:0] value,
                        output logic [31:0] result, output bit completed,
                        input bit check = 1'b0, input logic [31:0] expected = '0, input string what = "");
    while (busy)
      @(posedge clk);
    busy         = 1'b1;
    job_check    = check;
    job_expected = expected;
    job_what     = what;
    job_write    = is_write;
    job_address = target;
    job_data    = value;
    job_pending = 1'b1;
    wait (!job_pending);
    result    = job_result;
    completed = job_completed;
    busy = 1'b0;
  endtask

  task automatic perform();
    int waited;

    job_completed = 1'b0;
    job_result    = '0;
    waited = 0;
    while (acknowledge !== 1'b0 && !abandon && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end

    @(negedge clk);
    request       <= 1'b1;
    write         <= job_write;
    address       <= job_address;
    write_data    <= job_data;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (acknowledge !== 1'b1 && !abandon && waited < timeout_cycles);

    if (acknowledge === 1'b1 && !abandon) begin
      job_result    = read_data;
      job_completed = 1'b1;
    end else if (!abandon) begin
      report_error($sformatf("register %s at 0x%03h not acknowledged in %0d cfg_clk cycles",
                             job_write ? "write" : "read", job_address, timeout_cycles));
    end

    @(negedge clk);
    request <= 1'b0;

    waited = 0;
    while (job_completed && acknowledge !== 1'b0 && !abandon && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (job_completed && acknowledge !== 1'b0 && !abandon)
      report_error($sformatf("register acknowledge for 0x%03h stays high after the request fell", job_address));
  endtask

  task automatic read(input logic [11:0] target, output logic [31:0] result);
    bit completed;
    access(1'b0, target, 32'd0, result, completed);
  endtask

  task automatic write_register(input logic [11:0] target, input logic [31:0] value);
    logic [31:0] ignored;
    bit completed;
    access(1'b1, target, value, ignored, completed);
  endtask

  task automatic expect_read(input logic [11:0] target, input logic [31:0] expected, input string what);
    logic [31:0] result;
    bit completed;
    access(1'b0, target, 32'd0, result, completed, 1'b1, expected, what);
  endtask

  // Held low at once, as a cfg reset of the requester does.
  function automatic void drop();
    abandon = 1'b1;
    request = 1'b0;
  endfunction

  function automatic void resume();
    abandon = 1'b0;
  endfunction

endmodule
