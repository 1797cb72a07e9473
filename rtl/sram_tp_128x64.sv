// Two-port 128 x 64 register file (one read, one masked write) behind fakeregfile_128x64.
module sram_tp_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,    // valid the cycle after a read
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,   // 1 writes the bit
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wmask_in (write_mask),
    .wdata_in (write_data)
  );

endmodule
