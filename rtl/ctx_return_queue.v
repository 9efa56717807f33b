module ctx_return_queue #(
  parameter CONTEXTS = 64,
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
  output reg [CONTEXTS-1:0] head_hot,
  output reg [31:0] head_data,
  input head_take
);

// the head register and the store together hold the eight returns that
// the credits allow
localparam DEPTH = 7;
localparam TAG_WIDTH = CW + 5;

wire [TAG_WIDTH*DEPTH-1:0] store_tag;
wire [32*DEPTH-1:0] store_data;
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

// The head's context is also kept one-hot, so that the scoreboard looks the
// head up with an AND-OR instead of a 64-way mux behind a buffered select.
// Out-of-range contexts decode to zero.
wire [CW-1:0] next_context = pop ? store_tag[TAG_WIDTH*read_pointer+5 +: CW] : lret_tag[CW+4:5];

genvar row;
generate
  for (row = 0; row < CONTEXTS; row = row + 1) begin : hot
    localparam [CW-1:0] NUMBER = row;

    always @(posedge clk) begin
      if (head_free)
        head_hot[row] <= next_context == NUMBER;
    end
  end
endgenerate

// store
// the free entry at the write pointer takes the pins in every cycle, so
// lret_valid only moves the pointer and stays off the load enables
genvar entry;
generate
  for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
    reg [TAG_WIDTH-1:0] tag;
    reg [31:0] data;

    always @(posedge clk) begin
      if (~store_full & (write_pointer == entry)) begin
        tag <= lret_tag;
        data <= lret_data;
      end
    end

    assign store_tag[TAG_WIDTH*entry +: TAG_WIDTH] = tag;
    assign store_data[32*entry +: 32] = data;
  end
endgenerate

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
// The eight credits after a reset start in cycle 32, so that a sender whose
// own reset synchronizer releases some cycles later still sees every pulse.
reg [4:0] credit_wait;
wire credits_open = &credit_wait;
wire grant = credits_open & (credits_owed != 4'd0);

always @(posedge clk) begin
  if (reset) begin
    credit_wait <= 5'd0;
    credits_owed <= 4'd8;
    lret_credit <= 1'b0;
  end else begin
    if (~credits_open)
      credit_wait <= credit_wait + 5'd1;
    lret_credit <= head_take | grant;
    if (~head_take & grant)
      credits_owed <= credits_owed - 4'd1;
  end
end

endmodule
