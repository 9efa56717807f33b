module ctx_ring_node #(
  parameter NODE_ID = 8'h00
) (
  input ring_clk,
  input reset,
  input ring_in_valid,
  input ring_in_response,
  input ring_in_write,
  input [7:0] ring_in_node,
  input [11:0] ring_in_addr,
  input [31:0] ring_in_data,
  input ring_in_error,
  output reg ring_out_valid,
  output reg ring_out_response,
  output reg ring_out_write,
  output reg [7:0] ring_out_node,
  output reg [11:0] ring_out_addr,
  output reg [31:0] ring_out_data,
  output reg ring_out_error,
  input core_reset,
  output reg request,
  output reg request_write,
  output reg [11:0] request_addr,
  output reg [31:0] request_data,
  input acknowledge,
  input [31:0] response_data,
  input response_error
);

  localparam [7:0] NODE = NODE_ID;

  // handshake crossings
  wire acknowledge_seen;
  wire core_in_reset;

  // Neither synchronizer is reset, so that after a ring reset the node sees
  // the real acknowledge and core reset levels and not two cycles of zeros.
  ctx_sync u_acknowledge_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  ctx_sync u_core_reset_copy (
    .clk(ring_clk),
    .reset(1'b0),
    .d(core_reset),
    .q(core_in_reset)
  );

  // input slot
  reg frame_valid;
  reg frame_response;
  reg frame_write;
  reg [7:0] frame_node;
  reg [11:0] frame_addr;
  reg [31:0] frame_data;
  reg frame_error;

  always @(posedge ring_clk) begin
    if (reset)
      frame_valid <= 1'b0;
    else
      frame_valid <= ring_in_valid;
  end

  always @(posedge ring_clk) begin
    frame_response <= ring_in_response;
    frame_write <= ring_in_write;
    frame_node <= ring_in_node;
    frame_addr <= ring_in_addr;
    frame_data <= ring_in_data;
    frame_error <= ring_in_error;
  end

  // request and answer state
  reg answer_pending;
  reg [31:0] answer_data;
  reg answer_error;

  wire for_node = frame_valid && !frame_response && frame_node == NODE;
  wire node_idle = !request && !answer_pending && !acknowledge_seen && !core_in_reset;
  wire take = for_node && node_idle;
  wire refuse = for_node && !node_idle;
  wire insert = !frame_valid && answer_pending;
  wire answered = request && acknowledge_seen;

  always @(posedge ring_clk) begin
    if (reset) begin
      request <= 1'b0;
      answer_pending <= 1'b0;
    end else begin
      if (take)
        request <= 1'b1;
      else if (answered)
        request <= 1'b0;

      if (answered)
        answer_pending <= 1'b1;
      else if (insert)
        answer_pending <= 1'b0;
    end
  end

  // held for the core while the request is high, so never reset
  always @(posedge ring_clk) begin
    if (take) begin
      request_write <= frame_write;
      request_addr <= frame_addr;
      request_data <= frame_data;
    end
  end

  // The core's response registers cross under the synchronized acknowledge.
  // A request that meets a core reset is left to the core, which answers it
  // after the reset, because the reset copy here lags the core by two edges.
  always @(posedge ring_clk) begin
    if (answered) begin
      answer_data <= response_data;
      answer_error <= response_error;
    end
  end

  // output slot
  always @(posedge ring_clk) begin
    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (frame_valid && !take) || insert;
  end

  always @(posedge ring_clk) begin
    if (insert) begin
      ring_out_response <= 1'b1;
      ring_out_write <= request_write;
      ring_out_node <= NODE;
      ring_out_addr <= request_addr;
      ring_out_data <= request_write ? request_data : answer_data;
      ring_out_error <= answer_error;
    end else begin
      ring_out_response <= frame_response || refuse;
      ring_out_write <= frame_write;
      ring_out_node <= frame_node;
      ring_out_addr <= frame_addr;
      ring_out_data <= frame_data;
      ring_out_error <= frame_error || refuse;
    end
  end

endmodule
