`timescale 1ns/1ps

module gneiss_ctx_tb;

  localparam int CONTEXTS = 64;
  localparam int CW = 6;
  localparam logic [7:0] NODE_ID = 8'h00;
  localparam int LOAD = 0;
  localparam int MISS = 1;
  localparam int CANCEL = 2;
  localparam int ARM = 3;
  localparam int WAIT = 4;
  localparam int YIELD = 5;
  localparam int STOP = 6;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  longint now = 0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    #1.0;
    forever begin
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
      #(low_ps / 1000.0);
    end
  end

  // ring clock runs at 10 ns with an unrelated phase
  initial begin
    #3.217;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  // ports
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  wire [8:0] scan_out;
  wire pipe_issue_valid;
  logic pipe_issue_ready = 0;
  wire [CW-1:0] pipe_issue_context;
  wire pipe_issue_resume;
  wire [31:0] pipe_issue_pc;
  logic pipe_read_valid = 0;
  wire pipe_read_ready;
  logic [CW-1:0] pipe_read_context = 0;
  logic [4:0] pipe_read_rs1 = 0;
  logic [4:0] pipe_read_rs2 = 0;
  logic [4:0] pipe_read_rd = 0;
  logic pipe_read_load = 0;
  wire pipe_operand_valid;
  wire [63:0] pipe_operand_data;
  wire pipe_operand_miss;
  logic pipe_wb_valid = 0;
  wire pipe_wb_ready;
  logic [CW-1:0] pipe_wb_context = 0;
  logic [4:0] pipe_wb_reg = 0;
  logic [31:0] pipe_wb_data = 0;
  logic pipe_event_valid = 0;
  wire pipe_event_ready;
  logic [CW-1:0] pipe_event_context = 0;
  logic [2:0] pipe_event_kind = 7;
  logic [4:0] pipe_event_reg = 0;
  logic [31:0] pipe_event_pc = 0;
  logic [31:0] pipe_event_addr = 0;
  logic lret_valid = 0;
  logic [CW+4:0] lret_tag = 0;
  logic [31:0] lret_data = 0;
  wire lret_credit;
  logic snoop_valid = 0;
  logic [31:0] snoop_addr = 0;
  logic ring_in_valid = 0;
  logic ring_in_response = 0;
  logic ring_in_write = 0;
  logic [7:0] ring_in_node = 0;
  logic [11:0] ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_in_error = 0;
  wire ring_out_valid;
  wire ring_out_response;
  wire ring_out_write;
  wire [7:0] ring_out_node;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_error;

  gneiss_ctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_issue_valid(pipe_issue_valid),
    .pipe_issue_ready(pipe_issue_ready),
    .pipe_issue_context(pipe_issue_context),
    .pipe_issue_resume(pipe_issue_resume),
    .pipe_issue_pc(pipe_issue_pc),
    .pipe_read_valid(pipe_read_valid),
    .pipe_read_ready(pipe_read_ready),
    .pipe_read_context(pipe_read_context),
    .pipe_read_rs1(pipe_read_rs1),
    .pipe_read_rs2(pipe_read_rs2),
    .pipe_read_rd(pipe_read_rd),
    .pipe_read_load(pipe_read_load),
    .pipe_operand_valid(pipe_operand_valid),
    .pipe_operand_data(pipe_operand_data),
    .pipe_operand_miss(pipe_operand_miss),
    .pipe_wb_valid(pipe_wb_valid),
    .pipe_wb_ready(pipe_wb_ready),
    .pipe_wb_context(pipe_wb_context),
    .pipe_wb_reg(pipe_wb_reg),
    .pipe_wb_data(pipe_wb_data),
    .pipe_event_valid(pipe_event_valid),
    .pipe_event_ready(pipe_event_ready),
    .pipe_event_context(pipe_event_context),
    .pipe_event_kind(pipe_event_kind),
    .pipe_event_reg(pipe_event_reg),
    .pipe_event_pc(pipe_event_pc),
    .pipe_event_addr(pipe_event_addr),
    .lret_valid(lret_valid),
    .lret_tag(lret_tag),
    .lret_data(lret_data),
    .lret_credit(lret_credit),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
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
    .ring_out_error(ring_out_error)
  );

  ctx_ref_model model (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pipe_issue_valid(pipe_issue_valid),
    .pipe_issue_ready(pipe_issue_ready),
    .pipe_issue_context(pipe_issue_context),
    .pipe_issue_resume(pipe_issue_resume),
    .pipe_issue_pc(pipe_issue_pc),
    .pipe_read_valid(pipe_read_valid),
    .pipe_read_ready(pipe_read_ready),
    .pipe_read_context(pipe_read_context),
    .pipe_read_rs1(pipe_read_rs1),
    .pipe_read_rs2(pipe_read_rs2),
    .pipe_read_rd(pipe_read_rd),
    .pipe_read_load(pipe_read_load),
    .pipe_operand_valid(pipe_operand_valid),
    .pipe_operand_data(pipe_operand_data),
    .pipe_operand_miss(pipe_operand_miss),
    .pipe_wb_valid(pipe_wb_valid),
    .pipe_wb_ready(pipe_wb_ready),
    .pipe_wb_context(pipe_wb_context),
    .pipe_wb_reg(pipe_wb_reg),
    .pipe_wb_data(pipe_wb_data),
    .pipe_event_valid(pipe_event_valid),
    .pipe_event_ready(pipe_event_ready),
    .pipe_event_context(pipe_event_context),
    .pipe_event_kind(pipe_event_kind),
    .pipe_event_reg(pipe_event_reg),
    .pipe_event_pc(pipe_event_pc),
    .pipe_event_addr(pipe_event_addr),
    .lret_valid(lret_valid),
    .lret_tag(lret_tag),
    .lret_data(lret_data),
    .lret_credit(lret_credit),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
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
    .ring_out_error(ring_out_error)
  );

  // bench failures outside the model
  int bench_errors = 0;
  int checks = 0;

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      bench_errors++;
      if (bench_errors <= 40)
        $display("CHECK FAILED cycle %0d: %s", now, message);
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 1000) < percent * 10;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'($urandom % 1000) < permille;
  endfunction

  // transfer queues
  typedef struct {
    longint at;
    int context_number;
    int rs1;
    int rs2;
    int rd;
    bit load;
    bit generated;
    bit scripted;
    int epoch;
    logic [31:0] pc;
  } read_item_t;

  // scripted instructions at chosen PCs, the rest is random
  typedef struct {
    int rs1;
    int rs2;
    int rd;
    bit load;
    bit park;
    int return_delay;
    logic [31:0] return_data;
  } instruction_t;

  localparam int RETIRED = 0;
  localparam int MISSED = 1;
  localparam int CANCELLED = 2;

  typedef struct {
    int context_number;
    logic [31:0] pc;
    longint read_cycle;
    int outcome;
    bit miss;
    logic [63:0] operands;
  } script_record_t;

  instruction_t program_text [longint];
  script_record_t script_log [$];

  function automatic longint program_key(int c, logic [31:0] pc);
    return (longint'(c) << 32) | longint'(pc);
  endfunction

  typedef struct {
    longint at;
    int context_number;
    int register_number;
    logic [31:0] data;
  } register_item_t;

  typedef struct {
    longint at;
    int context_number;
    int kind;
    int register_number;
    logic [31:0] pc;
    logic [31:0] address;
  } event_item_t;

  read_item_t read_queue [$];
  register_item_t writeback_queue [$];
  event_item_t event_queue [$];
  register_item_t return_queue [$];
  register_item_t snoop_queue [$];

  // pipeline stand-in
  bit auto_read = 0;
  int ready_percent = 100;
  bit hold_ready_low = 0;
  int fixed_rs1 [CONTEXTS];
  int sender_credits = 0;
  int sender_delay = 31;
  bit sender_live = 0;
  longint credit_cycles [$];
  longint credit_pulses = 0;
  longint returns_sent = 0;
  longint issue_count = 0;
  longint first_credit_cycle = -1;
  longint ready_rise_cycle = -1;
  bit ready_seen_low = 0;
  longint last_return_cycle = -1;
  bit core_pin_was_high = 0;
  longint workload_window = 0;

  int epoch [CONTEXTS];
  bit awaiting_resume [CONTEXTS];
  logic [31:0] expected_resume_pc [CONTEXTS];
  bit expected_pc_known [CONTEXTS];
  int events_taken [CONTEXTS][8];
  longint last_event_cycle [CONTEXTS];
  logic [31:0] program_pc [CONTEXTS];
  int profile [CONTEXTS];
  bit bench_armed [CONTEXTS];
  logic [31:0] bench_arm_address [CONTEXTS];
  bit bench_waiting [CONTEXTS];
  bit bench_stopped [CONTEXTS];
  longint stopped_at [CONTEXTS];

  read_item_t inflight [8];
  longint inflight_cycle [8];

  // logs for directed checks
  localparam int LOG = 8192;
  longint issue_log_cycle [LOG];
  int issue_log_context [LOG];
  bit issue_log_resume [LOG];
  logic [31:0] issue_log_pc [LOG];
  longint operand_log_cycle [LOG];
  bit operand_log_miss [LOG];
  logic [63:0] operand_log_data [LOG];
  longint read_log_cycle [LOG];
  longint event_log_cycle [LOG];
  longint return_log_cycle [LOG];

  function automatic bit park_queued(int c);
    foreach (event_queue[i])
      if (event_queue[i].context_number == c && (event_queue[i].kind == LOAD || event_queue[i].kind == MISS ||
          event_queue[i].kind == WAIT || event_queue[i].kind == STOP))
        return 1;
    return 0;
  endfunction

  function automatic bit issued(int c, longint t);
    return issue_log_cycle[t % LOG] == t && issue_log_context[t % LOG] == c;
  endfunction

  function automatic int count_issues(int c, longint first, longint last);
    int total;
    total = 0;
    for (longint t = first; t <= last; t++)
      if (issued(c, t))
        total++;
    return total;
  endfunction

  function automatic longint first_issue(int c, longint first, longint last);
    for (longint t = first; t <= last; t++)
      if (issued(c, t))
        return t;
    return -1;
  endfunction

  // pushes for directed code, called at a falling edge
  task automatic push_read(longint at, int c, int rs1, int rs2, int rd, bit load);
    read_item_t item;
    item.at = at;
    item.context_number = c;
    item.rs1 = rs1;
    item.rs2 = rs2;
    item.rd = rd;
    item.load = load;
    item.generated = 0;
    item.scripted = 0;
    item.epoch = 0;
    item.pc = 0;
    read_queue.push_back(item);
  endtask

  task automatic push_writeback(longint at, int c, int r, logic [31:0] data);
    register_item_t item;
    item.at = at;
    item.context_number = c;
    item.register_number = r;
    item.data = data;
    writeback_queue.push_back(item);
  endtask

  task automatic push_event(longint at, int c, int kind, int r, logic [31:0] pc, logic [31:0] address);
    event_item_t item;
    item.at = at;
    item.context_number = c;
    item.kind = kind;
    item.register_number = r;
    item.pc = pc;
    item.address = address;

    // the pipeline cancels younger instructions and waits for the resume issue
    if (kind == LOAD || kind == MISS || kind == WAIT || kind == STOP) begin
      awaiting_resume[c] = 1;
      expected_resume_pc[c] = pc;
      expected_pc_known[c] = 1;
      epoch[c]++;
    end
    event_queue.push_back(item);
  endtask

  task automatic push_return(longint at, int c, int r, logic [31:0] data);
    register_item_t item;
    int position;
    item.at = at;
    item.context_number = c;
    item.register_number = r;
    item.data = data;
    position = return_queue.size();
    while (position > 0 && return_queue[position - 1].at > at)
      position--;
    return_queue.insert(position, item);
  endtask

  task automatic push_snoop(longint at, logic [31:0] address);
    register_item_t item;
    item.at = at;
    item.context_number = 0;
    item.register_number = 0;
    item.data = address;
    snoop_queue.push_back(item);
  endtask

  // random program
  task automatic generate_read(int c, longint at);
    read_item_t item;
    int kind;
    longint key;
    item.at = at;
    item.context_number = c;
    item.generated = 1;
    item.scripted = 0;
    item.epoch = epoch[c];
    item.pc = program_pc[c];
    program_pc[c] = program_pc[c] + 4;
    item.rs1 = random_range(0, 31);
    item.rs2 = chance(30) ? 0 : random_range(1, 31);
    item.rd = random_range(1, 31);
    item.load = 0;
    kind = random_range(0, 99);
    if (profile[c] == 0) begin
      item.rs1 = random_range(24, 31);
      item.rs2 = random_range(24, 31);
      item.rd = random_range(24, 31);
    end else if (kind < 10 + 6 * profile[c]) begin
      item.load = 1;
      item.rd = random_range(1, 12);
    end else if (kind < 15 + 6 * profile[c]) begin
      item.rd = 0;
    end
    if (fixed_rs1[c] >= 0) begin
      item.rs1 = fixed_rs1[c];
      item.rs2 = 0;
      item.rd = 0;
      item.load = 0;
    end
    key = program_key(c, item.pc);
    if (program_text.exists(key)) begin
      item.scripted = 1;
      item.rs1 = program_text[key].rs1;
      item.rs2 = program_text[key].rs2;
      item.rd = program_text[key].rd;
      item.load = program_text[key].load;
    end
    read_queue.push_back(item);
  endtask

  function automatic void log_script(read_item_t item, longint t, int outcome);
    script_record_t record;
    record.context_number = item.context_number;
    record.pc = item.pc;
    record.read_cycle = t - 2;
    record.outcome = outcome;
    record.miss = pipe_operand_miss;
    record.operands = pipe_operand_data;
    script_log.push_back(record);
  endfunction

  // a scripted instruction adds its operands, and a scripted load parks when told
  task automatic retire_scripted(read_item_t item, longint t);
    instruction_t instruction;
    int c;
    c = item.context_number;
    instruction = program_text[program_key(c, item.pc)];
    log_script(item, t, RETIRED);
    if (item.load) begin
      if (item.rd == 0)
        return;
      push_return(t + instruction.return_delay, c, item.rd, instruction.return_data);
      if (instruction.park) begin
        epoch[c]++;
        program_pc[c] = item.pc + 4;
        push_event(t + 1, c, LOAD, item.rd, item.pc + 4, 32'h4000_0000 + c * 64 + item.rd);
      end
      return;
    end
    if (item.rd != 0)
      push_writeback(t + 1, c, item.rd, pipe_operand_data[31:0] + pipe_operand_data[63:32]);
  endtask

  task automatic retire(read_item_t item, bit miss, longint t);
    int c;
    int missed_register;
    c = item.context_number;
    if (item.epoch != epoch[c]) begin
      if (item.scripted)
        log_script(item, t, CANCELLED);
      if (item.load && !miss && item.rd != 0)
        push_event(t + 1, c, CANCEL, item.rd, 0, 0);
      return;
    end
    if (miss && item.scripted)
      log_script(item, t, MISSED);
    if (miss) begin
      missed_register = item.rd;
      if (item.rs2 != 0 && model.outstanding[c][item.rs2])
        missed_register = item.rs2;
      if (item.rs1 != 0 && model.outstanding[c][item.rs1])
        missed_register = item.rs1;
      epoch[c]++;
      program_pc[c] = item.pc;
      push_event(t + 1, c, MISS, missed_register, item.pc, 32'h8000_0000 | (item.pc << 2));
      return;
    end
    if (item.scripted) begin
      retire_scripted(item, t);
      return;
    end
    if (item.load) begin
      if (item.rd == 0)
        return;
      if (chance(3)) begin
        push_event(t + 1, c, CANCEL, item.rd, 0, 0);
        return;
      end
      push_return(t + random_range(2, chance(5) ? 120 : 40), c, item.rd, $urandom);
      if (chance(20 + 15 * profile[c])) begin
        epoch[c]++;
        program_pc[c] = item.pc + 4;
        push_event(t + 1, c, LOAD, item.rd, item.pc + 4, 32'h4000_0000 + c * 64 + item.rd);
      end
      return;
    end
    if (item.rd != 0)
      push_writeback(t + 1, c, item.rd, $urandom);
    if (profile[c] == 0)
      return;
    if (profile[c] == 2 && chance_permille(25)) begin
      bench_armed[c] = 1;
      bench_arm_address[c] = 32'h0010_0000 + 64 * random_range(0, 23);
      push_event(t + 1, c, ARM, 0, 0, bench_arm_address[c]);
    end else if (profile[c] == 2 && bench_armed[c] && chance_permille(20)) begin
      epoch[c]++;
      program_pc[c] = item.pc + 4;
      bench_waiting[c] = 1;
      push_event(t + 1, c, WAIT, 0, item.pc + 4, bench_arm_address[c]);
    end else if (chance_permille(8)) begin
      push_event(t + 1, c, YIELD, 0, 0, 0);
    end else if (profile[c] == 3 && chance_permille(3) && !bench_stopped[c]) begin
      epoch[c]++;
      program_pc[c] = item.pc + 4;
      bench_stopped[c] = 1;
      stopped_at[c] = t;
      push_event(t + 1, c, STOP, 0, item.pc + 4, 32'hdead_0000 + c);
    end
  endtask

  // port driver and pipeline stand-in
  always @(posedge clk) begin
    longint t;
    int slot;
    t = now;
    slot = t % LOG;

    // transfers of cycle t
    // before the first reset acts the block holds whatever state it powered up in
    if (pipe_read_ready === 1'b1 && ready_rise_cycle < 0 && ready_seen_low)
      ready_rise_cycle = t;
    if (pipe_read_ready !== 1'b1) begin
      ready_rise_cycle = -1;
      ready_seen_low = 1;
    end

    // the sender leaves its own reset sender_delay cycles after the block
    if (rst_n !== 1'b1) begin
      sender_credits = 0;
      sender_live = 0;
    end else if (!sender_live && ready_rise_cycle >= 0 && t >= ready_rise_cycle + sender_delay) begin
      sender_live = 1;
    end
    if (lret_credit === 1'b1 && ready_rise_cycle >= 0)
      credit_cycles.push_back(t - ready_rise_cycle);
    if (lret_credit === 1'b1 && sender_live) begin
      sender_credits++;
      credit_pulses++;
      if (first_credit_cycle < 0)
        first_credit_cycle = t;
    end

    if (pipe_issue_valid === 1'b1 && pipe_issue_ready === 1'b1) begin
      int c;
      c = pipe_issue_context;
      issue_count++;
      issue_log_cycle[slot] = t;
      issue_log_context[slot] = c;
      issue_log_resume[slot] = pipe_issue_resume;
      issue_log_pc[slot] = pipe_issue_pc;

      // the resume issue for an event comes from a selection that saw the event
      if (pipe_issue_resume && awaiting_resume[c] && !park_queued(c) && t >= last_event_cycle[c] + 3) begin
        if (expected_pc_known[c])
          expect_true(pipe_issue_pc == expected_resume_pc[c],
            $sformatf("context %0d resumed at %h, its last event gave %h", c, pipe_issue_pc, expected_resume_pc[c]));
        awaiting_resume[c] = 0;
      end
      if (auto_read && !awaiting_resume[c]) begin
        if (pipe_issue_resume)
          program_pc[c] = pipe_issue_pc;
        generate_read(c, t + 1);
      end
    end
    if (pipe_read_valid === 1'b1 && pipe_read_ready === 1'b1) begin
      inflight[t % 8] = read_queue[0];
      inflight_cycle[t % 8] = t;
      read_log_cycle[slot] = t;
      void'(read_queue.pop_front());
    end
    if (pipe_wb_valid === 1'b1 && pipe_wb_ready === 1'b1)
      void'(writeback_queue.pop_front());
    if (pipe_event_valid === 1'b1 && pipe_event_ready === 1'b1) begin
      int c;
      c = event_queue[0].context_number;
      events_taken[c][event_queue[0].kind]++;
      if (event_queue[0].kind == LOAD || event_queue[0].kind == MISS || event_queue[0].kind == WAIT ||
          event_queue[0].kind == STOP) begin
        last_event_cycle[c] = t;
      end
      event_log_cycle[slot] = t;
      void'(event_queue.pop_front());
    end
    if (lret_valid === 1'b1)
      return_log_cycle[slot] = t;
    if (pipe_operand_valid === 1'b1) begin
      operand_log_cycle[slot] = t;
      operand_log_miss[slot] = pipe_operand_miss;
      operand_log_data[slot] = pipe_operand_data;
      if (inflight_cycle[(t - 2) % 8] == t - 2 && inflight[(t - 2) % 8].generated)
        retire(inflight[(t - 2) % 8], pipe_operand_miss, t);
    end
    if (rst_n !== 1'b1 && core_pin_was_high) begin
      return_queue.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        epoch[c]++;
        awaiting_resume[c] = 1;
        expected_pc_known[c] = 0;
      end
      first_credit_cycle = -1;
      credit_cycles.delete();
    end
    core_pin_was_high = rst_n === 1'b1;

    // drive cycle t + 1
    if (read_queue.size() > 0 && read_queue[0].at <= t + 1) begin
      pipe_read_valid <= 1;
      pipe_read_context <= read_queue[0].context_number;
      pipe_read_rs1 <= read_queue[0].rs1;
      pipe_read_rs2 <= read_queue[0].rs2;
      pipe_read_rd <= read_queue[0].rd;
      pipe_read_load <= read_queue[0].load;
    end else begin
      pipe_read_valid <= 0;
      pipe_read_rs1 <= $urandom;
      pipe_read_load <= $urandom;
    end
    if (writeback_queue.size() > 0 && writeback_queue[0].at <= t + 1) begin
      pipe_wb_valid <= 1;
      pipe_wb_context <= writeback_queue[0].context_number;
      pipe_wb_reg <= writeback_queue[0].register_number;
      pipe_wb_data <= writeback_queue[0].data;
    end else begin
      pipe_wb_valid <= 0;
      pipe_wb_data <= $urandom;
    end
    if (event_queue.size() > 0 && event_queue[0].at <= t + 1) begin
      pipe_event_valid <= 1;
      pipe_event_context <= event_queue[0].context_number;
      pipe_event_kind <= event_queue[0].kind;
      pipe_event_reg <= event_queue[0].register_number;
      pipe_event_pc <= event_queue[0].pc;
      pipe_event_addr <= event_queue[0].address;
    end else begin
      pipe_event_valid <= 0;
      pipe_event_kind <= $urandom;
    end
    lret_valid <= 0;
    if (return_queue.size() > 0 && return_queue[0].at <= t + 1 && sender_credits > 0 && rst_n === 1'b1) begin
      lret_valid <= 1;
      lret_tag <= {return_queue[0].context_number[CW-1:0], return_queue[0].register_number[4:0]};
      lret_data <= return_queue[0].data;
      sender_credits--;
      returns_sent++;
      last_return_cycle = t + 1;
      void'(return_queue.pop_front());
    end
    if (snoop_queue.size() > 0 && snoop_queue[0].at <= t + 1) begin
      snoop_valid <= 1;
      snoop_addr <= snoop_queue[0].data;
      void'(snoop_queue.pop_front());
    end else begin
      snoop_valid <= 0;
    end
    if (hold_ready_low)
      pipe_issue_ready <= 0;
    else if (ready_percent >= 100)
      pipe_issue_ready <= 1;
    else
      pipe_issue_ready <= chance(ready_percent);
    now <= t + 1;
  end

  // ring driver
  typedef struct packed {
    bit valid;
    bit response;
    bit write;
    logic [7:0] node;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
  } frame_t;

  frame_t ring_slots [$];
  frame_t ring_answers [$];
  int background_percent = 25;
  longint ring_now = 0;
  realtime request_edge = 0.0;

  function automatic frame_t background_frame();
    frame_t frame;
    frame.valid = 1;
    frame.response = $urandom % 2;
    frame.write = $urandom % 2;
    frame.node = 8'(random_range(1, 255));
    frame.address = $urandom;
    frame.data = $urandom;
    frame.error = frame.response ? ($urandom % 2) : 0;
    return frame;
  endfunction

  always @(posedge ring_clk) begin
    frame_t frame;
    if (ring_out_valid === 1'b1 && ring_out_response === 1'b1 && ring_out_node === NODE_ID) begin
      frame.valid = 1;
      frame.response = 1;
      frame.write = ring_out_write;
      frame.node = ring_out_node;
      frame.address = ring_out_addr;
      frame.data = ring_out_data;
      frame.error = ring_out_error;
      ring_answers.push_back(frame);
    end
    if (ring_slots.size() > 0) begin
      frame = ring_slots.pop_front();
      if (frame.valid && !frame.response && frame.node == NODE_ID)
        request_edge = $realtime;
    end else if (chance(background_percent)) begin
      frame = background_frame();
    end else begin
      frame = '0;
      frame.data = $urandom;
    end
    ring_in_valid <= frame.valid;
    ring_in_response <= frame.response;
    ring_in_write <= frame.write;
    ring_in_node <= frame.node;
    ring_in_addr <= frame.address;
    ring_in_data <= frame.data;
    ring_in_error <= frame.error;
    ring_now <= ring_now + 1;
  end

  function automatic frame_t passing_frame();
    frame_t frame;
    frame = background_frame();
    frame.response = 0;
    frame.node = 8'h5a;
    return frame;
  endfunction

  function automatic frame_t request_frame(bit write, logic [11:0] address, logic [31:0] data);
    frame_t frame;
    frame.valid = 1;
    frame.response = 0;
    frame.write = write;
    frame.node = NODE_ID;
    frame.address = address;
    frame.data = data;
    frame.error = 0;
    return frame;
  endfunction

  task automatic wait_answer(bit write, logic [11:0] address, output logic [31:0] data, output bit error, output bit found);
    found = 0;
    for (int waited = 0; waited < 300 && !found; waited++) begin
      for (int i = 0; i < ring_answers.size() && !found; i++) begin
        if (ring_answers[i].address == address && ring_answers[i].write == write) begin
          data = ring_answers[i].data;
          error = ring_answers[i].error;
          ring_answers.delete(i);
          found = 1;
        end
      end
      if (!found)
        @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                             output bit error, input bit retry = 1);
    bit found;
    if (write && address[11:8] == 4'h2 && address[7:0] < CONTEXTS)
      expected_pc_known[address[7:0]] = 0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      @(negedge ring_clk);
      ring_slots.push_back(request_frame(write, address, data));
      wait_answer(write, address, read_data, error, found);
      if (!found) begin
        expect_true(0, $sformatf("no ring answer for address %h", address));
        return;
      end
      if (!error || !retry)
        break;
      repeat (random_range(1, 6)) @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    ring_access(1, address, data, read_data, error);
    expect_true(!error, $sformatf("ring write of %h to %h answered with error", data, address));
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ring_access(0, address, 0, data, error);
    expect_true(!error, $sformatf("ring read of %h answered with error", address));
  endtask

  function automatic logic [31:0] control_word(bit enable, int priority_level, int quota_value);
    return {16'd0, 8'(quota_value), 5'd0, 2'(priority_level), enable};
  endfunction

  // priority and quota land at a cycle the ring leaves open, so selections are held off meanwhile
  task automatic set_levels(int contexts [$], int priority_levels [$], int quotas [$], bit enable = 0);
    hold_ready_low = 1;
    wait_cycles(6);
    foreach (contexts[i])
      ring_write(12'h100 + contexts[i], control_word(enable, priority_levels[i], quotas[i]));
    hold_ready_low = 0;
  endtask

  task automatic configure(int c, int priority_level, int quota_value, logic [31:0] pc);
    set_levels('{c}, '{priority_level}, '{quota_value});
    ring_write(12'h200 + c, pc);
    ring_write(12'h100 + c, control_word(1, priority_level, quota_value));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int cycles = 60);
    int idle;
    idle = 0;
    while (idle < cycles) begin
      @(negedge clk);
      if (read_queue.size() == 0 && writeback_queue.size() == 0 && event_queue.size() == 0 &&
          return_queue.size() == 0 && snoop_queue.size() == 0 && model.return_queue.size() == 0)
        idle++;
      else
        idle = 0;
    end
  endtask

  task automatic reset_core(int hold_cycles);
    @(negedge clk);
    rst_n <= 0;
    wait_cycles(hold_cycles);
    rst_n <= 1;
    while (pipe_read_ready !== 1'b1)
      @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1;
    wait_cycles(5);
    rst_n <= 1;
    while (pipe_read_ready !== 1'b1)
      @(negedge clk);
    repeat (8) @(negedge ring_clk);
    wait_cycles(40);
    expect_true(sender_credits == 8, $sformatf("sender holds %0d credits after reset, expected 8", sender_credits));
    expect_initial_credits("first reset");
  endtask

  task automatic expect_initial_credits(string label);
    expect_true(credit_cycles.size() >= 8, $sformatf("%s: %0d credit pulses", label, credit_cycles.size()));
    for (int i = 0; i < 8 && i < credit_cycles.size(); i++)
      expect_true(credit_cycles[i] == 32 + i,
        $sformatf("%s: credit pulse %0d in cycle %0d after the reset, expected %0d", label, i + 1, credit_cycles[i], 32 + i));
  endtask

  task automatic finish_test();
    int model_errors;
    wait_quiet(40);
    wait_cycles(40);
    expect_true(sender_credits == 8, $sformatf("sender holds %0d credits at the end, expected 8", sender_credits));
    model_errors = model.error_count;
    $display("model: %0d issues (%0d exact, %0d windowed, %0d resolved), %0d returns, %0d uncertain entries, %0d ring answers",
      model.issues, model.exact_issues, model.window_issues, model.uncertain_issues, model.returns_entered,
      model.uncertain_entries, model.ring_responses);
    expect_true(checks > 0 && model.issues + model.ring_responses > 0, "the test checked nothing");
    if (model_errors == 0 && bench_errors == 0) begin
      $display("FIGURE cycles %0d", now);
      $display("BENCH PASS");
    end else begin
      $display("%0d model mismatches, %0d bench check failures", model_errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    for (int c = 0; c < CONTEXTS; c++) begin
      epoch[c] = 0;
      awaiting_resume[c] = 1;
      expected_resume_pc[c] = 0;
      expected_pc_known[c] = 0;
      last_event_cycle[c] = -1;
      for (int kind = 0; kind < 8; kind++)
        events_taken[c][kind] = 0;
      program_pc[c] = 32'h1000_0000 + c * 32'h1_0000;
      profile[c] = 1;
      bench_armed[c] = 0;
      bench_arm_address[c] = 0;
      bench_waiting[c] = 0;
      bench_stopped[c] = 0;
      stopped_at[c] = 0;
      fixed_rs1[c] = -1;
    end
    for (int i = 0; i < 8; i++)
      inflight_cycle[i] = -1;
    for (int i = 0; i < LOG; i++) begin
      issue_log_cycle[i] = -1;
      operand_log_cycle[i] = -1;
      read_log_cycle[i] = -1;
      event_log_cycle[i] = -1;
      return_log_cycle[i] = -1;
    end
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("watchdog expired at cycle %0d", now);
    $display("BENCH FAIL");
    $finish;
  end

  // directed checks on logged outcomes
  task automatic expect_operands(longint read_cycle, int miss, logic [31:0] value1, bit check1,
                                 logic [31:0] value2, bit check2, string label);
    int slot;
    slot = (read_cycle + 2) % LOG;
    expect_true(read_log_cycle[read_cycle % LOG] == read_cycle, $sformatf("%s: read not accepted in cycle %0d", label, read_cycle));
    if (operand_log_cycle[slot] != read_cycle + 2) begin
      expect_true(0, $sformatf("%s: no operands for the read of cycle %0d", label, read_cycle));
      return;
    end
    if (miss != 2)
      expect_true(operand_log_miss[slot] == miss, $sformatf("%s: miss %0d, expected %0d", label, operand_log_miss[slot], miss));
    if (operand_log_miss[slot])
      return;
    if (check1)
      expect_true(operand_log_data[slot][31:0] == value1,
        $sformatf("%s: rs1 %h, expected %h", label, operand_log_data[slot][31:0], value1));
    if (check2)
      expect_true(operand_log_data[slot][63:32] == value2,
        $sformatf("%s: rs2 %h, expected %h", label, operand_log_data[slot][63:32], value2));
  endtask

  task automatic expect_resume_issue(int c, longint at, logic [31:0] pc, string label);
    int slot;
    slot = at % LOG;
    expect_true(issued(c, at), $sformatf("%s: context %0d not issued in cycle %0d", label, c, at));
    if (issued(c, at))
      expect_true(issue_log_resume[slot] && issue_log_pc[slot] == pc,
        $sformatf("%s: issue of context %0d has resume %0d pc %h, expected pc %h", label, c,
          issue_log_resume[slot], issue_log_pc[slot], pc));
  endtask

  task automatic stop_context(int c);
    longint at;
    at = now + 1;
    push_event(at, c, STOP, 0, 32'h5000_0000 + c * 4, 32'h5100_0000 + c);
    wait_cycles(4);
  endtask

  task automatic background(int c);
    profile[c] = 0;
    configure(c, 0, 4, 32'h2000_0000 + c * 32'h100);
  endtask

  // load return to operands, uncontended
  task automatic test_latency();
    int targets [3] = '{5, 18, 61};
    int registers [3] = '{7, 12, 30};
    int worst;
    longint start;
    longint resumed;
    int latency;
    logic [31:0] data;
    worst = 0;
    background(44);
    for (int i = 0; i < 3; i++) begin
      int c;
      int r;
      c = targets[i];
      r = registers[i];
      auto_read = 0;
      configure(c, 3, 2, 32'h1000_0400 + i * 32'h100);
      wait_quiet(10);
      push_read(now + 1, c, 0, 0, r, 1);
      wait_cycles(4);
      push_event(now + 1, c, LOAD, r, 32'h1000_0800 + i * 32'h100, 32'h6000_0000 + r);
      wait_cycles(8);
      expect_true(count_issues(c, now - 4, now - 1) == 0, $sformatf("context %0d still issued after its LOAD", c));
      fixed_rs1[c] = r;
      auto_read = 1;
      wait_cycles(6);
      data = $urandom;
      start = now + 1;
      push_return(start, c, r, data);
      wait_cycles(16);
      resumed = first_issue(c, start, now);
      expect_true(resumed > 0, $sformatf("context %0d never resumed", c));
      if (resumed > 0) begin
        expect_resume_issue(c, resumed, 32'h1000_0800 + i * 32'h100, "latency");
        expect_operands(resumed + 1, 0, data, 1, 0, 0, "latency");
        latency = resumed + 3 - start;
        $display("context %0d: return in cycle %0d, issue in %0d, operands in %0d", c, start, resumed, resumed + 3);
        if (latency > worst)
          worst = latency;
      end
      fixed_rs1[c] = -1;
      auto_read = 0;
      stop_context(c);
    end
    $display("FIGURE load_return_cycles %0d", worst);
    expect_true(worst <= 6, $sformatf("load return to operands took %0d cycles", worst));
  endtask

  // back-to-back loads, load then write, writeback windows
  task automatic test_loads();
    int c;
    longint k;
    logic [31:0] data [1:5];
    logic [31:0] value;
    c = 9;
    background(50);
    configure(c, 3, 1, 32'h1000_9000);
    wait_cycles(20);

    // five loads in five cycles
    for (int i = 1; i <= 5; i++)
      data[i] = $urandom;
    k = now + 2;
    for (int i = 0; i < 5; i++)
      push_read(k + i, c, 0, 0, 1 + i, 1);
    wait_cycles(10);
    for (int i = 0; i < 4; i++)
      expect_operands(k + i, 0, 0, 1, 0, 1, $sformatf("load %0d", i + 1));
    expect_operands(k + 4, 1, 0, 0, 0, 0, "fifth load");
    push_event(now + 1, c, MISS, 5, 32'h1000_9010, 32'h7000_0005);
    wait_cycles(8);
    expect_true(count_issues(c, now - 4, now - 1) == 0, "context not parked by MISS on a full scoreboard");
    for (int i = 1; i <= 4; i++) begin
      push_return(now + 1, c, i, data[i]);
      wait_cycles(7);
    end
    wait_cycles(10);
    k = now + 2;
    push_read(k, c, 0, 0, 5, 1);
    wait_cycles(6);
    expect_operands(k, 0, 0, 0, 0, 0, "fifth load again");
    push_return(now + 1, c, 5, data[5]);
    wait_cycles(10);
    k = now + 2;
    push_read(k, c, 1, 2, 0, 0);
    push_read(k + 1, c, 3, 4, 0, 0);
    push_read(k + 2, c, 5, 0, 0, 0);
    wait_cycles(8);
    expect_operands(k, 0, data[1], 1, data[2], 1, "x1 x2 after returns");
    expect_operands(k + 1, 0, data[3], 1, data[4], 1, "x3 x4 after returns");
    expect_operands(k + 2, 0, data[5], 1, 0, 1, "x5 after return");

    // four loads fit again after the returns, the fifth misses
    k = now + 2;
    for (int i = 0; i < 5; i++)
      push_read(k + i, c, 0, 0, 6 + i, 1);
    wait_cycles(10);
    for (int i = 0; i < 4; i++)
      expect_operands(k + i, 0, 0, 0, 0, 0, "second round of loads");
    expect_operands(k + 4, 1, 0, 0, 0, 0, "second round, fifth load");
    for (int i = 0; i < 4; i++) begin
      push_return(now + 1 + 3 * i, c, 6 + i, $urandom);
    end
    wait_quiet(20);

    // a load then a write to its register
    k = now + 2;
    push_read(k, c, 0, 0, 10, 1);
    push_read(k + 1, c, 11, 0, 10, 0);
    wait_cycles(6);
    expect_operands(k, 0, 0, 0, 0, 0, "lw x10");
    expect_operands(k + 1, 1, 0, 0, 0, 0, "addi x10 behind lw x10");
    value = $urandom;
    push_return(now + 3, c, 10, value);
    wait_cycles(8);
    k = now + 2;
    push_read(k, c, 11, 0, 10, 0);
    push_writeback(k + 2, c, 10, 32'h0a0a_0000 + k[15:0]);
    push_read(k + 4, c, 10, 0, 0, 0);
    wait_cycles(10);
    expect_operands(k, 0, 0, 0, 0, 0, "addi x10 replayed");
    expect_operands(k + 4, 0, 32'h0a0a_0000 + k[15:0], 1, 0, 0, "x10 after addi");

    // writeback and return to one register
    for (int offset = -1; offset <= 2; offset++) begin
      longint r;
      logic [31:0] returned;
      logic [31:0] written;
      k = now + 2;
      push_read(k, c, 0, 0, 12, 1);
      wait_cycles(5);
      returned = $urandom;
      written = $urandom;
      r = now + 2;
      push_return(r, c, 12, returned);
      push_writeback(r + 1 + offset, c, 12, written);
      wait_cycles(8);
      k = now + 2;
      push_read(k, c, 12, 12, 0, 0);
      wait_cycles(5);
      value = offset < 0 ? returned : written;
      expect_operands(k, 0, value, 1, value, 1, $sformatf("writeback %0d cycles after the return enters", offset));
    end

    // writeback in the read cycle and the next
    for (int offset = -2; offset <= 1; offset++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] written;
        written = $urandom;
        k = now + 4;
        push_writeback(k + offset, c, 20 + half, written);
        push_read(k, c, half ? 0 : 20, half ? 21 : 0, 0, 0);
        wait_cycles(8);
        expect_operands(k, 0, written, !half, written, half,
          $sformatf("writeback %0d cycles from the read, rs%0d", offset, half + 1));
      end
    end

    // x0 stays zero
    k = now + 3;
    push_writeback(k - 1, c, 0, 32'hffff_ffff);
    push_read(k, c, 0, 0, 0, 0);
    wait_cycles(6);
    expect_operands(k, 0, 0, 1, 0, 1, "x0");
  endtask

  // return swept around MISS and LOAD
  task automatic test_park();
    int c;
    longint k;
    longint p;
    longint expected;
    logic [31:0] pc;
    c = 17;
    background(52);
    configure(c, 3, 1, 32'h1000_1700);
    wait_cycles(10);
    for (int kind = LOAD; kind <= MISS; kind++) begin
      for (int offset = -2; offset <= 4; offset++) begin
        wait_quiet(10);
        k = now + 2;
        push_read(k, c, 0, 0, 6, 1);
        if (kind == MISS)
          push_read(k + 3, c, 6, 0, 0, 0);
        p = k + 8;
        pc = 32'h1700_0000 + kind * 32'h100 + (offset + 2) * 4;
        push_event(p, c, kind, 6, pc, 32'h6600_0000 + offset);
        push_return(p + offset, c, 6, $urandom);
        wait_cycles(30);
        if (kind == MISS)
          expect_operands(k + 3, 1, 0, 0, 0, 0, "read behind the load");
        expected = offset <= 0 ? p + 3 : p + offset + 3;
        expect_true(event_log_cycle[p % LOG] == p && return_log_cycle[(p + offset) % LOG] == p + offset,
          "park sweep: event or return not at its cycle");
        expect_true(count_issues(c, p + 3, expected - 1) == 0,
          $sformatf("%s return %0d: issued while parked", kind == LOAD ? "LOAD" : "MISS", offset));
        expect_resume_issue(c, expected, pc, $sformatf("%s return %0d", kind == LOAD ? "LOAD" : "MISS", offset));
        expect_true(issued(c, expected + 1) && !issue_log_resume[(expected + 1) % LOG],
          $sformatf("%s return %0d: issue after the resume issue", kind == LOAD ? "LOAD" : "MISS", offset));
      end
    end
    stop_context(c);
    wait_quiet(10);
    load_shadow();
  endtask

  // a load and two adds that read its destination, all read before the LOAD lands
  task automatic load_shadow();
    int c;
    int first [3];
    int second [2];
    logic [31:0] base_value;
    logic [31:0] loaded;
    longint p;
    longint k;
    longint resumed;
    int misses_before;
    int loads_before;
    c = 5;
    base_value = 32'h0000_1357;
    loaded = 32'h2468_0000;
    profile[c] = 0;
    push_writeback(now + 1, c, 1, base_value);
    wait_cycles(4);
    program_text[program_key(c, 32'h100)] = '{2, 0, 5, 1, 1, 12, loaded};
    program_text[program_key(c, 32'h104)] = '{5, 1, 6, 0, 0, 0, 0};
    program_text[program_key(c, 32'h108)] = '{5, 1, 7, 0, 0, 0, 0};
    for (int i = 3; i < 24; i++)
      program_text[program_key(c, 32'h100 + 4 * i)] = '{0, 0, 0, 0, 0, 0, 0};
    script_log.delete();
    misses_before = events_taken[c][MISS];
    loads_before = events_taken[c][LOAD];
    auto_read = 1;
    configure(c, 3, 1, 32'h100);
    wait_cycles(60);
    p = last_event_cycle[c];
    stop_context(c);
    auto_read = 0;
    wait_quiet(10);

    // the load parks, and both adds miss and are cancelled without an event
    foreach (first[i])
      first[i] = -1;
    foreach (second[i])
      second[i] = -1;
    foreach (script_log[i]) begin
      int position;
      position = (script_log[i].pc - 32'h100) / 4;
      if (script_log[i].context_number == c && position < 3) begin
        if (first[position] < 0)
          first[position] = i;
        else if (position > 0 && second[position - 1] < 0)
          second[position - 1] = i;
      end
    end
    expect_true(first[0] >= 0 && first[1] >= 0 && first[2] >= 0, "load shadow: load or adds never read");
    if (first[0] >= 0 && first[1] >= 0 && first[2] >= 0) begin
      expect_true(script_log[first[1]].read_cycle == script_log[first[0]].read_cycle + 1 &&
        script_log[first[2]].read_cycle == script_log[first[0]].read_cycle + 2, "load shadow: reads not in consecutive cycles");
      expect_true(script_log[first[2]].read_cycle <= p + 1, "load shadow: an add was read after the LOAD landed");
      expect_true(script_log[first[0]].outcome == RETIRED && !script_log[first[0]].miss, "load shadow: the load missed");
      expect_true(script_log[first[1]].miss && script_log[first[1]].outcome == CANCELLED &&
        script_log[first[2]].miss && script_log[first[2]].outcome == CANCELLED, "load shadow: adds not missed and cancelled");
    end
    expect_true(events_taken[c][MISS] == misses_before && events_taken[c][LOAD] == loads_before + 1,
      $sformatf("load shadow: %0d MISS and %0d LOAD events sent", events_taken[c][MISS] - misses_before,
        events_taken[c][LOAD] - loads_before));

    // the context resumes at the first add, which then reads the loaded value
    resumed = first_issue(c, p + 3, p + 60);
    expect_true(resumed > 0, "load shadow: context never resumed");
    if (resumed > 0)
      expect_resume_issue(c, resumed, 32'h104, "load shadow");
    expect_true(second[0] >= 0 && second[1] >= 0, "load shadow: adds not read again after the resume");
    foreach (second[i]) begin
      if (second[i] >= 0) begin
        expect_true(script_log[second[i]].outcome == RETIRED && script_log[second[i]].read_cycle == resumed + 1 + i,
          $sformatf("load shadow: add at %h after the resume read in cycle %0d", script_log[second[i]].pc,
            script_log[second[i]].read_cycle));
        expect_true(script_log[second[i]].operands == {base_value, loaded},
          $sformatf("load shadow: add at %h read %h, expected %h", script_log[second[i]].pc,
            script_log[second[i]].operands, {base_value, loaded}));
      end
    end
    k = now + 2;
    push_read(k, c, 6, 7, 0, 0);
    wait_cycles(6);
    expect_operands(k, 0, loaded + base_value, 1, loaded + base_value, 1, "load shadow: sums of the adds");
    program_text.delete();
  endtask

  // snoop swept around ARM and WAIT
  task automatic test_snoop();
    int c;
    longint a;
    longint w;
    logic [31:0] address;
    logic [31:0] old_address;
    logic [31:0] pc;
    c = 33;
    background(53);
    configure(c, 3, 1, 32'h1000_3300);
    wait_cycles(10);
    old_address = 32'h0030_0000;
    push_event(now + 1, c, ARM, 0, 0, old_address);
    wait_cycles(5);
    for (int offset = -3; offset <= 3; offset++) begin
      wait_quiet(10);
      address = 32'h0031_0000 + (offset + 3) * 64;
      a = now + 2;
      push_event(a, c, ARM, 0, 0, address);
      push_snoop(a + offset, address);
      w = a + 8;
      pc = 32'h3300_0000 + (offset + 3) * 4;
      push_event(w, c, WAIT, 0, pc, address);
      push_snoop(w + 6, address);
      wait_cycles(22);
      if (offset >= 0) begin
        expect_resume_issue(c, w + 3, pc, $sformatf("snoop %0d from ARM", offset));
      end else begin
        expect_true(count_issues(c, w + 3, w + 9) == 0, $sformatf("snoop %0d before ARM: WAIT did not park", -offset));
        expect_resume_issue(c, w + 10, pc, $sformatf("snoop %0d before ARM, wake", -offset));
      end
      old_address = address;
    end

    // a snoop of the previous address just before the ARM may wake it
    wait_quiet(10);
    address = 32'h0032_0000;
    a = now + 2;
    push_snoop(a - 1, old_address);
    push_event(a, c, ARM, 0, 0, address);
    w = a + 8;
    push_event(w, c, WAIT, 0, 32'h3300_1000, address);
    push_snoop(w + 6, address);
    wait_cycles(22);
    expect_true(issued(c, w + 3) || issued(c, w + 10), "old address snoop: context lost");

    for (int offset = -2; offset <= 2; offset++) begin
      wait_quiet(10);
      address = 32'h0033_0000 + (offset + 2) * 64;
      a = now + 2;
      push_event(a, c, ARM, 0, 0, address);
      w = a + 10;
      pc = 32'h3300_2000 + (offset + 2) * 4;
      push_event(w, c, WAIT, 0, pc, address);
      push_snoop(w + offset, address);
      wait_cycles(24);
      if (offset < 0) begin
        expect_resume_issue(c, w + 3, pc, $sformatf("snoop %0d before WAIT", -offset));
      end else begin
        expect_true(count_issues(c, w + 3, w + offset + 3) == 0, $sformatf("snoop %0d after WAIT: not parked", offset));
        expect_resume_issue(c, w + offset + 4, pc, $sformatf("snoop %0d after WAIT, wake", offset));
      end
    end

    // a WAIT after its trigger does not park, and still restarts the context at its PC
    wait_quiet(10);
    address = 32'h0036_0000;
    a = now + 2;
    push_event(a, c, ARM, 0, 0, address);
    push_snoop(a + 2, address);
    w = a + 8;
    push_event(w, c, WAIT, 0, 32'h204, address);
    wait_cycles(16);
    expect_true(count_issues(c, w + 1, w + 2) == 2 && !issue_log_resume[(w + 1) % LOG] && !issue_log_resume[(w + 2) % LOG],
      "WAIT after its trigger: issues before the WAIT lands");
    expect_resume_issue(c, w + 3, 32'h204, "WAIT after its trigger");
    expect_true(issued(c, w + 4) && !issue_log_resume[(w + 4) % LOG], "WAIT after its trigger: issue after the resume issue");

    // the flag stays set for a second WAIT, and one snoop wakes every context armed on the address
    wait_quiet(10);
    w = now + 2;
    push_event(w, c, WAIT, 0, 32'h3300_3000, address);
    wait_cycles(8);
    expect_resume_issue(c, w + 3, 32'h3300_3000, "second WAIT after a trigger");
    configure(34, 3, 1, 32'h1000_3400);
    configure(35, 3, 1, 32'h1000_3500);
    address = 32'h0034_0000;
    for (int i = 33; i <= 35; i++) begin
      push_event(now + 1, i, ARM, 0, 0, address);
      wait_cycles(2);
    end
    for (int i = 33; i <= 35; i++) begin
      push_event(now + 1, i, WAIT, 0, 32'h3500_0000 + i, address);
      wait_cycles(2);
    end
    wait_cycles(10);
    expect_true(count_issues(33, now - 4, now - 1) + count_issues(34, now - 4, now - 1) +
      count_issues(35, now - 4, now - 1) == 0, "contexts waiting on one address still issue");
    a = now + 1;
    push_snoop(a, address);
    wait_cycles(12);
    for (int i = 33; i <= 35; i++)
      expect_true(count_issues(i, a + 4, a + 10) > 0, $sformatf("context %0d not woken by the shared address", i));
  endtask

  task automatic run_traffic(int cycles);
    auto_read = 1;
    wait_cycles(cycles);
  endtask

  task automatic pause_traffic();
    auto_read = 0;
    wait_quiet(20);
  endtask

  // core reset alone
  task automatic test_core_reset();
    longint k;
    longint released;
    longint pulses_at_release;
    int answered_reads;
    int refused_reads;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] loaded;
    bit error;
    background(56);
    for (int c = 16; c <= 23; c++) begin
      profile[c] = 1;
      configure(c, 1, 4, 32'h1000_0000 + c * 32'h100);
    end
    run_traffic(600);
    pause_traffic();

    // eight loads to one bank, then returns into a writeback flood
    k = now + 2;
    for (int i = 0; i < 8; i++)
      push_read(k + i, 16 + i, 0, 0, 3, 1);
    for (int i = 0; i < 80; i++)
      push_writeback(k + 10 + i, 16 + (i % 8), 20, 32'hf100_0000 + i);
    for (int i = 0; i < 8; i++)
      push_return(k + 14 + i, 16 + i, 3, 32'h3300_0000 + i);
    wait_cycles(30);
    for (int i = 0; i < 40; i++)
      push_snoop(now + 1 + i, 32'h0010_0000 + 64 * (i % 24));

    // reset with returns still queued behind the flood
    @(negedge clk);
    rst_n <= 0;
    wait_cycles(3);
    writeback_queue.delete();
    read_queue.delete();
    event_queue.delete();
    return_queue.delete();
    wait_cycles(6);
    written = $urandom;
    loaded = $urandom;
    push_read(now, 16, 0, 0, 4, 1);
    push_writeback(now, 17, 21, written);
    push_event(now, 18, ARM, 0, 0, 32'h0044_0000);
    push_return(now, 16, 4, loaded);
    wait_cycles(12);
    pulses_at_release = credit_pulses;
    rst_n <= 1;
    while (pipe_read_ready !== 1'b1)
      @(negedge clk);
    wait_cycles(150);
    released = ready_rise_cycle;
    expect_true(read_log_cycle[released % LOG] == released, "read not accepted in the first cycle after reset");
    expect_true(event_log_cycle[released % LOG] == released, "event not accepted in the first cycle after reset");
    expect_true(first_credit_cycle >= released && last_return_cycle == first_credit_cycle + 1 &&
      return_log_cycle[last_return_cycle % LOG] == last_return_cycle,
      $sformatf("return in cycle %0d, first credit after reset in cycle %0d", last_return_cycle, first_credit_cycle));
    expect_true(credit_pulses - pulses_at_release == 9,
      $sformatf("%0d credit pulses after reset, expected 8 and one for the return", credit_pulses - pulses_at_release));
    expect_true(sender_credits == 8, $sformatf("sender holds %0d credits after reset", sender_credits));
    expect_initial_credits("core reset with returns queued");
    k = now + 2;
    push_read(k, 16, 4, 0, 0, 0);
    push_read(k + 1, 17, 21, 0, 0, 0);
    push_read(k + 2, 19, 3, 0, 3, 1);
    wait_cycles(8);
    expect_operands(k, 0, loaded, 1, 0, 0, "return in the first cycle after credit");
    expect_operands(k + 1, 0, written, 1, 0, 0, "writeback in the first cycle after reset");
    expect_operands(k + 2, 0, 0, 0, 0, 0, "scoreboard cleared by reset");
    expect_true(count_issues(16, released, now) + count_issues(56, released, now) == 0, "issue after reset with no context enabled");
    push_snoop(now + 1, 32'h0044_0000);
    push_return(now + 3, 19, 3, $urandom);
    configure(18, 1, 1, 32'h1800_0000);
    k = now + 2;
    push_event(k, 18, WAIT, 0, 32'h1800_0100, 32'h0044_0000);
    wait_cycles(8);
    expect_resume_issue(18, k + 3, 32'h1800_0100, "ARM accepted in the first cycle after reset");
    stop_context(18);
    wait_quiet(10);

    // reset during a configuration write
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] old_pc;
      logic [31:0] new_pc;
      old_pc = 32'h0bad_0000 + trial;
      new_pc = 32'h0c0d_0000 + trial;
      ring_write(12'h21e, old_pc);
      background(56);
      run_traffic(50);
      fork
        begin
          logic [31:0] answer;
          ring_access(1, 12'h21e, new_pc, answer, error, 0);
        end
        begin
          wait (ring_slots.size() > 0);
          wait (ring_slots.size() == 0);
          #(15.0 + 12.0 * trial);
          @(negedge clk);
          rst_n <= 0;
          wait_cycles(20);
          rst_n <= 1;
        end
      join
      while (pipe_read_ready !== 1'b1)
        @(negedge clk);
      auto_read = 0;
      wait_cycles(40);
      ring_read(12'h21e, value);
      expect_true(value == old_pc || value == new_pc, $sformatf("park store after core reset holds %h", value));
      ring_read(12'h138, value);
      expect_true(value[15:0] == 0, "configuration survived core reset");
      fork
        begin
          logic [31:0] answer;
          ring_access(1, 12'h11e, control_word(1, 2, 3), answer, error, 0);
        end
        begin
          wait (ring_slots.size() > 0);
          wait (ring_slots.size() == 0);
          #(10.0 + 15.0 * trial);
          @(negedge clk);
          rst_n <= 0;
          wait_cycles(20);
          rst_n <= 1;
        end
      join
      while (pipe_read_ready !== 1'b1)
        @(negedge clk);
      wait_cycles(40);
      ring_read(12'h11e, value);
      expect_true(value[15:0] == 0, $sformatf("control written during core reset reads %h", value));
      expect_true(count_issues(30, now - 30, now) == 0, "context enabled by a write cut by reset");
    end

    // core reset shorter than two ring periods under a pending request
    for (int trial = 0; trial < 8; trial++) begin
      realtime released_at;
      realtime answered_at;
      logic [31:0] answer;
      bit answer_error;
      ring_write(12'h21d, 32'h0d0d_0000 + trial);
      wait_cycles(20);
      fork
        begin
          ring_access(1, 12'h21d, 32'h0e0e_0000 + trial, answer, answer_error, 0);
          answered_at = $realtime;
        end
        begin
          wait (ring_slots.size() > 0);
          wait (ring_slots.size() == 0);
          #(22.0 + 2.5 * trial);
          @(negedge clk);
          rst_n <= 0;
          wait_cycles(3);
          rst_n <= 1;
          released_at = $realtime;
        end
      join
      $display("short reset trial %0d: error %0d, answer %0.1f ns after release", trial, answer_error, answered_at - released_at);
      while (pipe_read_ready !== 1'b1)
        @(negedge clk);
      wait_cycles(40);
      ring_read(12'h21d, value);
      expect_true(value == 32'h0d0d_0000 + trial || value == 32'h0e0e_0000 + trial,
        $sformatf("park store after a short reset holds %h", value));
    end
    auto_read = 0;
    wait_quiet(10);

    // request pending across a reset the node cannot see
    // The pin falls 1 ns before the request edge, so the whole reset lies
    // between two ring edges and the node keeps its request high.
    begin
      realtime released_at;
      realtime answered_at;
      logic [31:0] answer;
      bit answer_error;
      bit found;
      ring_write(12'h21b, 32'h0f0f_0000);
      repeat (4) @(negedge ring_clk);
      ring_slots.push_back(request_frame(1, 12'h21b, 32'h0f0f_1111));
      fork
        begin
          wait_answer(1, 12'h21b, answer, answer_error, found);
          answered_at = $realtime;
        end
        begin
          #24.0;
          clear_clock_edge();
          rst_n = 0;
          repeat (3) @(posedge clk);
          @(negedge clk);
          rst_n = 1;
          released_at = $realtime;
        end
      join
      expect_true(found && answer_error && answered_at - released_at > 64.0 * period_ns,
        $sformatf("request pending across an unseen reset: error %0d, answer %0.1f ns after release", answer_error,
          answered_at - released_at));
      wait_cycles(42);
      ring_read(12'h21b, value);
      expect_true(value == 32'h0f0f_0000, $sformatf("write refused after an unseen reset took effect, %h", value));
    end

    // returns drained from a full write buffer survive a core reset
    k = now + 2;
    for (int i = 0; i < 4; i++)
      push_read(k + i, 16 + i, 0, 0, 9, 1);
    for (int i = 0; i < 40; i++)
      push_writeback(k + 6 + i, 20 + i % 4, 25, $urandom);
    for (int i = 0; i < 4; i++)
      push_return(k + 10 + i, 16 + i, 9, 32'h9900_0000 + i);
    wait_cycles(80);
    @(negedge clk);
    rst_n <= 0;
    wait_cycles(6);
    rst_n <= 1;
    while (pipe_read_ready !== 1'b1)
      @(negedge clk);
    wait_cycles(42);
    k = now + 2;
    for (int i = 0; i < 4; i++)
      push_read(k + i, 16 + i, 9, 0, 0, 0);
    wait_cycles(8);
    for (int i = 0; i < 4; i++)
      expect_operands(k + i, 0, 32'h9900_0000 + i, 1, 0, 0, $sformatf("return to context %0d drained before a reset", 16 + i));

    // readies follow each edge of rst_n by two to three edges, at any phase of clk
    for (int step = 0; step < 11; step++) begin
      realtime phase;
      int fall_edges;
      int rise_edges;
      phase = period_ns * (step + 0.5) / 11.0;
      @(posedge clk);
      #(phase);
      rst_n = 0;
      fall_edges = 0;
      do begin
        @(posedge clk);
        fall_edges++;
        @(negedge clk);
      end while (pipe_read_ready === 1'b1 && fall_edges < 8);
      repeat (4) @(posedge clk);
      #(phase);
      rst_n = 1;
      rise_edges = 0;
      do begin
        @(posedge clk);
        rise_edges++;
        @(negedge clk);
      end while (pipe_read_ready !== 1'b1 && rise_edges < 8);
      expect_true(fall_edges >= 2 && fall_edges <= 3, $sformatf("readies fell %0d edges after rst_n", fall_edges));
      expect_true(rise_edges >= 2 && rise_edges <= 3, $sformatf("readies rose %0d edges after rst_n", rise_edges));
      wait_cycles(42);
      expect_true(sender_credits == 8, $sformatf("sender holds %0d credits after a reset at phase %0d", sender_credits, step));
      expect_initial_credits($sformatf("reset at phase %0d", step));
    end

    // core reset swept from the request of a configuration read past its answer
    answered_reads = 0;
    refused_reads = 0;
    for (int step = 0; step < 72; step++) begin
      bit park;
      int hold;
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] answer;
      bit answer_error;
      bit found;
      realtime raise_time;
      park = step % 2;
      hold = 4 + 12 * (step % 3);
      address = park ? 12'h21c : 12'h11c;
      expected = park ? 32'h0c0c_0000 + step : control_word(0, 2, 64 + step);
      ring_write(address, expected);
      repeat (4) @(negedge ring_clk);
      ring_slots.push_back(request_frame(0, address, 0));
      raise_time = $realtime + 25.0;
      fork
        wait_answer(0, address, answer, answer_error, found);
        begin
          #(25.3 + step / 2);
          clear_clock_edge();
          rst_n = 0;
          repeat (hold) @(posedge clk);
          @(negedge clk);
          rst_n = 1;
        end
      join
      expect_true(request_edge > raise_time - 20.01 && request_edge < raise_time - 19.99, "read request not driven at the expected edge");
      expect_true(found && (answer_error ? answer == 0 : answer == expected),
        $sformatf("read of %h cut by a reset %0d ns after its request: data %h error %0d, expected %h",
          address, step / 2, answer, answer_error, expected));
      if (found && !answer_error)
        answered_reads++;
      if (found && answer_error)
        refused_reads++;
      while (pipe_read_ready !== 1'b1)
        @(negedge clk);
      wait_cycles(42);
    end
    $display("reads cut by a core reset: %0d answered with data, %0d with error", answered_reads, refused_reads);
    expect_true(answered_reads > 0 && refused_reads > 0, "the reset sweep missed one of the two outcomes");

    // test mode hands both reset pins straight to their domains
    model.reset_bypass = 1;
    test_mode = 1;
    @(negedge ring_clk);
    ring_slots.push_back(passing_frame());
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    expect_true(ring_out_valid === 1'b0, "test mode: a frame passed the node after ring_rst_n fell");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge ring_clk);
    wait_cycles(4);
    #(period_ns / 4.0);
    rst_n = 0;
    #0.05;
    expect_true(pipe_read_ready === 1'b0 && pipe_wb_ready === 1'b0 && pipe_event_ready === 1'b0,
      "test mode: readies did not fall with rst_n");
    wait_cycles(6);
    #(period_ns / 4.0);
    rst_n = 1;
    #0.05;
    expect_true(pipe_read_ready === 1'b1, "test mode: readies did not rise with rst_n");
    wait_cycles(4);
    test_mode = 0;
    model.reset_bypass = 0;
    wait_cycles(42);
    expect_true(sender_credits == 8, $sformatf("sender holds %0d credits after a reset in test mode", sender_credits));
    expect_initial_credits("reset in test mode");
  endtask

  // a pin that moves on a clock edge would race the synchronizer in simulation
  task automatic clear_clock_edge();
    int position;
    position = ($rtoi($realtime * 1000.0 + 0.5) - 1000) % $rtoi(period_ns * 1000.0 + 0.5);
    if (position == 0)
      #0.05;
  endtask

  // ring node
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit found;
    int writes_kept;
    int writes_lost;
    logic [11:0] unmapped [10] = '{12'h001, 12'h0ff, 12'h140, 12'h1ff, 12'h240, 12'h2ff, 12'h340, 12'h400, 12'h800, 12'hfff};
    background(57);
    profile[20] = 1;
    profile[21] = 1;
    configure(20, 1, 3, 32'h1000_2000);
    configure(21, 1, 3, 32'h1000_2100);
    run_traffic(200);

    ring_read(12'h000, value);
    expect_true(value == 32'h0000_0840, $sformatf("INFO reads %h", value));
    hold_ready_low = 1;
    wait_cycles(6);
    ring_write(12'h107, 32'hfff8_08f4 | control_word(0, 2, 9));
    hold_ready_low = 0;
    ring_read(12'h107, value);
    expect_true(value == control_word(0, 2, 9), $sformatf("CTX_CTRL reads %h", value));
    ring_write(12'h207, 32'h1234_5678);
    ring_read(12'h207, value);
    expect_true(value == 32'h1234_5678, $sformatf("CTX_PC reads %h", value));

    // unmapped addresses answer with error and change nothing
    for (int i = 0; i < 10; i++) begin
      ring_access(0, unmapped[i], 0, data, error, 0);
      expect_true(error, $sformatf("read of unmapped %h answered without error", unmapped[i]));
      ring_access(1, unmapped[i], 32'hffff_ffff, data, error, 0);
      expect_true(error, $sformatf("write of unmapped %h answered without error", unmapped[i]));
    end
    ring_read(12'h107, value);
    expect_true(value == control_word(0, 2, 9), "unmapped write changed CTX_CTRL");
    ring_read(12'h100, value);
    expect_true(value[15:0] == 0, "unmapped write changed context 0");
    ring_read(12'h000, value);
    expect_true(value == 32'h0000_0840, "unmapped write changed INFO");

    // the park record comes from the last event
    set_levels('{7}, '{0}, '{2});
    ring_write(12'h107, control_word(1, 0, 2));
    wait_cycles(20);
    push_event(now + 1, 7, STOP, 0, 32'h0777_0000, 32'habcd_0007);
    wait_cycles(10);
    ring_read(12'h307, value);
    expect_true(value == 32'habcd_0007, $sformatf("CTX_RECORD reads %h", value));
    ring_read(12'h207, value);
    expect_true(value == 32'h0777_0000, $sformatf("CTX_PC after STOP reads %h", value));
    ring_read(12'h107, value);
    expect_true(value[0] == 0 && value[18] == 1, $sformatf("CTX_CTRL after STOP reads %h", value));

    // a second request while the node is busy
    @(negedge ring_clk);
    ring_slots.push_back(request_frame(0, 12'h000, 0));
    ring_slots.push_back(request_frame(0, 12'h107, 0));
    wait_answer(0, 12'h000, data, error, found);
    expect_true(found && !error && data == 32'h0000_0840, "first of two requests");
    wait_answer(0, 12'h107, data, error, found);
    expect_true(found && error, "request to a busy node answered without error");
    repeat (20) @(negedge ring_clk);

    // ring reset swept in 1 ns steps from 25 ns before to 5 ns after the edge that raises a write request
    writes_kept = 0;
    writes_lost = 0;
    for (int step = 0; step < 62; step++) begin
      bit park;
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      realtime raise_time;
      int normal;
      park = step % 2;
      address = park ? 12'h209 : 12'h108;
      old_value = park ? 32'h0909_0000 + step : control_word(0, 1, 1 + step);
      new_value = park ? 32'h0a0a_0000 + step : control_word(0, 2, 100 + step);
      ring_write(address, old_value);
      run_traffic(20);
      @(negedge ring_clk);
      ring_slots.push_back(request_frame(1, address, new_value));
      raise_time = $realtime + 25.0;

      // 0.25 ns off the grid, so the pin never moves on a ring_clk edge
      #(0.25 + step / 2);
      ring_rst_n = 0;
      repeat (5) @(negedge ring_clk);
      ring_rst_n <= 1;
      expect_true(request_edge > raise_time - 20.01 && request_edge < raise_time - 19.99, "write request not driven at the expected edge");
      for (int i = 0; i < 3; i++)
        ring_slots.push_back(request_frame(0, 12'h000, 0));
      repeat (40) @(negedge ring_clk);
      normal = 0;
      for (int i = 0; i < ring_answers.size(); i++)
        if (ring_answers[i].address == 12'h000 && !ring_answers[i].error && ring_answers[i].data == 32'h0000_0840)
          normal++;
      expect_true(normal == 1, $sformatf("%0d normal answers to requests after ring reset, expected 1", normal));
      ring_answers.delete();
      ring_read(address, value);
      expect_true(value == old_value || value == new_value,
        $sformatf("%h after a ring reset %0.2f ns from the request edge reads %h, expected %h or %h", address,
          step / 2 - 24.75, value, old_value, new_value));
      if (value == new_value)
        writes_kept++;
      else
        writes_lost++;
      ring_read(12'h114, value);
      expect_true(value[15:0] == control_word(1, 1, 3), $sformatf("context 20 control after ring reset reads %h", value));
    end
    $display("writes cut by a ring reset: %0d took effect, %0d did not", writes_kept, writes_lost);
    expect_true(writes_kept > 0 && writes_lost > 0, "the ring reset sweep missed one of the two outcomes");
    pause_traffic();
    expect_true(model.ring_passed > 100, "too few frames passed through the node");
    $display("ring: %0d frames passed, %0d answers", model.ring_passed, model.ring_responses);
  endtask

  // short core reset swept across a ring write of a context's control
  task automatic test_ring_reset();
    int c;
    logic [11:0] control_address;
    logic [11:0] pc_address;
    logic [31:0] written;
    int clean_answers;
    int error_answers;
    c = 12;
    control_address = 12'h100 + c;
    pc_address = 12'h200 + c;
    written = control_word(1, 1, 1);
    clean_answers = 0;
    error_answers = 0;

    // the collector may hold frames from before the first ring reset acted
    ring_answers.delete();

    // the reset starts 0 to 19.8 ns after the edge that drives the frame, so it
    // reaches the core before the request line rises 20 ns after that edge and
    // no write can land ahead of it
    for (int step = 0; step < 100; step++) begin
      logic [31:0] pc;
      logic [31:0] answer;
      logic [31:0] value;
      bit answer_error;
      bit error;
      bit found;
      realtime start;
      realtime hold;
      longint trial_cycle;
      longint released;
      longint first;
      string label;

      // disabled context with a fresh resume pc
      pc = 32'h4c00_0000 + step * 4;
      ring_write(pc_address, pc);
      wait_quiet(20);
      trial_cycle = now;
      hold = period_ns * (3.5 + 0.5 * (step % 5));
      label = $sformatf("reset %0.1f ns after the write frame, %0.1f cycles long", step * 0.2, hold / period_ns);

      // write frame, reset pulse
      @(negedge ring_clk);
      ring_slots.push_back(request_frame(1, control_address, written));
      @(posedge ring_clk);
      start = $realtime;
      fork
        wait_answer(1, control_address, answer, answer_error, found);
        begin
          #(step * 0.2);
          clear_clock_edge();
          rst_n = 0;
          #(hold);
          clear_clock_edge();
          rst_n = 1;
        end
      join
      expect_true(request_edge == start, $sformatf("%s: write frame not driven at the expected edge", label));
      if (!found) begin
        expect_true(0, $sformatf("%s: no answer to the write", label));
        break;
      end
      expect_true(answer == written, $sformatf("%s: write answer carries %h", label, answer));

      // read of the pc right behind the answer
      ring_slots.push_back(request_frame(0, pc_address, 0));
      wait_answer(0, pc_address, value, error, found);
      expect_true(found && !error && value == pc,
        $sformatf("%s: pc read behind a write answer with error %0d: found %0d error %0d data %h, expected %h", label,
          answer_error, found, error, value, pc));

      // control after the reset
      while (pipe_read_ready !== 1'b1)
        @(negedge clk);
      released = ready_rise_cycle;
      ring_access(0, control_address, 0, value, error, 0);
      expect_true(!error, $sformatf("%s: control read answered with error", label));
      wait_cycles(4);
      first = first_issue(c, trial_cycle, now);
      if (answer_error) begin
        error_answers++;
        expect_true(value == 0, $sformatf("%s: write answered with error, control reads %h", label, value));
        expect_true(first < 0, $sformatf("%s: write answered with error, context issued in cycle %0d", label, first));
      end else begin
        clean_answers++;
        expect_true(value == written, $sformatf("%s: write answered without error, control reads %h", label, value));
        expect_true(first >= released, $sformatf("%s: context not issued after a clean write", label));
        if (first >= released)
          expect_resume_issue(c, first, pc, label);
      end

      // disable, drain
      ring_write(control_address, control_word(0, 0, 0));
      repeat (8) @(negedge ring_clk);
      expect_true(ring_answers.size() == 0, $sformatf("%s: %0d answers left over", label, ring_answers.size()));
      ring_answers.delete();
    end

    $display("ring writes cut by a short core reset: %0d answered clean, %0d with error", clean_answers, error_answers);
    expect_true(clean_answers > 0 && error_answers > 0, "the reset sweep missed one of the two answers");
  endtask

  // select arbiter
  task automatic test_arbiter();
    longint p;
    int order [4] = '{3, 7, 11, 60};
    int count [4];
    int previous;
    int wrong;
    auto_read = 0;
    configure(2, 0, 1, 32'h1000_0200);
    configure(10, 1, 1, 32'h1000_1000);
    configure(26, 2, 1, 32'h1000_2600);
    configure(40, 3, 1, 32'h1000_4000);
    wait_cycles(20);
    expect_true(count_issues(40, now - 15, now - 1) == 15, "priority 3 context does not take every cycle");
    stop_context(40);
    wait_cycles(20);
    expect_true(count_issues(26, now - 15, now - 1) == 15, "priority 2 context does not follow");
    stop_context(26);
    wait_cycles(20);
    expect_true(count_issues(10, now - 15, now - 1) == 15, "priority 1 context does not follow");
    stop_context(10);
    wait_cycles(20);
    expect_true(count_issues(2, now - 15, now - 1) == 15, "priority 0 context does not follow");
    p = now;
    ring_write(12'h128, control_word(1, 3, 1));
    wait_cycles(20);
    p = first_issue(40, p, now);
    expect_true(p > 0, "context 40 not back after the ring enabled it");
    if (p > 0)
      expect_resume_issue(40, p, 32'h5000_0000 + 40 * 4, "enable after STOP");
    stop_context(40);
    stop_context(2);

    // round robin at one level
    foreach (order[i])
      configure(order[i], 2, 1, 32'h1000_0000 + order[i] * 32'h100);
    wait_cycles(40);
    wrong = 0;
    previous = -1;
    for (longint t = now - 30; t < now; t++) begin
      int c;
      c = issue_log_context[t % LOG];
      if (issue_log_cycle[t % LOG] != t)
        wrong++;
      if (previous >= 0) begin
        int position;
        position = 0;
        foreach (order[i])
          if (order[i] == previous)
            position = i;
        if (c != order[(position + 1) % 4])
          wrong++;
      end
      previous = c;
    end
    expect_true(wrong == 0, $sformatf("round robin broken %0d times", wrong));

    // YIELD moves the pointer, also against a selection in the same cycle
    set_levels('{3, 7, 11, 60}, '{2, 2, 2, 2}, '{100, 100, 100, 100}, 1);
    wait_cycles(20);
    for (int victim = 0; victim < 4; victim++) begin
      for (int delay = 0; delay < 3; delay++) begin
        p = now + 2 + delay;
        push_event(p, order[victim], YIELD, 0, 0, 0);
        wait_cycles(8);
        expect_true(issued(order[(victim + 1) % 4], p + 3),
          $sformatf("YIELD of context %0d: context %0d does not follow", order[victim], order[(victim + 1) % 4]));
      end
    end

    // quota reload, quota 0 acting as 1
    foreach (order[i])
      stop_context(order[i]);
    set_levels('{3, 7, 11, 60}, '{2, 2, 2, 2}, '{3, 1, 2, 0});
    ring_write(12'h103, control_word(1, 2, 3));
    ring_write(12'h107, control_word(1, 2, 1));
    ring_write(12'h10b, control_word(1, 2, 2));
    ring_write(12'h13c, control_word(1, 2, 0));
    wait_cycles(300);
    foreach (count[i])
      count[i] = count_issues(order[i], now - 70, now - 1);
    expect_true(count[0] >= 25 && count[0] <= 33 && count[1] >= 7 && count[1] <= 12 &&
      count[2] >= 16 && count[2] <= 22 && count[3] >= 7 && count[3] <= 12,
      $sformatf("quota shares %0d %0d %0d %0d for quotas 3 1 2 0", count[0], count[1], count[2], count[3]));

    // STOP holds after the two cycles the selection cannot see
    for (int i = 0; i < 4; i++) begin
      p = now + 1;
      push_event(p, order[i], STOP, 0, 32'h5500_0000 + i, 0);
      wait_cycles(30);
      expect_true(count_issues(order[i], p + 3, now) == 0, $sformatf("context %0d issued after STOP", order[i]));
    end
    p = now;
    ring_write(12'h103, control_word(1, 2, 3));
    wait_cycles(10);
    p = first_issue(3, p, now);
    expect_true(p > 0, "context 3 not back after enable");
    if (p > 0)
      expect_resume_issue(3, p, 32'h5500_0000, "enable after STOP");
  endtask

  // issue backpressure
  task automatic test_backpressure();
    int contexts [6] = '{1, 9, 17, 25, 33, 62};
    longint issues_before;
    auto_read = 0;
    for (int i = 0; i < 6; i++)
      configure(contexts[i], i < 4 ? 1 : 0, i + 1, 32'h1000_0000 + contexts[i] * 32'h100);
    wait_cycles(20);
    issues_before = issue_count;
    ready_percent = 50;
    wait_cycles(1500);
    ready_percent = 100;
    for (int i = 0; i < 40; i++) begin
      hold_ready_low = 1;
      wait_cycles(random_range(1, 25));
      hold_ready_low = 0;
      wait_cycles(random_range(1, 4));
    end
    ready_percent = 85;
    wait_cycles(1500);
    ready_percent = 100;
    wait_cycles(20);
    expect_true(issue_count - issues_before > 1000, "too few issues under backpressure");
    expect_true(model.window_issues > 100, "too few issues after ready was low");
  endtask

  // return queue and write buffer under writeback pressure
  task automatic test_contention();
    int bank_contexts [8] = '{24, 25, 26, 27, 28, 29, 30, 31};
    background(58);
    for (int i = 0; i < 8; i++) begin
      profile[bank_contexts[i]] = 1;
      configure(bank_contexts[i], i < 2 ? 2 : 1, 3, 32'h1000_0000 + bank_contexts[i] * 32'h100);
    end
    ready_percent = 90;
    auto_read = 1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (chance(10))
        push_writeback(now + 1, bank_contexts[random_range(0, 7)], random_range(13, 23), $urandom);
      if (chance(2))
        push_return(now + 1, bank_contexts[random_range(0, 7)], random_range(13, 23), $urandom);
      if (chance(5))
        push_snoop(now + 1, $urandom);
    end
    ready_percent = 100;
    pause_traffic();
    expect_true(model.returns_entered > 100, "too few returns");
  endtask

  // address monitor of every context
  function automatic logic [31:0] armed_address(int round, int c);
    return 32'h0070_0000 + round * 32'h0001_0000 + c * 32'h40;
  endfunction

  task automatic expect_silence(longint first, longint last, string label);
    int total;
    total = 0;
    for (longint t = first; t <= last; t++)
      if (issue_log_cycle[t % LOG] == t)
        total++;
    expect_true(total == 0, $sformatf("%s: %0d issues while every context waits", label, total));
  endtask

  task automatic test_monitor();
    int contexts [$];
    int priority_levels [$];
    int quotas [$];
    int sample [9] = '{0, 5, 13, 22, 37, 44, 48, 59, 63};
    longint a;
    longint s;
    longint w;
    longint wake_cycle [CONTEXTS];
    logic [31:0] value;
    auto_read = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      contexts.push_back(c);
      priority_levels.push_back(0);
      quotas.push_back(1);
      ring_write(12'h200 + c, 32'h2000_0000 + c * 32'h100);
    end
    set_levels(contexts, priority_levels, quotas);
    for (int c = 0; c < CONTEXTS; c++)
      ring_write(12'h100 + c, control_word(1, 0, 1));
    wait_cycles(20);

    // arm every context, then park every context
    for (int c = 0; c < CONTEXTS; c++)
      push_event(now + 1 + c, c, ARM, 0, 0, armed_address(0, c));
    wait_cycles(CONTEXTS + 4);
    for (int c = 0; c < CONTEXTS; c++)
      push_event(now + 1 + c, c, WAIT, 0, 32'h2100_0000 + c * 4, armed_address(0, c));
    wait_cycles(CONTEXTS + 8);
    expect_silence(now - 4, now - 1, "after WAIT");

    // wake one context at a time, then trigger before WAIT, then park it again
    for (int c = 0; c < CONTEXTS; c++) begin
      s = now + 2;
      push_snoop(s, armed_address(0, c) ^ 32'h4);
      push_snoop(s + 1, armed_address(0, c) ^ (32'h1 << (12 + c % 20)));
      wait_cycles(10);
      expect_silence(s + 3, now - 1, $sformatf("snoop near the address of context %0d", c));
      s = now + 2;
      push_snoop(s, armed_address(0, c));
      wait_cycles(8);
      expect_resume_issue(c, s + 4, 32'h2100_0000 + c * 4, $sformatf("snoop wakes context %0d", c));

      a = now + 2;
      push_event(a, c, ARM, 0, 0, armed_address(1, c));
      push_snoop(a + 2, armed_address(1, c));
      w = a + 4;
      push_event(w, c, WAIT, 0, 32'h2200_0000 + c * 4, armed_address(1, c));
      wait_cycles(12);
      expect_resume_issue(c, w + 3, 32'h2200_0000 + c * 4, $sformatf("WAIT of context %0d after its trigger", c));

      push_event(now + 1, c, ARM, 0, 0, armed_address(2, c));
      push_event(now + 2, c, WAIT, 0, 32'h2300_0000 + c * 4, armed_address(2, c));
      wait_cycles(10);
      expect_silence(now - 4, now - 1, $sformatf("context %0d parked again", c));
    end

    // every address survived the ARMs of the other contexts
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      wake_cycle[c] = now + 2;
      push_snoop(wake_cycle[c], armed_address(2, c));
      wait_cycles(2);
    end
    wait_cycles(3 * CONTEXTS);
    for (int c = 0; c < CONTEXTS; c++) begin
      longint first;
      first = first_issue(c, wake_cycle[c] + 3, now);
      expect_true(first > 0, $sformatf("context %0d not woken by its last address", c));
      if (first > 0)
        expect_resume_issue(c, first, 32'h2300_0000 + c * 4, "final wake");
    end

    // park store contents through the ring
    foreach (sample[i]) begin
      ring_read(12'h200 + sample[i], value);
      expect_true(value == 32'h2300_0000 + sample[i] * 4, $sformatf("CTX_PC of context %0d reads %h", sample[i], value));
      ring_read(12'h300 + sample[i], value);
      expect_true(value == armed_address(2, sample[i]), $sformatf("CTX_RECORD of context %0d reads %h", sample[i], value));
    end
    hold_ready_low = 1;
    wait_cycles(6);
    foreach (sample[i]) begin
      ring_read(12'h300 + sample[i], value);
      expect_true(value == armed_address(2, sample[i]), $sformatf("CTX_RECORD of context %0d reads %h while idle", sample[i], value));
      ring_read(12'h200 + sample[i], value);
      expect_true(value == 32'h2300_0000 + sample[i] * 4, $sformatf("CTX_PC of context %0d reads %h while idle", sample[i], value));
    end
    hold_ready_low = 0;

    // round robin over all contexts at each level
    for (int level = 3; level >= 0; level--) begin
      int wrong;
      for (int c = 0; c < CONTEXTS; c++)
        push_event(now + 1 + c, c, ARM, 0, 0, armed_address(3 + level, c));
      wait_cycles(CONTEXTS + 4);
      for (int c = 0; c < CONTEXTS; c++)
        push_event(now + 1 + c, c, WAIT, 0, 32'h2500_0000 + c * 4, armed_address(3 + level, c));
      wait_cycles(CONTEXTS + 8);
      expect_silence(now - 4, now - 1, $sformatf("parked for level %0d", level));
      for (int c = 0; c < CONTEXTS; c++)
        ring_write(12'h100 + c, control_word(1, level, 1 + level));
      for (int c = 0; c < CONTEXTS; c++)
        push_snoop(now + 1 + c, armed_address(3 + level, c));
      wait_cycles(CONTEXTS + 200);
      wrong = 0;
      for (longint t = now - 2 * CONTEXTS; t < now; t++)
        if (issue_log_cycle[t % LOG] != t || issue_log_context[t % LOG] != (issue_log_context[(t - 1) % LOG] + 1) % CONTEXTS)
          wrong++;
      expect_true(wrong == 0, $sformatf("round robin over every context at level %0d broken %0d times", level, wrong));
    end
  endtask

  // return queue and write buffers filled behind a writeback flood
  task automatic test_buffers();
    logic [31:0] loaded [CONTEXTS][8];
    logic [31:0] value;
    longint k;
    int fill;
    fill = 4;
    void'($value$plusargs("fill=%d", fill));
    auto_read = 0;
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < CONTEXTS / 8; bank++) begin
        int base;
        int pair;
        int offset;
        base = 8 * bank;
        pair = base + 6;
        offset = 2 * ((round + bank) % 2);
        wait_quiet(10);
        k = now + 2;

        // writebacks hold the bank write port for the whole round
        for (int i = 0; i < 90; i++)
          push_writeback(k + i, base + (i + round) % 8, 31, $urandom);

        // two returns to one register meet in the write buffer, and the rest wait in the queue
        loaded[pair][3] = $urandom;
        push_read(k, pair, 0, 0, 3, 1);
        push_return(k + 6, pair, 3, $urandom);
        for (int i = 0; i < fill; i++) begin
          int c;
          int r;
          c = base + i % 6;
          r = 1 + i / 6 + offset;
          loaded[c][r] = $urandom;
          if (i == 9)
            push_read(k + 10, pair, 0, 0, 3, 1);
          push_read(k + 1 + i + (i >= 9 ? 3 : 0), c, 0, 0, r, 1);
          push_return(k + 22 + i, c, r, loaded[c][r]);
        end
        if (fill <= 9)
          push_read(k + 10, pair, 0, 0, 3, 1);
        push_return(k + 14, pair, 3, loaded[pair][3]);
        push_read(k + 20, pair, 3, 3, 0, 0);
        wait_cycles(30);
        expect_operands(k + 20, 0, loaded[pair][3], 1, loaded[pair][3], 1,
          $sformatf("second return to one register, bank %0d", bank));
        wait_quiet(20);

        // every value after the drain
        k = now + 2;
        for (int i = 0; i < fill; i++)
          push_read(k + i, base + i % 6, 1 + i / 6 + offset, 0, 0, 0);
        push_read(k + fill, pair, 0, 3, 0, 0);
        wait_cycles(fill + 8);
        for (int i = 0; i < fill; i++)
          expect_operands(k + i, 0, loaded[base + i % 6][1 + i / 6 + offset], 1, 0, 1,
            $sformatf("return to context %0d x%0d after the queue drained", base + i % 6, 1 + i / 6 + offset));
        expect_operands(k + fill, 0, 0, 1, loaded[pair][3], 1, $sformatf("later return holds, context %0d", pair));
      end
    end
    ring_read(12'h000, value);
    expect_true(value == 32'h0000_0840, $sformatf("INFO reads %h", value));
    expect_true(model.returns_entered >= 3 * 8 * (fill + 2), "too few returns entered the write buffers");
  endtask

  // sustained mixed workload
  task automatic test_workload();
    longint window_start;
    realtime window_start_ns;
    realtime window_end_ns;
    longint issues_at_start;
    longint window_issues;
    int window_cycles;
    int waiting_list [$];
    int contexts [$];
    int priority_levels [$];
    int quotas [$];
    window_cycles = 4000;
    for (int c = 0; c < CONTEXTS; c++) begin
      contexts.push_back(c);
      if (c < 4) begin
        priority_levels.push_back(3);
        quotas.push_back(2);
        profile[c] = 3;
      end else if (c < 16) begin
        priority_levels.push_back(2);
        quotas.push_back(4);
        profile[c] = 1;
      end else if (c < 40) begin
        priority_levels.push_back(1);
        quotas.push_back(6);
        profile[c] = 2;
      end else if (c < 60) begin
        priority_levels.push_back(0);
        quotas.push_back(8);
        profile[c] = 3;
      end else begin
        priority_levels.push_back(0);
        quotas.push_back(3);
        profile[c] = 0;
      end
    end
    set_levels(contexts, priority_levels, quotas);
    for (int c = 0; c < CONTEXTS; c++)
      ring_write(12'h200 + c, program_pc[c]);
    auto_read = 1;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      ring_write(12'h100 + c, control_word(1, priority_levels[c], quotas[c]));
    workload_window = 1;
    fork
      begin
        // re-enable stopped contexts and read status while the window runs
        while (workload_window) begin
          logic [31:0] value;
          repeat (random_range(10, 30)) @(negedge ring_clk);
          for (int c = 0; c < CONTEXTS; c++) begin
            if (bench_stopped[c] && !model.enabled[c] && !model.enable_uncertain[c] && !park_queued(c) &&
                now > stopped_at[c] + 200) begin
              ring_write(12'h100 + c, control_word(1, priority_levels[c], quotas[c]));
              bench_stopped[c] = 0;
              break;
            end
          end
          ring_read(12'h100 + random_range(0, 63), value);
        end
      end
    join_none
    wait_cycles(300);
    window_start = now;
    window_start_ns = $realtime;
    issues_at_start = issue_count;
    window_issues = 0;
    for (int i = 0; i < window_cycles + 2000; i++) begin
      @(negedge clk);
      if (i == window_cycles - 1) begin
        window_issues = issue_count - issues_at_start;
        window_end_ns = $realtime;
      end
      for (int c = 0; c < CONTEXTS; c++)
        if (issued(c, now - 1))
          bench_waiting[c] = 0;
      if (chance(20)) begin
        waiting_list.delete();
        for (int c = 16; c < 40; c++)
          if (bench_waiting[c])
            waiting_list.push_back(c);
        if (waiting_list.size() > 0 && chance(60))
          push_snoop(now + 1, bench_arm_address[waiting_list[random_range(0, waiting_list.size() - 1)]]);
        else
          push_snoop(now + 1, chance(50) ? 32'h0010_0000 + 64 * random_range(0, 31) : $urandom);
      end
    end
    $display("window of %0d cycles from cycle %0d: %0d issues", window_cycles, window_start, window_issues);
    $display("FIGURE select_permille %0d", window_issues * 1000 / window_cycles);
    $display("FIGURE window_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE window_end_ns %0d", $rtoi(window_end_ns));
    expect_true(window_issues * 1000 / window_cycles >= 1000, "selection rate below one per cycle");
    workload_window = 0;
    auto_read = 0;
    for (int c = 16; c < 40; c++)
      if (bench_waiting[c])
        push_snoop(now + 1 + c, bench_arm_address[c]);
    wait_quiet(60);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sender_delay=%d", sender_delay));
    void'($urandom(seed));
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "loads": test_loads();
      "park": test_park();
      "snoop": test_snoop();
      "core_reset": begin
        test_core_reset();
        test_ring_reset();
      end
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "arbiter": test_arbiter();
      "backpressure": test_backpressure();
      "contention": test_contention();
      "monitor": test_monitor();
      "buffers": test_buffers();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
