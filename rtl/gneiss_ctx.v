module gneiss_ctx (
  clk,
  rst_n,
  ring_clk,
  ring_rst_n,
  scan_en,
  test_mode,
  scan_in,
  scan_out,
  pipe_issue_valid,
  pipe_issue_ready,
  pipe_issue_context,
  pipe_issue_resume,
  pipe_issue_pc,
  pipe_read_valid,
  pipe_read_ready,
  pipe_read_context,
  pipe_read_rs1,
  pipe_read_rs2,
  pipe_read_rd,
  pipe_read_load,
  pipe_operand_valid,
  pipe_operand_data,
  pipe_operand_miss,
  pipe_wb_valid,
  pipe_wb_ready,
  pipe_wb_context,
  pipe_wb_reg,
  pipe_wb_data,
  pipe_event_valid,
  pipe_event_ready,
  pipe_event_context,
  pipe_event_kind,
  pipe_event_reg,
  pipe_event_pc,
  pipe_event_addr,
  lret_valid,
  lret_tag,
  lret_data,
  lret_credit,
  snoop_valid,
  snoop_addr,
  ring_in_valid,
  ring_in_response,
  ring_in_write,
  ring_in_node,
  ring_in_addr,
  ring_in_data,
  ring_in_error,
  ring_out_valid,
  ring_out_response,
  ring_out_write,
  ring_out_node,
  ring_out_addr,
  ring_out_data,
  ring_out_error
);

  parameter CONTEXTS = 64;
  parameter NODE_ID = 8'h00;

  localparam CW = (CONTEXTS > 128) ? 8 : (CONTEXTS > 64) ? 7 : (CONTEXTS > 32) ? 6 : 5;
  localparam BANKS = CONTEXTS / 8;

  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input test_mode;
  // verilator lint_off UNUSEDSIGNAL
  input [8:0] scan_in;
  // verilator lint_on UNUSEDSIGNAL
  output [8:0] scan_out;

  output pipe_issue_valid;
  input pipe_issue_ready;
  output [CW-1:0] pipe_issue_context;
  output pipe_issue_resume;
  output [31:0] pipe_issue_pc;

  input pipe_read_valid;
  output pipe_read_ready;
  input [CW-1:0] pipe_read_context;
  input [4:0] pipe_read_rs1;
  input [4:0] pipe_read_rs2;
  input [4:0] pipe_read_rd;
  input pipe_read_load;
  output pipe_operand_valid;
  output [63:0] pipe_operand_data;
  output pipe_operand_miss;

  input pipe_wb_valid;
  output pipe_wb_ready;
  input [CW-1:0] pipe_wb_context;
  input [4:0] pipe_wb_reg;
  input [31:0] pipe_wb_data;

  input pipe_event_valid;
  output pipe_event_ready;
  input [CW-1:0] pipe_event_context;
  input [2:0] pipe_event_kind;
  input [4:0] pipe_event_reg;
  input [31:0] pipe_event_pc;
  input [31:0] pipe_event_addr;

  input lret_valid;
  input [CW+4:0] lret_tag;
  input [31:0] lret_data;
  output lret_credit;

  input snoop_valid;
  input [31:0] snoop_addr;

  input ring_in_valid;
  input ring_in_response;
  input ring_in_write;
  input [7:0] ring_in_node;
  input [11:0] ring_in_addr;
  input [31:0] ring_in_data;
  input ring_in_error;
  output ring_out_valid;
  output ring_out_response;
  output ring_out_write;
  output [7:0] ring_out_node;
  output [11:0] ring_out_addr;
  output [31:0] ring_out_data;
  output ring_out_error;

  wire core_reset;
  wire ring_reset;

  // chains are stitched in the layout
  assign scan_out = 9'b0;

  // resets
  ctx_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  ctx_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // readies
  assign pipe_read_ready = ~core_reset;
  assign pipe_wb_ready = ~core_reset;
  assign pipe_event_ready = ~core_reset;

  // Reads, writebacks and returns above CONTEXTS find no bank and no
  // scoreboard row, so only events need the range check.
  wire event_in_range;

  generate
    if (CONTEXTS == (1 << CW)) begin : full_range
      assign event_in_range = 1'b1;
    end else begin : part_range
      localparam [CW-1:0] LIMIT = CONTEXTS[CW-1:0];

      assign event_in_range = pipe_event_context < LIMIT;
    end
  endgenerate

  // pipeline port
  wire read_q_valid;
  wire [CW-1:0] read_q_context;
  wire [CONTEXTS-1:0] read_q_hot;
  wire [4:0] read_q_rs1;
  wire [4:0] read_q_rs2;
  wire [4:0] read_q_rd;
  wire read_q_load;
  wire read_miss;

  wire [BANKS-1:0] wb_q_bank_valid;
  wire [2:0] wb_q_slot;
  wire [4:0] wb_q_reg;
  wire [31:0] wb_q_data;

  wire event_q_valid;
  wire [CW-1:0] event_q_context;
  wire [CONTEXTS-1:0] event_q_hot;
  wire [2:0] event_q_kind;
  wire [4:0] event_q_reg;
  wire [31:0] event_q_pc;
  wire [31:0] event_q_addr;

  wire select_valid;
  wire [CW-1:0] select_context;
  wire select_resume;
  wire issue_skid_valid;
  wire [31:0] park_pc;

  ctx_pipe_port #(.CONTEXTS(CONTEXTS), .CW(CW)) u_pipe_port (
    .clk(clk),
    .reset(core_reset),
    .pipe_read_valid(pipe_read_valid),
    .pipe_read_context(pipe_read_context),
    .pipe_read_rs1(pipe_read_rs1),
    .pipe_read_rs2(pipe_read_rs2),
    .pipe_read_rd(pipe_read_rd),
    .pipe_read_load(pipe_read_load),
    .read_q_valid(read_q_valid),
    .read_q_context(read_q_context),
    .read_q_hot(read_q_hot),
    .read_q_rs1(read_q_rs1),
    .read_q_rs2(read_q_rs2),
    .read_q_rd(read_q_rd),
    .read_q_load(read_q_load),
    .read_miss(read_miss),
    .pipe_operand_valid(pipe_operand_valid),
    .pipe_operand_miss(pipe_operand_miss),
    .pipe_wb_valid(pipe_wb_valid),
    .pipe_wb_context(pipe_wb_context),
    .pipe_wb_reg(pipe_wb_reg),
    .pipe_wb_data(pipe_wb_data),
    .wb_q_bank_valid(wb_q_bank_valid),
    .wb_q_slot(wb_q_slot),
    .wb_q_reg(wb_q_reg),
    .wb_q_data(wb_q_data),
    .pipe_event_valid(pipe_event_valid),
    .pipe_event_context(pipe_event_context),
    .pipe_event_kind(pipe_event_kind),
    .pipe_event_reg(pipe_event_reg),
    .pipe_event_pc(pipe_event_pc),
    .pipe_event_addr(pipe_event_addr),
    .event_in_range(event_in_range),
    .event_q_valid(event_q_valid),
    .event_q_context(event_q_context),
    .event_q_hot(event_q_hot),
    .event_q_kind(event_q_kind),
    .event_q_reg(event_q_reg),
    .event_q_pc(event_q_pc),
    .event_q_addr(event_q_addr),
    .select_valid(select_valid),
    .select_context(select_context),
    .select_resume(select_resume),
    .park_pc(park_pc),
    .skid_valid(issue_skid_valid),
    .pipe_issue_valid(pipe_issue_valid),
    .pipe_issue_ready(pipe_issue_ready),
    .pipe_issue_context(pipe_issue_context),
    .pipe_issue_resume(pipe_issue_resume),
    .pipe_issue_pc(pipe_issue_pc)
  );

  // load returns
  wire head_valid;
  wire [CW+4:0] head_tag;
  wire [CONTEXTS-1:0] head_hot;
  wire [31:0] head_data;
  wire head_take;

  ctx_return_queue #(.CONTEXTS(CONTEXTS), .CW(CW)) u_return_queue (
    .clk(clk),
    .reset(core_reset),
    .lret_valid(lret_valid),
    .lret_tag(lret_tag),
    .lret_data(lret_data),
    .lret_credit(lret_credit),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_hot(head_hot),
    .head_data(head_data),
    .head_take(head_take)
  );

  // scoreboard, monitor, selection
  wire [CONTEXTS-1:0] parked;
  wire [CONTEXTS-1:0] waiting;
  wire [BANKS-1:0] return_room;
  wire [BANKS-1:0] return_write;
  wire park_hold;

  ctx_scoreboard #(.CONTEXTS(CONTEXTS), .CW(CW)) u_scoreboard (
    .clk(clk),
    .reset(core_reset),
    .read_q_valid(read_q_valid),
    .read_q_context(read_q_context),
    .read_q_hot(read_q_hot),
    .read_q_rs1(read_q_rs1),
    .read_q_rs2(read_q_rs2),
    .read_q_rd(read_q_rd),
    .read_q_load(read_q_load),
    .read_miss(read_miss),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_hot(head_hot),
    .head_take(head_take),
    .return_room(return_room),
    .return_write(return_write),
    .event_q_valid(event_q_valid),
    .event_q_context(event_q_context),
    .event_q_hot(event_q_hot),
    .event_q_kind(event_q_kind),
    .event_q_reg(event_q_reg),
    .parked(parked)
  );

  ctx_monitor #(.CONTEXTS(CONTEXTS), .CW(CW)) u_monitor (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .event_q_valid(event_q_valid),
    .event_q_hot(event_q_hot),
    .event_q_kind(event_q_kind),
    .event_q_addr(event_q_addr),
    .waiting(waiting)
  );

  wire cfg_ctrl_write;
  wire [CW-1:0] cfg_ctrl_context;
  wire cfg_ctrl_enable;
  wire [1:0] cfg_ctrl_priority;
  wire [7:0] cfg_ctrl_quota;
  wire [31:0] cfg_ctrl_rdata;

  ctx_select #(.CONTEXTS(CONTEXTS), .CW(CW)) u_select (
    .clk(clk),
    .reset(core_reset),
    .parked(parked),
    .waiting(waiting),
    .hold(park_hold),
    .skid_valid(issue_skid_valid),
    .event_q_valid(event_q_valid),
    .event_q_context(event_q_context),
    .event_q_hot(event_q_hot),
    .event_q_kind(event_q_kind),
    .cfg_ctrl_write(cfg_ctrl_write),
    .cfg_ctrl_context(cfg_ctrl_context),
    .cfg_ctrl_enable(cfg_ctrl_enable),
    .cfg_ctrl_priority(cfg_ctrl_priority),
    .cfg_ctrl_quota(cfg_ctrl_quota),
    .cfg_ctrl_rdata(cfg_ctrl_rdata),
    .select_valid(select_valid),
    .select_context(select_context),
    .select_resume(select_resume)
  );

  // park store
  wire cfg_park_valid;
  wire cfg_park_write;
  wire cfg_park_high;
  wire [CW-1:0] cfg_park_context;
  wire [31:0] cfg_park_wdata;
  wire cfg_park_done;
  wire [31:0] cfg_park_rdata;

  ctx_park_store #(.CONTEXTS(CONTEXTS), .CW(CW)) u_park_store (
    .clk(clk),
    .reset(core_reset),
    .select_valid(select_valid),
    .select_context(select_context),
    .park_pc(park_pc),
    .hold(park_hold),
    .event_q_valid(event_q_valid),
    .event_q_context(event_q_context),
    .event_q_kind(event_q_kind),
    .event_q_pc(event_q_pc),
    .event_q_addr(event_q_addr),
    .cfg_park_valid(cfg_park_valid),
    .cfg_park_write(cfg_park_write),
    .cfg_park_high(cfg_park_high),
    .cfg_park_context(cfg_park_context),
    .cfg_park_wdata(cfg_park_wdata),
    .cfg_park_done(cfg_park_done),
    .cfg_park_rdata(cfg_park_rdata)
  );

  // register file banks
  wire [BANKS*32-1:0] bank_rs1_data;
  wire [BANKS*32-1:0] bank_rs2_data;
  wire read_accept = pipe_read_valid & ~core_reset;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      localparam [CW-4:0] NUMBER = b;

      ctx_rf_bank #(.CW(CW)) u_bank (
        .clk(clk),
        .reset(core_reset),
        .read_enable(read_accept & (pipe_read_context[CW-1:3] == NUMBER)),
        .read_slot(pipe_read_context[2:0]),
        .read_rs1(pipe_read_rs1),
        .read_rs2(pipe_read_rs2),
        .read_rs1_data(bank_rs1_data[32*b+31:32*b]),
        .read_rs2_data(bank_rs2_data[32*b+31:32*b]),
        .wb_valid(wb_q_bank_valid[b]),
        .wb_slot(wb_q_slot),
        .wb_reg(wb_q_reg),
        .wb_data(wb_q_data),
        .ret_valid(return_write[b]),
        .ret_slot(head_tag[7:5]),
        .ret_reg(head_tag[4:0]),
        .ret_data(head_data),
        .ret_room(return_room[b])
      );
    end
  endgenerate

  ctx_operand_mux #(.CONTEXTS(CONTEXTS), .CW(CW)) u_operand_mux (
    .clk(clk),
    .bank_rs1_data(bank_rs1_data),
    .bank_rs2_data(bank_rs2_data),
    .read_q_context(read_q_context),
    .read_q_hot(read_q_hot),
    .read_q_rs1(read_q_rs1),
    .read_q_rs2(read_q_rs2),
    .port_wb_valid(pipe_wb_valid & ~core_reset),
    .port_wb_context(pipe_wb_context),
    .port_wb_reg(pipe_wb_reg),
    .port_wb_data(pipe_wb_data),
    .operand_data(pipe_operand_data)
  );

  // register ring
  wire request;
  wire request_write;
  wire [11:0] request_addr;
  wire [31:0] request_data;
  wire acknowledge;
  wire [31:0] response_data;
  wire response_error;

  ctx_ring_node #(.NODE_ID(NODE_ID)) u_ring_node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_response(ring_in_response),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_error(ring_in_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_response(ring_out_response),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_error(ring_out_error),
    .core_reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  ctx_config #(.CONTEXTS(CONTEXTS), .CW(CW)) u_config (
    .clk(clk),
    .reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_ctrl_write(cfg_ctrl_write),
    .cfg_ctrl_context(cfg_ctrl_context),
    .cfg_ctrl_enable(cfg_ctrl_enable),
    .cfg_ctrl_priority(cfg_ctrl_priority),
    .cfg_ctrl_quota(cfg_ctrl_quota),
    .cfg_ctrl_rdata(cfg_ctrl_rdata),
    .cfg_park_valid(cfg_park_valid),
    .cfg_park_write(cfg_park_write),
    .cfg_park_high(cfg_park_high),
    .cfg_park_context(cfg_park_context),
    .cfg_park_wdata(cfg_park_wdata),
    .cfg_park_done(cfg_park_done),
    .cfg_park_rdata(cfg_park_rdata)
  );

endmodule
