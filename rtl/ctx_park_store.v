module ctx_park_store #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,

  input select_valid,
  input [CW-1:0] select_context,
  output [31:0] park_pc,
  output reg hold,

  input event_q_valid,
  input [CW-1:0] event_q_context,
  input [2:0] event_q_kind,
  input [31:0] event_q_pc,
  input [31:0] event_q_addr,

  input cfg_park_valid,
  input cfg_park_write,
  input cfg_park_high,
  input [CW-1:0] cfg_park_context,
  input [31:0] cfg_park_wdata,
  output reg cfg_park_done,
  output [31:0] cfg_park_rdata
);

  localparam [2:0] LOAD = 3'd0;
  localparam [2:0] MISS = 3'd1;
  localparam [2:0] WAIT = 3'd4;
  localparam [2:0] STOP = 3'd6;

  // events write the park store ahead of the ring
  wire event_write = event_q_valid & ((event_q_kind == LOAD) | (event_q_kind == MISS) | (event_q_kind == WAIT) | (event_q_kind == STOP));
  wire ring_idle = cfg_park_valid & ~cfg_park_done & ~hold;
  wire ring_write = ring_idle & cfg_park_write & ~event_write;
  wire ring_read = ring_idle & ~cfg_park_write;

  // A ring read owns the read port for one cycle, and the selection is held
  // off in that cycle.
  always @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      cfg_park_done <= 1'b0;
    end else begin
      hold <= ring_read;
      cfg_park_done <= ring_write | hold;
    end
  end

  wire [63:0] read_data;
  wire [63:0] ring_mask = cfg_park_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ctx_park_macro #(.CONTEXTS(CONTEXTS), .CW(CW)) u_macro (
    .clk(clk),
    .read_enable(hold | select_valid),
    .read_addr(hold ? cfg_park_context : select_context),
    .read_data(read_data),
    .write_enable(event_write | ring_write),
    .write_addr(event_write ? event_q_context : cfg_park_context),
    .write_data(event_write ? {event_q_addr, event_q_pc} : {cfg_park_wdata, cfg_park_wdata}),
    .write_mask(event_write ? {64{1'b1}} : ring_mask)
  );

  assign park_pc = read_data[31:0];
  assign cfg_park_rdata = cfg_park_high ? read_data[63:32] : read_data[31:0];

endmodule
