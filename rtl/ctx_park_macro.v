module ctx_park_macro #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input read_enable,
  input [CW-1:0] read_addr,
  output [63:0] read_data,
  input write_enable,
  input [CW-1:0] write_addr,
  input [63:0] write_data,
  input [63:0] write_mask
);

// both branches carry the same block name so that the macro path does not
// depend on the context count
generate
  if (CONTEXTS > 64) begin : depth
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
  end else begin : depth
    fakeregfile_64x64 u_ram (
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
  end
endgenerate

endmodule
