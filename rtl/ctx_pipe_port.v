module ctx_pipe_port #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,

  input pipe_read_valid,
  input [CW-1:0] pipe_read_context,
  input [4:0] pipe_read_rs1,
  input [4:0] pipe_read_rs2,
  input [4:0] pipe_read_rd,
  input pipe_read_load,
  output reg read_q_valid,
  output reg [CW-1:0] read_q_context,
  output reg [CONTEXTS-1:0] read_q_hot,
  output reg [4:0] read_q_rs1,
  output reg [4:0] read_q_rs2,
  output reg [4:0] read_q_rd,
  output reg read_q_load,
  input read_miss,
  output pipe_operand_valid,
  output reg pipe_operand_miss,

  input pipe_wb_valid,
  input [CW-1:0] pipe_wb_context,
  input [4:0] pipe_wb_reg,
  input [31:0] pipe_wb_data,
  output reg [CONTEXTS/8-1:0] wb_q_bank_valid,
  output reg [2:0] wb_q_slot,
  output reg [4:0] wb_q_reg,
  output reg [31:0] wb_q_data,

  input pipe_event_valid,
  input [CW-1:0] pipe_event_context,
  input [2:0] pipe_event_kind,
  input [4:0] pipe_event_reg,
  input [31:0] pipe_event_pc,
  input [31:0] pipe_event_addr,
  input event_in_range,
  output reg event_q_valid,
  output reg [CW-1:0] event_q_context,
  output reg [CONTEXTS-1:0] event_q_hot,
  output reg [2:0] event_q_kind,
  output reg [4:0] event_q_reg,
  output reg [31:0] event_q_pc,
  output reg [31:0] event_q_addr,

  input select_valid,
  input [CW-1:0] select_context,
  input select_resume,
  input [31:0] park_pc,
  output reg skid_valid,
  output pipe_issue_valid,
  input pipe_issue_ready,
  output reg [CW-1:0] pipe_issue_context,
  output reg pipe_issue_resume,
  output [31:0] pipe_issue_pc
);

  localparam BANKS = CONTEXTS / 8;

  // read
  always @(posedge clk) begin
    if (reset) begin
      read_q_valid <= 1'b0;
    end else begin
      read_q_valid <= pipe_read_valid;
    end
  end

  // The read and event contexts are also kept one-hot, so that the
  // per-context logic behind them sees a flop of its own instead of a
  // decoder behind a buffered fanout. Out-of-range contexts decode to zero.
  genvar row;
  generate
    for (row = 0; row < CONTEXTS; row = row + 1) begin : hot
      localparam [CW-1:0] NUMBER = row;

      always @(posedge clk) begin
        read_q_hot[row] <= pipe_read_context == NUMBER;
        event_q_hot[row] <= pipe_event_context == NUMBER;
      end
    end
  endgenerate

  always @(posedge clk) begin
    read_q_context <= pipe_read_context;
    read_q_rs1 <= pipe_read_rs1;
    read_q_rs2 <= pipe_read_rs2;
    read_q_rd <= pipe_read_rd;
    read_q_load <= pipe_read_load;
  end

  // operand status
  reg operand_valid;

  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      pipe_operand_miss <= 1'b0;
    end else begin
      operand_valid <= read_q_valid;
      pipe_operand_miss <= read_miss;
    end
  end

  // writeback
  wire wb_write = pipe_wb_valid & (pipe_wb_reg != 5'd0);

  wire [BANKS-1:0] wb_bank;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : wb_decode
      localparam [CW-4:0] NUMBER = b;

      assign wb_bank[b] = pipe_wb_context[CW-1:3] == NUMBER;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      wb_q_bank_valid <= {BANKS{1'b0}};
    end else begin
      wb_q_bank_valid <= wb_bank & {BANKS{wb_write}};
    end
  end

  always @(posedge clk) begin
    wb_q_slot <= pipe_wb_context[2:0];
    wb_q_reg <= pipe_wb_reg;
    wb_q_data <= pipe_wb_data;
  end

  // event
  always @(posedge clk) begin
    if (reset) begin
      event_q_valid <= 1'b0;
    end else begin
      event_q_valid <= pipe_event_valid & event_in_range;
    end
  end

  always @(posedge clk) begin
    event_q_context <= pipe_event_context;
    event_q_kind <= pipe_event_kind;
    event_q_reg <= pipe_event_reg;
    event_q_pc <= pipe_event_pc;
    event_q_addr <= pipe_event_addr;
  end

  // issue offer and skid
  // The park store output is only good in the cycle after the selection read,
  // so an offer or skid entry that is still waiting then captures it.
  reg offer_valid;
  reg offer_live;
  reg [31:0] offer_pc;
  reg skid_live;
  reg [CW-1:0] skid_context;
  reg skid_resume;
  reg [31:0] skid_pc;

  wire offer_free = ~offer_valid | pipe_issue_ready;

  always @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      pipe_issue_context <= {CW{1'b0}};
      pipe_issue_resume <= 1'b0;
      offer_live <= 1'b0;
    end else if (offer_free) begin
      if (skid_valid) begin
        offer_valid <= 1'b1;
        pipe_issue_context <= skid_context;
        pipe_issue_resume <= skid_resume;
        offer_live <= 1'b0;
      end else begin
        offer_valid <= select_valid;
        pipe_issue_context <= select_context;
        pipe_issue_resume <= select_resume;
        offer_live <= select_valid;
      end
    end else begin
      offer_live <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (offer_free & skid_valid) begin
      offer_pc <= skid_live ? park_pc : skid_pc;
    end else if (~offer_free & offer_live) begin
      offer_pc <= park_pc;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_live <= 1'b0;
    end else if (offer_free) begin
      skid_valid <= 1'b0;
      skid_live <= 1'b0;
    end else if (select_valid) begin
      skid_valid <= 1'b1;
      skid_live <= 1'b1;
    end else begin
      skid_live <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (~offer_free & select_valid) begin
      skid_context <= select_context;
      skid_resume <= select_resume;
    end
  end

  always @(posedge clk) begin
    if (skid_live) begin
      skid_pc <= park_pc;
    end
  end

  assign pipe_issue_pc = offer_live ? park_pc : offer_pc;

  // The reset is asserted asynchronously, so the valids are masked with it
  // to keep them low in the cycle before the registers clear.
  assign pipe_issue_valid = offer_valid & ~reset;
  assign pipe_operand_valid = operand_valid & ~reset;

endmodule
