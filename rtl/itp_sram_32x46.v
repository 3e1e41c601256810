// Checkpoint ring macro wrapper

module itp_sram_32x46 (
  input clk,
  input read_enable,
  input [4:0] read_addr,
  output [45:0] read_data,
  input write_enable,
  input [4:0] write_addr,
  input [45:0] write_data,
  input [45:0] write_mask
);

  fakeregfile_32x46 macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
