module ctx_return_queue #(
  parameter CW = 6
) (
  input clk,
  input reset,
  input lret_valid,
  input [CW+4:0] lret_tag,
  input [31:0] lret_data,
  output reg lret_credit,
  output reg head_valid,
  output reg [CW+4:0] head_tag,
  output reg [31:0] head_data,
  input head_take
);

// the head register and the store together hold the eight returns that
// the credits allow
localparam DEPTH = 7;
localparam TAG_WIDTH = CW + 5;

reg [TAG_WIDTH*DEPTH-1:0] store_tag;
reg [32*DEPTH-1:0] store_data;
reg [2:0] read_pointer;
reg [2:0] write_pointer;
reg [2:0] count;
reg [3:0] credits_owed;

wire head_free = ~head_valid | head_take;
wire store_empty = count == 3'd0;
wire store_full = count == DEPTH;
wire pop = head_free & ~store_empty;
wire push = lret_valid & ~(head_free & store_empty);

// head
always @(posedge clk) begin
  if (reset)
    head_valid <= 1'b0;
  else if (head_free)
    head_valid <= ~store_empty | lret_valid;
end

always @(posedge clk) begin
  if (pop) begin
    head_tag <= store_tag[TAG_WIDTH*read_pointer +: TAG_WIDTH];
    head_data <= store_data[32*read_pointer +: 32];
  end else if (head_free) begin
    head_tag <= lret_tag;
    head_data <= lret_data;
  end
end

// store
// the free entry at the write pointer takes the pins in every cycle, so
// lret_valid only moves the pointer and stays off the load enables
always @(posedge clk) begin
  if (~store_full) begin
    store_tag[TAG_WIDTH*write_pointer +: TAG_WIDTH] <= lret_tag;
    store_data[32*write_pointer +: 32] <= lret_data;
  end
end

always @(posedge clk) begin
  if (reset) begin
    read_pointer <= 3'd0;
    write_pointer <= 3'd0;
    count <= 3'd0;
  end else begin
    if (pop)
      read_pointer <= read_pointer == DEPTH - 1 ? 3'd0 : read_pointer + 3'd1;
    if (push)
      write_pointer <= write_pointer == DEPTH - 1 ? 3'd0 : write_pointer + 3'd1;
    if (push & ~pop)
      count <= count + 3'd1;
    else if (pop & ~push)
      count <= count - 3'd1;
  end
end

// credits
always @(posedge clk) begin
  if (reset) begin
    credits_owed <= 4'd8;
    lret_credit <= 1'b0;
  end else begin
    lret_credit <= head_take | (credits_owed != 4'd0);
    if (~head_take & (credits_owed != 4'd0))
      credits_owed <= credits_owed - 4'd1;
  end
end

endmodule
