module ctx_rf_bank #(
  parameter CW = 6
) (
  input clk,
  input reset,
  input read_enable,
  input [2:0] read_slot,
  input [4:0] read_rs1,
  input [4:0] read_rs2,
  output [31:0] read_rs1_data,
  output [31:0] read_rs2_data,
  input wb_valid,
  input [2:0] wb_slot,
  input [4:0] wb_reg,
  input [31:0] wb_data,
  input ret_valid,
  input [2:0] ret_slot,
  input [4:0] ret_reg,
  input [31:0] ret_data,
  output reg ret_room
);

genvar entry;
genvar port;

// a tag is {slot, reg}, so tag[7:1] is the macro word and tag[0] the half
wire [7:0] wb_tag = {wb_slot, wb_reg};
wire [7:0] ret_tag = {ret_slot, ret_reg};

// write buffer entries
reg [3:0] entry_valid;
wire [31:0] entry_tag;
wire [127:0] entry_data;
wire [3:0] oldest;
wire [3:0] wb_cancel;
wire [3:0] ret_cancel;
wire [31:0] drain_tag_term;
wire [127:0] drain_data_term;

// lowest free entry
wire [3:0] alloc = ~entry_valid & (entry_valid + 4'd1);

wire drain = ~wb_valid & |entry_valid;

generate
  for (entry = 0; entry < 4; entry = entry + 1) begin : buffer
    reg [7:0] tag;
    reg [31:0] data;
    reg [3:0] newer;

    // the free entry takes the return fields in every cycle, so the late
    // ret_valid only sets its valid bit and stays off the load enables
    always @(posedge clk) begin
      if (alloc[entry]) begin
        tag <= ret_tag;
        data <= ret_data;
      end
    end

    // entries that arrived after this one
    always @(posedge clk) begin
      if (ret_valid)
        newer <= alloc[entry] ? 4'b0000 : newer | alloc;
    end

    wire [3:0] older = entry_valid & ~newer & ~(4'b0001 << entry);

    assign oldest[entry] = entry_valid[entry] & ~|older;
    assign wb_cancel[entry] = wb_valid & (tag == wb_tag);
    assign ret_cancel[entry] = ret_valid & (tag == ret_tag);
    assign entry_tag[8*entry +: 8] = tag;
    assign entry_data[32*entry +: 32] = data;
    assign drain_tag_term[8*entry +: 8] = tag & {8{oldest[entry]}};
    assign drain_data_term[32*entry +: 32] = data & {32{oldest[entry]}};
  end
endgenerate

wire [3:0] drained = oldest & {4{drain}};
wire [3:0] entry_valid_next = (entry_valid & ~wb_cancel & ~ret_cancel & ~drained) | (alloc & {4{ret_valid}});

always @(posedge clk) begin
  if (reset) begin
    entry_valid <= 4'b0000;
    ret_room <= 1'b1;
  end else begin
    entry_valid <= entry_valid_next;
    ret_room <= ~&entry_valid_next;
  end
end

// write port
wire [7:0] drain_tag = drain_tag_term[7:0] | drain_tag_term[15:8] | drain_tag_term[23:16] | drain_tag_term[31:24];
wire [31:0] drain_data = drain_data_term[31:0] | drain_data_term[63:32] | drain_data_term[95:64] | drain_data_term[127:96];

wire write_enable = wb_valid | drain;
wire [7:0] write_tag = wb_valid ? wb_tag : drain_tag;
wire [31:0] write_word = wb_valid ? wb_data : drain_data;
wire [63:0] write_data = {write_word, write_word};
wire [63:0] write_mask = {{32{write_tag[0]}}, {32{~write_tag[0]}}};

// last macro write
// the macros return the old word when a read meets a write of the same
// word on one edge, so the write of cycle k is held for the read in k+1
reg last_valid;
reg [7:0] last_tag;
reg [31:0] last_data;

always @(posedge clk) begin
  if (reset)
    last_valid <= 1'b0;
  else
    last_valid <= write_enable;
end

always @(posedge clk) begin
  last_tag <= write_tag;
  last_data <= write_word;
end

// macros
wire [63:0] rs1_word;
wire [63:0] rs2_word;

ctx_rf_macro u_macro_rs1 (
  .clk(clk),
  .read_enable(read_enable),
  .read_addr({read_slot, read_rs1[4:1]}),
  .read_data(rs1_word),
  .write_enable(write_enable),
  .write_addr(write_tag[7:1]),
  .write_data(write_data),
  .write_mask(write_mask)
);

ctx_rf_macro u_macro_rs2 (
  .clk(clk),
  .read_enable(read_enable),
  .read_addr({read_slot, read_rs2[4:1]}),
  .read_data(rs2_word),
  .write_enable(write_enable),
  .write_addr(write_tag[7:1]),
  .write_data(write_data),
  .write_mask(write_mask)
);

// bypass
// every select below comes from registers, so the macro data passes only
// the final and-or
wire [127:0] macro_word = {rs2_word, rs1_word};
// The bank keeps its own copy of the read fields for the bypass compare,
// loaded only when the bank is read. A shared copy needed a buffer tree of
// some 200 ps, and the bypass of an unread bank is never selected.
reg [2:0] read_q_slot;
reg [9:0] read_q_reg;

always @(posedge clk) begin
  if (read_enable) begin
    read_q_slot <= read_slot;
    read_q_reg <= {read_rs2, read_rs1};
  end
end
wire [63:0] read_data;

generate
  for (port = 0; port < 2; port = port + 1) begin : read_port
    wire [7:0] tag = {read_q_slot, read_q_reg[5*port +: 5]};
    wire [63:0] word = macro_word[64*port +: 64];
    wire [3:0] entry_hit;
    wire [127:0] entry_term;

    for (entry = 0; entry < 4; entry = entry + 1) begin : match
      assign entry_hit[entry] = entry_valid[entry] & (entry_tag[8*entry +: 8] == tag);
      assign entry_term[32*entry +: 32] = entry_data[32*entry +: 32] & {32{entry_hit[entry]}};
    end

    wire [31:0] entry_value = entry_term[31:0] | entry_term[63:32] | entry_term[95:64] | entry_term[127:96];
    wire wb_hit = wb_valid & (wb_tag == tag);
    wire buffer_hit = |entry_hit;
    wire last_hit = last_valid & (last_tag == tag);
    wire macro_hit = ~wb_hit & ~buffer_hit & ~last_hit;
    wire [31:0] bypass_value = wb_hit ? wb_data : buffer_hit ? entry_value : last_hit ? last_data : 32'b0;
    wire [31:0] low_half = word[31:0] & {32{macro_hit & ~tag[0]}};
    wire [31:0] high_half = word[63:32] & {32{macro_hit & tag[0]}};

    assign read_data[32*port +: 32] = low_half | high_half | bypass_value;
  end
endgenerate

assign read_rs1_data = read_data[31:0];
assign read_rs2_data = read_data[63:32];

endmodule
