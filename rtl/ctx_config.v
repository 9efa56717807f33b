module ctx_config #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,
  input request,
  input request_write,
  input [11:0] request_addr,
  input [31:0] request_data,
  output reg acknowledge,
  output reg [31:0] response_data,
  output reg response_error,
  output cfg_ctrl_write,
  output [CW-1:0] cfg_ctrl_context,
  output cfg_ctrl_enable,
  output [1:0] cfg_ctrl_priority,
  output [7:0] cfg_ctrl_quota,
  input [31:0] cfg_ctrl_rdata,
  output reg cfg_park_valid,
  output cfg_park_write,
  output cfg_park_high,
  output [CW-1:0] cfg_park_context,
  output [31:0] cfg_park_wdata,
  input cfg_park_done,
  input [31:0] cfg_park_rdata
);

  localparam [31:0] INFO_VALUE = CONTEXTS / 8 * 256 + CONTEXTS;

  // request crossing
  wire request_seen;

  // The synchronizer has no reset, so the first level seen after a core
  // reset is a real sample of the ring's request line and not a reset value.
  ctx_sync u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .d(request),
    .q(request_seen)
  );

  // captured request
  reg accepted;
  reg access_write;
  reg [11:0] access_addr;
  reg [31:0] access_data;

  // address decode
  wire [3:0] region = access_addr[11:8];
  wire [7:0] index = access_addr[7:0];
  wire context_valid = {24'd0, index} < CONTEXTS;
  wire select_info = access_addr == 12'h000;
  wire select_ctrl = region == 4'h1 && context_valid;
  wire select_pc = region == 4'h2 && context_valid;
  wire select_record = region == 4'h3 && context_valid;
  wire park_access = select_pc || (select_record && !access_write);

  // handshake state
  reg armed;
  reg aborted;
  reg [5:0] stale_count;

  wire idle = !acknowledge && !accepted && !cfg_park_valid;
  wire take = idle && request_seen && armed;
  wire stale = idle && request_seen && !armed && &stale_count;
  wire park_finish = cfg_park_valid && cfg_park_done;
  wire dropped = aborted || !request_seen;
  wire finish = ((accepted && !park_access) || park_finish) && !dropped;

  // The core arms only on a low request sampled after its reset ended, which
  // reaches request_seen in the third cycle. A request still high then may be
  // one that the core had already carried out, or one that the node raised
  // while the core was in reset. It is answered with an error 64 cycles after
  // the reset, when the node has seen any acknowledge from before it, so the
  // response registers never change under an acknowledge that the node is
  // still sampling.
  always @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      cfg_park_valid <= 1'b0;
      acknowledge <= 1'b0;
      armed <= 1'b0;
      stale_count <= 6'd0;
    end else begin
      if (!request_seen && |stale_count[5:1])
        armed <= 1'b1;
      if (!(&stale_count))
        stale_count <= stale_count + 6'd1;

      accepted <= take;

      if (accepted && park_access)
        cfg_park_valid <= 1'b1;
      else if (park_finish)
        cfg_park_valid <= 1'b0;

      if (stale || finish)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // ring fields cross under the synchronized request
  always @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_data <= request_data;
    end
    aborted <= !take && dropped;
  end

  // response registers, held while the acknowledge is high
  always @(posedge clk) begin
    if (stale) begin
      response_data <= 32'd0;
      response_error <= 1'b1;
    end else if (accepted && select_ctrl) begin
      response_data <= cfg_ctrl_rdata;
      response_error <= 1'b0;
    end else if (accepted && !park_access) begin
      response_data <= select_info ? INFO_VALUE : 32'd0;
      response_error <= !select_info && !select_record;
    end else if (park_finish) begin
      response_data <= cfg_park_rdata;
      response_error <= 1'b0;
    end
  end

  // context control
  assign cfg_ctrl_write = accepted && select_ctrl && access_write;
  assign cfg_ctrl_context = index[CW-1:0];
  assign cfg_ctrl_enable = access_data[0];
  assign cfg_ctrl_priority = access_data[2:1];
  assign cfg_ctrl_quota = access_data[15:8];

  // park store
  assign cfg_park_write = access_write;
  assign cfg_park_high = select_record;
  assign cfg_park_context = index[CW-1:0];
  assign cfg_park_wdata = access_data;

endmodule
