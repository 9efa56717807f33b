module ctx_operand_mux #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input [CONTEXTS/8*32-1:0] bank_rs1_data,
  input [CONTEXTS/8*32-1:0] bank_rs2_data,
  input [CW-1:0] read_q_context,
  input [CONTEXTS-1:0] read_q_hot,
  input [4:0] read_q_rs1,
  input [4:0] read_q_rs2,
  input port_wb_valid,
  input [CW-1:0] port_wb_context,
  input [4:0] port_wb_reg,
  input [31:0] port_wb_data,
  output reg [63:0] operand_data
);

localparam BANKS = CONTEXTS / 8;

genvar bank;
genvar position;

// bank decode
// an out-of-range context decodes to no bank and reads as zero
wire [BANKS-1:0] bank_select;

generate
  for (bank = 0; bank < BANKS; bank = bank + 1) begin : decode
    assign bank_select[bank] = |read_q_hot[8*bank+7:8*bank];
  end
endgenerate

wire in_range = |bank_select;
wire rs1_zero = read_q_rs1 == 5'd0;
wire rs2_zero = read_q_rs2 == 5'd0;
wire [BANKS-1:0] rs1_select = bank_select & {BANKS{~rs1_zero}};
wire [BANKS-1:0] rs2_select = bank_select & {BANKS{~rs2_zero}};

// bank select with x0 forcing
wire [31:0] rs1_bank;
wire [31:0] rs2_bank;

generate
  for (position = 0; position < 32; position = position + 1) begin : column
    wire [BANKS-1:0] rs1_bits;
    wire [BANKS-1:0] rs2_bits;

    for (bank = 0; bank < BANKS; bank = bank + 1) begin : gather
      assign rs1_bits[bank] = bank_rs1_data[32*bank + position];
      assign rs2_bits[bank] = bank_rs2_data[32*bank + position];
    end

    assign rs1_bank[position] = |(rs1_bits & rs1_select);
    assign rs2_bank[position] = |(rs2_bits & rs2_select);
  end
endgenerate

// port writeback override
// the port fields arrive late in the cycle, so their compare drives only
// the last mux before the register
wire port_hit = port_wb_valid & (port_wb_context == read_q_context);
wire rs1_override = port_hit & (port_wb_reg == read_q_rs1) & in_range & ~rs1_zero;
wire rs2_override = port_hit & (port_wb_reg == read_q_rs2) & in_range & ~rs2_zero;

always @(posedge clk) begin
  operand_data[31:0] <= rs1_override ? port_wb_data : rs1_bank;
  operand_data[63:32] <= rs2_override ? port_wb_data : rs2_bank;
end

endmodule
