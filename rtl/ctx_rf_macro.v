module ctx_rf_macro (
  input clk,
  input read_enable,
  input [6:0] read_addr,
  output [63:0] read_data,
  input write_enable,
  input [6:0] write_addr,
  input [63:0] write_data,
  input [63:0] write_mask
);

fakeregfile_128x64 u_ram (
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
