`timescale 1ns/1ps

module ctx_ref_model #(
  parameter int CONTEXTS = 64,
  parameter logic [7:0] NODE_ID = 8'h00,
  parameter int CW = $clog2(CONTEXTS)
) (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic pipe_issue_valid,
  input logic pipe_issue_ready,
  input logic [CW-1:0] pipe_issue_context,
  input logic pipe_issue_resume,
  input logic [31:0] pipe_issue_pc,
  input logic pipe_read_valid,
  input logic pipe_read_ready,
  input logic [CW-1:0] pipe_read_context,
  input logic [4:0] pipe_read_rs1,
  input logic [4:0] pipe_read_rs2,
  input logic [4:0] pipe_read_rd,
  input logic pipe_read_load,
  input logic pipe_operand_valid,
  input logic [63:0] pipe_operand_data,
  input logic pipe_operand_miss,
  input logic pipe_wb_valid,
  input logic pipe_wb_ready,
  input logic [CW-1:0] pipe_wb_context,
  input logic [4:0] pipe_wb_reg,
  input logic [31:0] pipe_wb_data,
  input logic pipe_event_valid,
  input logic pipe_event_ready,
  input logic [CW-1:0] pipe_event_context,
  input logic [2:0] pipe_event_kind,
  input logic [4:0] pipe_event_reg,
  input logic [31:0] pipe_event_pc,
  input logic [31:0] pipe_event_addr,
  input logic lret_valid,
  input logic [CW+4:0] lret_tag,
  input logic [31:0] lret_data,
  input logic lret_credit,
  input logic snoop_valid,
  input logic [31:0] snoop_addr,
  input logic ring_in_valid,
  input logic ring_in_response,
  input logic ring_in_write,
  input logic [7:0] ring_in_node,
  input logic [11:0] ring_in_addr,
  input logic [31:0] ring_in_data,
  input logic ring_in_error,
  input logic ring_out_valid,
  input logic ring_out_response,
  input logic ring_out_write,
  input logic [7:0] ring_out_node,
  input logic [11:0] ring_out_addr,
  input logic [31:0] ring_out_data,
  input logic ring_out_error
);

  localparam int N = CONTEXTS;
  localparam int BANKS = CONTEXTS / 8;
  localparam int HISTORY = 1024;
  localparam int FULL = 4;

  localparam int LOAD = 0;
  localparam int MISS = 1;
  localparam int CANCEL = 2;
  localparam int ARM = 3;
  localparam int WAIT = 4;
  localparam int YIELD = 5;
  localparam int STOP = 6;

  localparam int HIT = 0;
  localparam int MISSES = 1;
  localparam int EITHER = 2;

  localparam int QUEUED = 0;
  localparam int ENTRY_UNCERTAIN = 1;

  // reporting
  int trace_context = -1;
  int error_count = 0;

  initial
    void'($value$plusargs("trace_context=%d", trace_context));

  function automatic void trace(int c, string message);
    if (c == trace_context || trace_context == N)
      $display("trace %0d: context %0d %s", cycle, c, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("MISMATCH cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // core state
  longint cycle = 0;
  bit reset_bypass = 0;
  bit core_seen_reset = 0;
  bit core_in_reset = 1;
  bit core_was_in_reset = 1;
  // the synchronizer starts at any value, so the first reset may act early
  bit core_pin_rose = 0;
  int pin_low_edges = 0;
  int pin_high_edges = 0;

  logic [31:0] register_value [N][32];
  bit register_known [N][32];
  logic [31:0] outstanding [N];
  logic [31:0] uncertain [N];
  logic [31:0] cleared_now [N];
  int allocation_pending [N][32];
  logic [31:0] parked_registers [N];
  longint park_applied_cycle [N][32];
  longint entry_park_cycle [N];
  longint wait_applied_cycle [N];
  bit parked_for_entry [N];
  bit parked_for_entry_uncertain [N];
  bit waiting [N];
  bit waiting_uncertain [N];
  bit enabled [N];
  bit enable_uncertain [N];
  bit enable_target [N];
  logic [1:0] level [N];
  logic [7:0] quota [N];
  logic [7:0] quota_count [N];
  int round_pointer [4];
  int pointer_other [4];
  bit pointer_other_valid [4];
  longint yield_cycle [4];
  bit resume_flag [N];
  bit resume_uncertain [N];
  longint resume_set_cycle [N];
  logic [31:0] resume_pc [N];
  bit resume_pc_known [N];
  logic [31:0] resume_pc_other [N];
  bit resume_pc_other_valid [N];
  logic [31:0] park_record [N];
  bit park_record_known [N];
  bit control_uncertain [N];
  logic [1:0] level_other [N];
  logic [7:0] quota_other [N];
  int config_epoch = 0;
  logic [1:0] epoch_level [16][N];
  logic [7:0] epoch_quota [16][N];

  // address monitor
  bit armed [N];
  logic [31:0] armed_address [N];
  longint arm_cycle [N];
  bit triggered [N];
  bit trigger_uncertain [N];
  bit spurious_pending [N];
  logic [N-1:0] snoop_match [8];
  bit snoop_seen [8];
  logic [31:0] snoop_seen_address [8];
  longint snoop_seen_cycle [8];

  // event delay stage
  bit event_pending = 0;
  int event_context;
  int event_kind;
  int event_register;
  logic [31:0] event_pc;
  logic [31:0] event_address;

  // load returns
  typedef struct {
    int context_number;
    int register_number;
    logic [31:0] data;
    longint accept_cycle;
    int state;
    bit dropped;
    int bank;
  } return_record_t;
  return_record_t return_queue [$];
  int buffer_occupancy [BANKS];
  longint last_writeback_cycle [BANKS];
  longint last_entry_cycle [N][32];
  longint credits_granted = 0;
  longint returns_accepted = 0;
  longint returns_entered = 0;
  longint uncertain_entries = 0;
  longint writeback_recent [N][32];
  bit recent_event_valid [2];
  int recent_event_context [2];

  // reads in flight
  typedef struct {
    bit valid;
    longint cycle;
    int context_number;
    int rs1;
    int rs2;
    int rd;
    bit load;
    int expect_miss;
    bit allocation_uncertain;
    bit allocation_speculative;
    logic [31:0] resolve_mask;
    logic [31:0] value1;
    logic [31:0] value2;
    bit known1;
    bit known2;
  } read_record_t;
  read_record_t read_stage [4];

  // issue channel
  typedef struct {
    longint cycle;
    bit any_sure;
    int choice;
    bit resume;
    bit resume_uncertain;
    logic [31:0] pc;
    bit pc_known;
    logic [31:0] pc_other;
    bit pc_other_valid;
    logic [N-1:0] allowed_uncertain;
    logic [N-1:0] resume_of;
    logic [N-1:0] resume_free_of;
    logic [31:0] pc_of [N];
    logic [N-1:0] pc_known_of;
    int alternative;
    int epoch;
  } history_t;
  history_t history [HISTORY];
  bit previous_offer_valid = 0;
  bit previous_taken = 0;
  int previous_offer_context;
  bit previous_offer_resume;
  logic [31:0] previous_offer_pc;
  bit ready_one_ago = 0;
  bit ready_two_ago = 0;
  longint last_appear_cycle = -1;
  int steal_allowance = 0;
  longint selections = 0;
  longint issues = 0;
  longint exact_issues = 0;
  longint window_issues = 0;
  longint uncertain_issues = 0;

  // configuration requests from the ring side
  bit config_start = 0;
  bit config_active = 0;
  bit config_finish = 0;
  bit config_finish_error = 0;
  bit config_lost = 0;
  bit config_write;
  logic [11:0] config_address;
  logic [31:0] config_data;
  bit config_reset_overlap = 0;
  bit config_frozen = 0;
  bit config_renewed = 0;
  realtime config_raise_time = 0.0;
  bit config_park_read = 0;
  logic [31:0] config_values [$];
  logic [31:0] config_masks [$];
  bit config_any_value = 0;
  int config_kind;
  int config_context;
  bit config_cancel = 0;
  logic [1:0] saved_level;
  logic [7:0] saved_quota;
  bit saved_control_uncertain;
  bit saved_resume_flag;
  bit saved_resume_uncertain;
  longint saved_resume_set_cycle;
  bit saved_enable_uncertain;
  bit saved_enable_target;
  logic [31:0] saved_resume_pc;
  bit saved_resume_pc_known;
  logic [31:0] saved_resume_pc_other;
  bit saved_resume_pc_other_valid;

  // read by the bench
  longint credit_pulses_since_reset = 0;
  longint reset_end_cycle = -1;

  function automatic int popcount(logic [31:0] value);
    return $countones(value);
  endfunction

  function automatic int bank_of(int context_number);
    return context_number / 8;
  endfunction

  function automatic logic [31:0] register_bit(int register_number);
    if (register_number == 0)
      return 32'd0;
    return 32'd1 << register_number;
  endfunction

  // eligibility is 0 for no, 1 for yes and 2 for uncertain
  function automatic int eligibility(int c);
    int enable_state;
    int park_state;
    int wait_state;
    enable_state = enable_uncertain[c] ? 2 : (enabled[c] ? 1 : 0);
    park_state = 0;
    if ((parked_registers[c] & ~uncertain[c]) != 0 || (parked_for_entry[c] && !parked_for_entry_uncertain[c]))
      park_state = 1;
    else if ((parked_registers[c] & uncertain[c]) != 0 || parked_for_entry_uncertain[c])
      park_state = 2;
    wait_state = waiting_uncertain[c] ? 2 : (waiting[c] ? 1 : 0);
    if (enable_state == 0 || park_state == 1 || wait_state == 1)
      return 0;
    if (enable_state == 1 && park_state == 0 && wait_state == 0)
      return 1;
    return 2;
  endfunction

  function automatic int choose(logic [N-1:0] eligible);
    int top;
    int candidate;
    top = -1;
    for (int priority_level = 3; priority_level >= 0; priority_level--) begin
      if (top < 0) begin
        for (int c = 0; c < N; c++)
          if (eligible[c] && level[c] == priority_level)
            top = priority_level;
      end
    end
    if (top < 0)
      return -1;
    for (int i = 0; i < N; i++) begin
      candidate = (round_pointer[top] + i) % N;
      if (eligible[candidate] && level[candidate] == top && quota_count[candidate] != 0)
        return candidate;
    end
    for (int i = 0; i < N; i++) begin
      candidate = (round_pointer[top] + i) % N;
      if (eligible[candidate] && level[candidate] == top)
        return candidate;
    end
    return -1;
  endfunction

  task automatic new_epoch();
    config_epoch++;
    for (int c = 0; c < N; c++) begin
      epoch_level[config_epoch % 16][c] = level[c];
      epoch_quota[config_epoch % 16][c] = quota[c];
    end
  endtask

  // a selection held while ready was low is taken to be made when ready fell, with the settings of then
  task automatic apply_selection(int x, longint selection_cycle, longint earliest_cycle);
    int priority_level;
    int epoch;
    epoch = history[earliest_cycle % HISTORY].epoch;
    if (epoch != config_epoch && config_epoch - epoch < 16) begin
      priority_level = epoch_level[epoch % 16][x];
      if (quota_count[x] == 0) begin
        for (int c = 0; c < N; c++)
          if (epoch_level[epoch % 16][c] == priority_level)
            quota_count[c] = (epoch_quota[epoch % 16][c] == 0) ? 8'd1 : epoch_quota[epoch % 16][c];
      end
    end
    priority_level = level[x];
    pointer_other_valid[priority_level] = 0;
    // a held selection may predate a YIELD or resume setting in its window
    if (yield_cycle[priority_level] >= earliest_cycle && yield_cycle[priority_level] < selection_cycle) begin
      pointer_other[priority_level] = round_pointer[priority_level];
      pointer_other_valid[priority_level] = 1;
    end
    if (resume_set_cycle[x] >= earliest_cycle && resume_set_cycle[x] < selection_cycle)
      resume_uncertain[x] = 1;
    if (quota_count[x] == 0) begin
      for (int c = 0; c < N; c++)
        if (level[c] == priority_level)
          quota_count[c] = (quota[c] == 0) ? 8'd1 : quota[c];
    end
    quota_count[x] = quota_count[x] - 8'd1;
    if (yield_cycle[priority_level] < selection_cycle)
      round_pointer[priority_level] = (x + 1) % N;
    if (resume_set_cycle[x] < earliest_cycle) begin
      resume_flag[x] = 0;
      resume_uncertain[x] = 0;
    end
    selections++;
  endtask

  // a load read still waiting for its outcome may have allocated the register again
  task automatic clear_entry(int c, int r, bit timing_known = 1);
    if (allocation_pending[c][r] > 0) begin
      outstanding[c][r] = 1'b1;
      uncertain[c][r] = 1'b1;
    end else begin
      outstanding[c][r] = 1'b0;
      uncertain[c][r] = 1'b0;
    end
    parked_registers[c][r] = 1'b0;
    if (timing_known) begin
      parked_for_entry[c] = 0;
      parked_for_entry_uncertain[c] = 0;
    end else if (parked_for_entry[c]) begin
      parked_for_entry_uncertain[c] = 1;
    end
  endtask

  // return entry effects
  task automatic enter_return(int index, bit sure);
    int c;
    int r;
    c = return_queue[index].context_number;
    r = return_queue[index].register_number;
    if (!return_queue[index].dropped && !outstanding[c][r])
      return_queue[index].dropped = 1;
    if (return_queue[index].dropped)
      return;
    trace(c, $sformatf("return x%0d enters, sure %0d", r, sure));
    if (sure) begin
      clear_entry(c, r);
      cleared_now[c][r] = 1'b1;
      buffer_occupancy[return_queue[index].bank]++;
      returns_entered++;
    end else begin
      uncertain[c][r] = 1'b1;
      if (parked_for_entry[c])
        parked_for_entry_uncertain[c] = 1;
      uncertain_entries++;
    end
    register_value[c][r] = return_queue[index].data;
    register_known[c][r] = 1;
    last_entry_cycle[c][r] = cycle;
  endtask

  task automatic resolve_returns_through(int index);
    for (int i = 0; i <= index; i++) begin
      if (return_queue[0].state == ENTRY_UNCERTAIN) begin
        if (!return_queue[0].dropped) begin
          cleared_now[return_queue[0].context_number][return_queue[0].register_number] = 1'b1;
          clear_entry(return_queue[0].context_number, return_queue[0].register_number, 0);
          buffer_occupancy[return_queue[0].bank]++;
          returns_entered++;
        end
      end else begin
        return_queue[0].dropped = return_queue[0].register_number == 0 ||
          !outstanding[return_queue[0].context_number][return_queue[0].register_number];
        enter_return(0, 1);
      end
      void'(return_queue.pop_front());
    end
  endtask

  task automatic resolve_register(int c, int r);
    for (int i = 0; i < return_queue.size(); i++) begin
      if (return_queue[i].context_number == c && return_queue[i].register_number == r &&
          return_queue[i].state == ENTRY_UNCERTAIN && !return_queue[i].dropped) begin
        resolve_returns_through(i);
        return;
      end
    end
  endtask

  task automatic process_returns();
    int ahead;
    int i;
    int occupancy_start [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      occupancy_start[b] = buffer_occupancy[b];
      if (buffer_occupancy[b] > 0 && cycle - last_writeback_cycle[b] > 2)
        buffer_occupancy[b]--;
    end
    ahead = 0;
    i = 0;
    while (i < return_queue.size()) begin
      if (cycle < return_queue[i].accept_cycle + 1)
        break;
      if (ahead == 1)
        break;
      if (ahead == 0) begin
        if (occupancy_start[return_queue[i].bank] == 0 || return_queue[i].dropped) begin
          bit was_dropped;
          was_dropped = return_queue[i].dropped;
          if (return_queue[i].state == QUEUED) begin
            enter_return(i, 1);
            void'(return_queue.pop_front());
            // a dropped return may or may not hold its place in the queue
            ahead = was_dropped ? 2 : 1;
          end else begin
            resolve_returns_through(0);
            ahead = 2;
          end
          continue;
        end
        if (return_queue[i].state == QUEUED) begin
          return_queue[i].state = ENTRY_UNCERTAIN;
          enter_return(i, 0);
        end
        ahead = 2;
        i++;
        continue;
      end
      if (return_queue[i].state == QUEUED) begin
        return_queue[i].state = ENTRY_UNCERTAIN;
        enter_return(i, 0);
      end
      i++;
    end
  endtask

  // core reset
  task automatic apply_core_reset();
    for (int i = 0; i < return_queue.size(); i++)
      if (!return_queue[i].dropped && return_queue[i].state == ENTRY_UNCERTAIN)
        register_known[return_queue[i].context_number][return_queue[i].register_number] = 0;
    return_queue.delete();
    for (int c = 0; c < N; c++) begin
      for (int r = 0; r < 32; r++)
        if (cycle - last_entry_cycle[c][r] < 12)
          register_known[c][r] = 0;
      outstanding[c] = 0;
      uncertain[c] = 0;
      for (int r = 0; r < 32; r++)
        allocation_pending[c][r] = 0;
      parked_registers[c] = 0;
      parked_for_entry[c] = 0;
      parked_for_entry_uncertain[c] = 0;
      waiting[c] = 0;
      waiting_uncertain[c] = 0;
      enabled[c] = 0;
      enable_uncertain[c] = 0;
      level[c] = 0;
      quota[c] = 0;
      quota_count[c] = 0;
      control_uncertain[c] = 0;
      resume_flag[c] = 0;
      resume_uncertain[c] = 1;
      armed[c] = 0;
      triggered[c] = 0;
      trigger_uncertain[c] = 0;
      spurious_pending[c] = 0;
      arm_cycle[c] = -100;
    end
    for (int b = 0; b < BANKS; b++) begin
      buffer_occupancy[b] = 0;
      if (cycle - last_writeback_cycle[b] < 4) begin
        for (int c = b * 8; c < b * 8 + 8; c++)
          for (int r = 0; r < 32; r++)
            if (writeback_recent[c][r] > cycle - 4)
              register_known[c][r] = 0;
      end
    end
    for (int level_index = 0; level_index < 4; level_index++) begin
      round_pointer[level_index] = 0;
      pointer_other_valid[level_index] = 0;
      yield_cycle[level_index] = -1;
    end
    for (int i = 0; i < 8; i++) begin
      snoop_seen[i] = 0;
      snoop_match[i] = '0;
    end
    if (event_pending) begin
      resume_pc_known[event_context] = 0;
      park_record_known[event_context] = 0;
    end
    for (int i = 0; i < 2; i++)
      if (recent_event_valid[i]) begin
        resume_pc_known[recent_event_context[i]] = 0;
        park_record_known[recent_event_context[i]] = 0;
      end
    event_pending = 0;
    for (int i = 0; i < 4; i++)
      read_stage[i].valid = 0;
    for (int i = 0; i < HISTORY; i++)
      history[i].cycle = -1;
    previous_offer_valid = 0;
    previous_taken = 0;
    steal_allowance = 0;
    new_epoch();
    credits_granted = 0;
    returns_accepted = 0;
    credit_pulses_since_reset = 0;
    if (config_active)
      config_reset_overlap = 1;
    config_renewed = 0;

    // A read whose request line rose before this reset was carried out before
    // it or is answered with error, so values from after it are not valid.
    if (config_active && $realtime >= config_raise_time)
      config_frozen = 1;
  endtask

  // events
  task automatic apply_event();
    int c;
    int r;
    int count_sure;
    int count_all;
    c = event_context;
    r = event_register;
    if (c >= N)
      return;
    trace(c, $sformatf("event %0d reg x%0d pc %h addr %h applied; outstanding %h triggered %0d", event_kind, r,
      event_pc, event_address, outstanding[c], triggered[c]));
    case (event_kind)
      LOAD, MISS: begin
        if (r != 0 && outstanding[c][r]) begin
          parked_registers[c][r] = 1'b1;
          park_applied_cycle[c][r] = cycle;
          // if that return entered already, a full scoreboard parks the context for the next free entry
          if (event_kind == MISS && uncertain[c][r] && popcount(outstanding[c] & ~register_bit(r)) >= FULL) begin
            parked_for_entry[c] = 1;
            parked_for_entry_uncertain[c] = 1;
            entry_park_cycle[c] = cycle;
          end
        end else if (event_kind == MISS) begin
          count_sure = popcount(outstanding[c] & ~uncertain[c]);
          count_all = popcount(outstanding[c]);
          if (count_sure >= FULL) begin
            parked_for_entry[c] = 1;
            parked_for_entry_uncertain[c] = 0;
          end else if (count_all >= FULL) begin
            parked_for_entry[c] = 1;
            parked_for_entry_uncertain[c] = 1;
          end
          entry_park_cycle[c] = cycle;
        end
        write_park_store(c);
      end
      CANCEL: begin
        if (r != 0 && outstanding[c][r])
          clear_entry(c, r);
      end
      ARM: begin
        armed[c] = 1;
        triggered[c] = 0;
        trigger_uncertain[c] = spurious_pending[c];
        spurious_pending[c] = 0;
      end
      WAIT: begin
        if (!triggered[c]) begin
          waiting[c] = 1;
          waiting_uncertain[c] = trigger_uncertain[c];
          wait_applied_cycle[c] = cycle;
        end
        write_park_store(c);
      end
      YIELD: begin
        round_pointer[level[c]] = (c + 1) % N;
        pointer_other_valid[level[c]] = 0;
        yield_cycle[level[c]] = cycle;
      end
      STOP: begin
        if (enable_uncertain[c])
          fail($sformatf("bench raced STOP of context %0d against a ring write", c));
        enabled[c] = 0;
        write_park_store(c);
      end
      default: ;
    endcase
  endtask

  task automatic write_park_store(int c);
    resume_pc[c] = event_pc;
    resume_pc_known[c] = 1;
    resume_pc_other_valid[c] = 0;
    park_record[c] = event_address;
    park_record_known[c] = 1;
    resume_flag[c] = 1;
    resume_uncertain[c] = 0;
    resume_set_cycle[c] = cycle;
  endtask

  // snoop triggers land two cycles after the snoop
  task automatic fire_snoops();
    int slot;
    longint snoop_cycle;
    slot = (cycle - 2) % 8;
    if (!snoop_seen[slot] || snoop_seen_cycle[slot] != cycle - 2)
      return;
    snoop_cycle = snoop_seen_cycle[slot];
    for (int c = 0; c < N; c++) begin
      if (snoop_match[slot][c])
        trace(c, $sformatf("snoop of cycle %0d fires, arm cycle %0d", snoop_cycle, arm_cycle[c]));
      if (snoop_match[slot][c]) begin
        if (arm_cycle[c] > snoop_cycle) begin
          trigger_uncertain[c] = 1;
          if (waiting[c])
            waiting_uncertain[c] = 1;
        end else begin
          triggered[c] = 1;
          trigger_uncertain[c] = 0;
          waiting[c] = 0;
          waiting_uncertain[c] = 0;
        end
      end
    end
  endtask

  task automatic accept_arm(int c, logic [31:0] address);
    for (int back = 1; back <= 3; back++) begin
      int slot;
      slot = (cycle - back) % 8;
      if (snoop_seen[slot] && snoop_seen_cycle[slot] == cycle - back && armed[c] &&
          snoop_seen_address[slot] == armed_address[c])
        spurious_pending[c] = 1;
    end
    armed_address[c] = address;
    armed[c] = 1;
    arm_cycle[c] = cycle;
  endtask

  // configuration values
  function automatic logic [31:0] control_value(int c);
    logic [31:0] value;
    value = 32'd0;
    value[0] = enabled[c];
    value[2:1] = level[c];
    value[15:8] = quota[c];
    value[16] = parked_registers[c] != 0 || parked_for_entry[c];
    value[17] = waiting[c];
    value[18] = resume_flag[c];
    return value;
  endfunction

  function automatic logic [31:0] control_mask(int c);
    logic [31:0] mask;
    mask = 32'h0007_ff07;
    if (enable_uncertain[c])
      mask[0] = 0;
    if (control_uncertain[c])
      mask[15:1] = 0;
    if ((parked_registers[c] & uncertain[c]) != 0 || parked_for_entry_uncertain[c])
      mask[16] = 0;
    if (waiting_uncertain[c])
      mask[17] = 0;
    if (resume_uncertain[c] || enable_uncertain[c])
      mask[18] = 0;
    return mask;
  endfunction

  function automatic int decode(logic [11:0] address, output int c);
    c = address[7:0];
    if (address == 12'h000)
      return 0;
    if (address[11:8] >= 1 && address[11:8] <= 3 && address[7:0] < N)
      return address[11:8];
    return -1;
  endfunction

  task automatic add_config_value(logic [31:0] value, logic [31:0] mask);
    for (int i = 0; i < config_values.size(); i++)
      if (config_values[i] == value && config_masks[i] == mask)
        return;
    if (config_values.size() >= 48) begin
      config_any_value = 1;
      return;
    end
    config_values.push_back(value);
    config_masks.push_back(mask);
  endtask

  task automatic sample_config_read();
    int c;
    c = config_context;
    case (config_kind)
      0: add_config_value({16'd0, 8'(BANKS), 8'(CONTEXTS)}, 32'hffff_ffff);
      1: add_config_value(control_value(c), control_mask(c));
      2: begin
        add_config_value(resume_pc[c], resume_pc_known[c] ? 32'hffff_ffff : 32'd0);
        if (resume_pc_other_valid[c])
          add_config_value(resume_pc_other[c], 32'hffff_ffff);
      end
      3: add_config_value(park_record[c], park_record_known[c] ? 32'hffff_ffff : 32'd0);
      default: ;
    endcase
  endtask

  task automatic begin_config();
    int c;
    config_kind = decode(config_address, c);
    config_context = c;
    config_values.delete();
    config_masks.delete();
    config_any_value = 0;
    config_reset_overlap = core_in_reset;
    config_frozen = 0;
    config_renewed = 0;
    config_park_read = 0;
    config_active = 1;
    if (config_kind < 0)
      return;
    saved_level = level[c];
    saved_quota = quota[c];
    saved_control_uncertain = control_uncertain[c];
    saved_resume_flag = resume_flag[c];
    saved_resume_uncertain = resume_uncertain[c];
    saved_resume_set_cycle = resume_set_cycle[c];
    saved_enable_uncertain = enable_uncertain[c];
    saved_enable_target = enable_target[c];
    saved_resume_pc = resume_pc[c];
    saved_resume_pc_known = resume_pc_known[c];
    saved_resume_pc_other = resume_pc_other[c];
    saved_resume_pc_other_valid = resume_pc_other_valid[c];
    if (config_write && core_in_reset) begin
      if (config_kind == 2) begin
        resume_pc_other[c] = config_data;
        resume_pc_other_valid[c] = 1;
      end
      return;
    end
    if (!config_write) begin
      if (config_kind == 2 || config_kind == 3) begin
        config_park_read = 1;
        steal_allowance = 1;
      end
      sample_config_read();
      return;
    end
    case (config_kind)
      1: begin
        level_other[c] = level[c];
        quota_other[c] = quota[c];
        level[c] = config_data[2:1];
        quota[c] = config_data[15:8];
        control_uncertain[c] = 0;
        new_epoch();
        if (config_data[0] != enabled[c] || enable_uncertain[c]) begin
          if (config_data[0] && !enabled[c]) begin
            resume_flag[c] = 1;
            resume_uncertain[c] = 0;
            resume_set_cycle[c] = cycle;
          end
          enable_uncertain[c] = 1;
          enable_target[c] = config_data[0];
        end
      end
      2: begin
        resume_pc_other[c] = resume_pc[c];
        resume_pc_other_valid[c] = resume_pc_known[c];
        resume_pc[c] = config_data;
        resume_pc_known[c] = 1;
      end
      default: ;
    endcase
  endtask

  // a request that the node refused after all
  task automatic cancel_config();
    int c;
    c = config_context;
    config_active = 0;
    config_renewed = 0;
    if (config_park_read)
      steal_allowance = 0;
    if (config_kind < 0 || !config_write)
      return;
    level[c] = saved_level;
    quota[c] = saved_quota;
    new_epoch();
    control_uncertain[c] = saved_control_uncertain;
    resume_flag[c] = saved_resume_flag;
    resume_uncertain[c] = saved_resume_uncertain;
    resume_set_cycle[c] = saved_resume_set_cycle;
    enable_uncertain[c] = saved_enable_uncertain;
    enable_target[c] = saved_enable_target;
    resume_pc[c] = saved_resume_pc;
    resume_pc_known[c] = saved_resume_pc_known;
    resume_pc_other[c] = saved_resume_pc_other;
    resume_pc_other_valid[c] = saved_resume_pc_other_valid;
  endtask

  task automatic end_config(bit lost, bit error_seen);
    int c;
    c = config_context;

    // a write raised after the core reset is an ordinary request
    if (config_renewed && error_seen && !lost) begin
      fail($sformatf("write of %h to %h raised after the core reset answered with error%s", config_data, config_address,
        config_kind == 1 && config_data[0] && enabled[c] ? " yet carried out" : ""));
      cancel_config();
      return;
    end
    config_active = 0;
    if (config_park_read)
      steal_allowance = 0;
    if (config_kind < 0 || !config_write)
      return;
    if (config_kind == 1) begin
      if (config_reset_overlap)
        return;
      if (lost || error_seen) begin
        if (enable_uncertain[c] && enable_target[c] != enabled[c])
          fail($sformatf("bench left the enable of context %0d uncertain", c));
        enable_uncertain[c] = 0;
        if (level_other[c] != level[c] || quota_other[c] != quota[c])
          control_uncertain[c] = 1;
        return;
      end
      if (enable_uncertain[c]) begin
        enabled[c] = enable_target[c];
        enable_uncertain[c] = 0;
      end
    end else if (config_kind == 2) begin
      if (!lost && !error_seen)
        resume_pc_other_valid[c] = 0;
    end
  endtask

  // core clock step
  bit offer_valid;
  int offer_context;
  bit offer_resume;
  logic [31:0] offer_pc;

  task automatic observe_issue(longint t, bit ready_now);
    bit found;
    longint window_low;
    longint s;
    longint latest;
    longint earliest;
    bit via_uncertain;
    int slot;
    offer_valid = pipe_issue_valid === 1'b1;
    offer_context = pipe_issue_context;
    offer_resume = pipe_issue_resume;
    offer_pc = pipe_issue_pc;
    if (pipe_issue_valid !== 1'b0 && pipe_issue_valid !== 1'b1)
      fail("pipe_issue_valid is unknown");
    if (previous_offer_valid && !previous_taken) begin
      if (!offer_valid)
        fail($sformatf("offer of context %0d withdrawn while ready was low", previous_offer_context));
      else if (offer_context != previous_offer_context || offer_resume != previous_offer_resume ||
               (offer_resume && offer_pc !== previous_offer_pc))
        fail($sformatf("offer changed while ready was low: context %0d resume %0d pc %h became context %0d resume %0d pc %h",
          previous_offer_context, previous_offer_resume, previous_offer_pc, offer_context, offer_resume, offer_pc));
    end else if (offer_valid) begin
      issues++;
      if (!previous_offer_valid || ready_two_ago) begin
        window_low = t - 1;
        exact_issues++;
      end else begin
        window_low = last_appear_cycle;
        if (window_low < t - HISTORY + 2)
          window_low = t - HISTORY + 2;
        window_issues++;
      end
      found = 0;
      via_uncertain = 0;
      latest = -1;
      earliest = -1;
      for (s = t - 1; s >= window_low; s--) begin
        slot = s % HISTORY;
        if (history[slot].cycle != s)
          continue;
        if ((history[slot].choice == offer_context && resume_matches(history[slot].resume, history[slot].resume_uncertain,
             history[slot].pc, history[slot].pc_known, history[slot].pc_other, history[slot].pc_other_valid)) ||
            (history[slot].alternative == offer_context && resume_matches(resume_flag[offer_context],
             resume_uncertain[offer_context], resume_pc[offer_context], resume_pc_known[offer_context], 0, 0))) begin
          if (latest < 0)
            latest = s;
          earliest = s;
        end else if (history[slot].allowed_uncertain[offer_context] &&
                     resume_matches(history[slot].resume_of[offer_context], history[slot].resume_free_of[offer_context],
                       history[slot].pc_of[offer_context], history[slot].pc_known_of[offer_context], 0, 0)) begin
          if (latest < 0)
            latest = s;
          earliest = s;
          via_uncertain = 1;
        end
      end
      if (latest >= 0) begin
        found = 1;
        if (via_uncertain) begin
          uncertain_issues++;
          resolve_selected(offer_context, earliest);
        end
        apply_selection(offer_context, latest, earliest);
        s = latest - 1;
      end
      if (!found) begin
        slot = (t - 1) % HISTORY;
        if (history[slot].cycle == t - 1)
          fail($sformatf("issue of context %0d (resume %0d pc %h) not allowed; expected context %0d (resume %0d pc %h)",
            offer_context, offer_resume, offer_pc, history[slot].choice, history[slot].resume, history[slot].pc));
        else
          fail($sformatf("issue of context %0d with no selection cycle to explain it", offer_context));
      end
      trace(offer_context, $sformatf("issued, resume %0d pc %h, selected in %0d of %0d..%0d, pointer %0d count %0d",
        offer_resume, offer_pc, s + 1, window_low, t - 1, round_pointer[level[offer_context]], quota_count[offer_context]));
      last_appear_cycle = t;
    end else begin
      slot = (t - 1) % HISTORY;
      if (history[slot].cycle == t - 1 && history[slot].any_sure) begin
        if (steal_allowance > 0)
          steal_allowance--;
        else
          fail($sformatf("no issue although context %0d was eligible in cycle %0d", history[slot].choice, t - 1));
      end
    end
    previous_offer_valid = offer_valid;
    previous_taken = offer_valid && pipe_issue_ready === 1'b1;
    previous_offer_context = offer_context;
    previous_offer_resume = offer_resume;
    previous_offer_pc = offer_pc;
  endtask

  function automatic bit resume_matches(bit expect_resume, bit resume_free, logic [31:0] pc, bit pc_known,
                                        logic [31:0] pc_other, bit pc_other_valid);
    if (!resume_free && offer_resume != expect_resume)
      return 0;
    if (offer_resume && pc_known && offer_pc !== pc && !(pc_other_valid && offer_pc === pc_other))
      return 0;
    return 1;
  endfunction

  // a selection in cycle s shows the context eligible on the state from before the end of s
  task automatic resolve_selected(int c, longint s);
    logic [31:0] bits;
    bits = parked_registers[c] & uncertain[c];
    for (int r = 1; r < 32; r++)
      if (bits[r] && park_applied_cycle[c][r] < s)
        resolve_register(c, r);
    for (int r = 1; r < 32; r++)
      if (parked_registers[c][r] && park_applied_cycle[c][r] < s)
        parked_registers[c][r] = 1'b0;
    if (entry_park_cycle[c] < s) begin
      parked_for_entry[c] = 0;
      parked_for_entry_uncertain[c] = 0;
    end
    if (wait_applied_cycle[c] < s) begin
      waiting[c] = 0;
      waiting_uncertain[c] = 0;
    end
    if (enable_uncertain[c] && enable_target[c]) begin
      enabled[c] = 1;
      enable_uncertain[c] = 0;
    end
  endtask

  task automatic record_history(longint t);
    logic [N-1:0] sure;
    logic [N-1:0] maybe;
    int state;
    int choice;
    int slot;
    sure = '0;
    maybe = '0;
    for (int c = 0; c < N; c++) begin
      state = eligibility(c);
      if (state == 1)
        sure[c] = 1'b1;
      else if (state == 2)
        maybe[c] = 1'b1;
    end
    slot = t % HISTORY;
    choice = choose(sure);
    history[slot].cycle = t;
    history[slot].any_sure = choice >= 0;
    history[slot].choice = choice;
    history[slot].allowed_uncertain = '0;
    history[slot].alternative = -1;
    history[slot].epoch = config_epoch;
    if (pointer_other_valid[0] || pointer_other_valid[1] || pointer_other_valid[2] || pointer_other_valid[3]) begin
      int kept [4];
      for (int l = 0; l < 4; l++) begin
        kept[l] = round_pointer[l];
        if (pointer_other_valid[l])
          round_pointer[l] = pointer_other[l];
      end
      history[slot].alternative = choose(sure | maybe);
      for (int l = 0; l < 4; l++)
        round_pointer[l] = kept[l];
    end
    if (choice >= 0) begin
      history[slot].resume = resume_flag[choice];
      history[slot].resume_uncertain = resume_uncertain[choice];
      history[slot].pc = resume_pc[choice];
      history[slot].pc_known = resume_pc_known[choice];
      history[slot].pc_other = resume_pc_other[choice];
      history[slot].pc_other_valid = resume_pc_other_valid[choice];
    end
    if (maybe != 0) begin
      for (int c = 0; c < N; c++) begin
        if (maybe[c]) begin
          logic [N-1:0] trial;
          trial = sure;
          trial[c] = 1'b1;
          if (choose(trial) == c) begin
            history[slot].allowed_uncertain[c] = 1'b1;
            history[slot].resume_of[c] = resume_flag[c];
            history[slot].resume_free_of[c] = resume_uncertain[c];
            history[slot].pc_of[c] = resume_pc[c];
            history[slot].pc_known_of[c] = resume_pc_known[c] && !resume_pc_other_valid[c];
          end
        end
      end
    end
  endtask

  task automatic observe_operands(longint t);
    read_record_t read;
    int slot;
    logic [31:0] seen1;
    logic [31:0] seen2;
    slot = (t - 2) % 4;
    read = read_stage[slot];
    if (pipe_operand_valid !== 1'b0 && pipe_operand_valid !== 1'b1)
      fail("pipe_operand_valid is unknown");
    if (!read.valid || read.cycle != t - 2) begin
      if (pipe_operand_valid === 1'b1)
        fail("operands delivered with no read two cycles earlier");
      return;
    end
    read_stage[slot].valid = 0;
    if (pipe_operand_valid !== 1'b1) begin
      fail($sformatf("no operands for the read of context %0d in cycle %0d", read.context_number, read.cycle));
      return;
    end
    if (pipe_operand_miss !== 1'b0 && pipe_operand_miss !== 1'b1) begin
      fail("pipe_operand_miss is unknown");
      return;
    end
    if (read.expect_miss == MISSES && !pipe_operand_miss)
      fail($sformatf("read of context %0d (rs1 x%0d rs2 x%0d rd x%0d load %0d) in cycle %0d should miss",
        read.context_number, read.rs1, read.rs2, read.rd, read.load, read.cycle));
    if (read.expect_miss == HIT && pipe_operand_miss)
      fail($sformatf("read of context %0d (rs1 x%0d rs2 x%0d rd x%0d load %0d) in cycle %0d should not miss",
        read.context_number, read.rs1, read.rs2, read.rd, read.load, read.cycle));
    if (read.expect_miss == EITHER) begin
      int c;
      int rd;
      c = read.context_number;
      rd = read.rd;
      if (read.allocation_uncertain && allocation_pending[c][rd] > 0)
        allocation_pending[c][rd]--;
      if (!pipe_operand_miss) begin
        bit keep_park;
        // a park applied after this read waits for the load the read allocated
        keep_park = read.load && rd != 0 && parked_registers[c][rd] && park_applied_cycle[c][rd] > read.cycle;
        for (int r = 1; r < 32; r++)
          if (read.resolve_mask[r])
            resolve_register(c, r);
        if (read.load && rd != 0) begin
          outstanding[c][rd] = 1'b1;
          uncertain[c][rd] = 1'b0;
          if (keep_park)
            parked_registers[c][rd] = 1'b1;
        end
      end else if (read.allocation_speculative && uncertain[c][rd] && allocation_pending[c][rd] == 0) begin
        bit old_entry;
        old_entry = 0;
        for (int i = 0; i < return_queue.size(); i++)
          if (return_queue[i].context_number == c && return_queue[i].register_number == rd && !return_queue[i].dropped)
            old_entry = 1;
        if (!old_entry) begin
          outstanding[c][rd] = 1'b0;
          uncertain[c][rd] = 1'b0;
          parked_registers[c][rd] = 1'b0;
        end
      end
    end
    if (pipe_operand_miss)
      return;
    seen1 = pipe_operand_data[31:0];
    seen2 = pipe_operand_data[63:32];
    if (read.known1 && seen1 !== read.value1 &&
        !(pipe_wb_valid && pipe_wb_ready && pipe_wb_context == read.context_number && pipe_wb_reg == read.rs1 &&
          read.rs1 != 0 && seen1 === pipe_wb_data))
      fail($sformatf("context %0d x%0d read in cycle %0d gave %h, expected %h",
        read.context_number, read.rs1, read.cycle, seen1, read.value1));
    if (read.known2 && seen2 !== read.value2 &&
        !(pipe_wb_valid && pipe_wb_ready && pipe_wb_context == read.context_number && pipe_wb_reg == read.rs2 &&
          read.rs2 != 0 && seen2 === pipe_wb_data))
      fail($sformatf("context %0d x%0d read in cycle %0d gave %h, expected %h",
        read.context_number, read.rs2, read.cycle, seen2, read.value2));
  endtask

  task automatic accept_read(longint t);
    read_record_t read;
    logic [31:0] mask;
    logic [31:0] sure_bits;
    logic [31:0] maybe_bits;
    bit sure_miss;
    bit maybe_miss;
    int c;
    c = pipe_read_context;
    read.valid = 1;
    read.cycle = t;
    read.context_number = c;
    read.rs1 = pipe_read_rs1;
    read.rs2 = pipe_read_rs2;
    read.rd = pipe_read_rd;
    read.load = pipe_read_load;
    read.allocation_uncertain = 0;
    read.allocation_speculative = 0;
    read.resolve_mask = 0;
    read.known1 = 0;
    read.known2 = 0;
    if (c >= N) begin
      read.expect_miss = HIT;
      read.known1 = 1;
      read.known2 = 1;
      read.value1 = 0;
      read.value2 = 0;
      read_stage[t % 4] = read;
      return;
    end
    mask = register_bit(read.rs1) | register_bit(read.rs2) | register_bit(read.rd);
    sure_bits = outstanding[c] & ~uncertain[c];
    maybe_bits = (outstanding[c] & uncertain[c]) | cleared_now[c];
    sure_miss = (mask & sure_bits) != 0 || (read.load && popcount(sure_bits) >= FULL);
    maybe_miss = (mask & maybe_bits) != 0 || (read.load && popcount(sure_bits | maybe_bits) >= FULL);
    read.expect_miss = sure_miss ? MISSES : (maybe_miss ? EITHER : HIT);
    read.resolve_mask = mask & outstanding[c] & uncertain[c];
    if (read.load && read.rd != 0) begin
      if (read.expect_miss == HIT) begin
        outstanding[c][read.rd] = 1'b1;
        uncertain[c][read.rd] = 1'b0;
      end else if (read.expect_miss == EITHER) begin
        allocation_pending[c][read.rd]++;
        read.allocation_uncertain = 1;
        if (!outstanding[c][read.rd]) begin
          outstanding[c][read.rd] = 1'b1;
          uncertain[c][read.rd] = 1'b1;
          read.allocation_speculative = 1;
        end
      end
    end
    trace(c, $sformatf("read rs1 x%0d rs2 x%0d rd x%0d load %0d expect %0d outstanding %h uncertain %h",
      read.rs1, read.rs2, read.rd, read.load, read.expect_miss, outstanding[c], uncertain[c]));
    read_stage[t % 4] = read;
  endtask

  task automatic snapshot_read(longint t);
    int slot;
    int c;
    slot = (t - 1) % 4;
    if (!read_stage[slot].valid || read_stage[slot].cycle != t - 1)
      return;
    c = read_stage[slot].context_number;
    if (c >= N)
      return;
    read_stage[slot].value1 = read_stage[slot].rs1 == 0 ? 32'd0 : register_value[c][read_stage[slot].rs1];
    read_stage[slot].known1 = read_stage[slot].rs1 == 0 ? 1'b1 : register_known[c][read_stage[slot].rs1];
    read_stage[slot].value2 = read_stage[slot].rs2 == 0 ? 32'd0 : register_value[c][read_stage[slot].rs2];
    read_stage[slot].known2 = read_stage[slot].rs2 == 0 ? 1'b1 : register_known[c][read_stage[slot].rs2];
  endtask

  task automatic accept_writeback(longint t);
    int c;
    int r;
    c = pipe_wb_context;
    r = pipe_wb_reg;
    if (c >= N)
      return;
    last_writeback_cycle[bank_of(c)] = t;
    if (r == 0)
      return;
    for (int i = 0; i < return_queue.size(); i++)
      if (return_queue[i].context_number == c && return_queue[i].register_number == r &&
          return_queue[i].state == ENTRY_UNCERTAIN && !return_queue[i].dropped) begin
        register_known[c][r] = 0;
        return;
      end
    register_value[c][r] = pipe_wb_data;
    register_known[c][r] = 1;
    writeback_recent[c][r] = t;
  endtask

  task automatic accept_return(longint t);
    return_record_t record;
    int c;
    int r;
    c = lret_tag[CW+4:5];
    r = lret_tag[4:0];
    record.context_number = c;
    record.register_number = r;
    record.data = lret_data;
    record.accept_cycle = t;
    record.state = QUEUED;
    record.dropped = c >= N || r == 0 || !outstanding[c][r];
    record.bank = c >= N ? 0 : bank_of(c);
    trace(c, $sformatf("return x%0d data %h accepted", r, lret_data));
    if (!record.dropped) begin
      for (int i = 0; i < return_queue.size(); i++)
        if (return_queue[i].context_number == c && return_queue[i].register_number == r && !return_queue[i].dropped)
          record.dropped = 1;
    end
    return_queue.push_back(record);
    returns_accepted++;
  endtask

  task automatic accept_snoop(longint t);
    int slot;
    slot = t % 8;
    snoop_seen[slot] = 1;
    snoop_seen_cycle[slot] = t;
    snoop_seen_address[slot] = snoop_addr;
    snoop_match[slot] = '0;
    for (int c = 0; c < N; c++)
      if (armed[c] && armed_address[c] == snoop_addr)
        snoop_match[slot][c] = 1'b1;
  endtask

  task automatic core_step();
    longint t;
    bit ready_now;
    bit read_transfer;
    bit writeback_transfer;
    bit event_transfer;
    t = cycle;
    ready_now = pipe_read_ready === 1'b1;

    // reset pin and ready timing
    // The ready seen at edge n was set at edge n-1, so a reset that acts two
    // to three edges after the pin moves shows at the third or fourth edge.
    if (rst_n === 1'b0) begin
      pin_low_edges++;
      pin_high_edges = 0;
    end else begin
      if (pin_low_edges > 0 && pin_low_edges < 3 && !reset_bypass)
        fail($sformatf("bench held rst_n low for only %0d edges", pin_low_edges));
      pin_high_edges++;
      pin_low_edges = 0;
      core_pin_rose = 1;
    end
    if (core_seen_reset || !ready_now) begin
      if (pipe_wb_ready !== pipe_read_ready || pipe_event_ready !== pipe_read_ready)
        fail($sformatf("readies disagree: read %b writeback %b event %b", pipe_read_ready, pipe_wb_ready, pipe_event_ready));
    end
    if ((core_seen_reset || !ready_now) && !reset_bypass) begin
      if (pin_low_edges >= 4 && ready_now)
        fail("core ready high four edges after rst_n fell");
      if (rst_n === 1'b0 && pin_low_edges <= 2 && !ready_now && !core_in_reset && core_pin_rose)
        fail($sformatf("core ready fell %0d edges after rst_n fell", pin_low_edges - 1));
      if (rst_n === 1'b1 && pin_high_edges <= 2 && ready_now && core_in_reset)
        fail($sformatf("core reset ended %0d edges after rst_n rose", pin_high_edges - 1));
      if (rst_n === 1'b1 && pin_high_edges == 4 && !ready_now)
        fail("core reset still active four edges after rst_n rose");
    end
    core_was_in_reset = core_in_reset;
    core_in_reset = !ready_now;
    if (core_in_reset)
      core_seen_reset = 1;
    if (!core_seen_reset)
      return;
    if (core_in_reset && !core_was_in_reset)
      apply_core_reset();
    if (!core_in_reset && core_was_in_reset)
      reset_end_cycle = t;
    if (core_in_reset) begin
      // the reset has up to three edges to act on registered outputs
      if (rst_n === 1'b1 || pin_low_edges >= 4) begin
        if (pipe_issue_valid !== 1'b0)
          fail("pipe_issue_valid high during core reset");
        if (pipe_operand_valid !== 1'b0)
          fail("pipe_operand_valid high during core reset");
        if (lret_credit !== 1'b0)
          fail("lret_credit high during core reset");
      end
      previous_offer_valid = 0;
      ready_two_ago = 0;
      ready_one_ago = 0;
      if (config_cancel) begin
        config_cancel = 0;
        cancel_config();
      end
      if (config_finish) begin
        config_finish = 0;
        end_config(config_lost, config_finish_error);
      end
      if (config_start) begin
        config_start = 0;
        begin_config();
      end
      if (config_active)
        config_reset_overlap = 1;
      return;
    end

    // observe outputs of cycle t
    observe_issue(t, ready_now);
    observe_operands(t);
    if (lret_credit === 1'b1) begin
      credits_granted++;
      credit_pulses_since_reset++;
      if (credits_granted - returns_accepted > 8)
        fail($sformatf("credit pulse leaves the sender with %0d credits", credits_granted - returns_accepted));
    end else if (lret_credit !== 1'b0)
      fail("lret_credit is unknown");

    // the eight credits after a reset come in cycles 32 to 39
    if (reset_end_cycle >= 0 && t - reset_end_cycle < 32 && lret_credit !== 1'b0)
      fail($sformatf("credit pulse in cycle %0d after the reset ended", t - reset_end_cycle));
    if (reset_end_cycle >= 0 && t - reset_end_cycle >= 32 && t - reset_end_cycle <= 39 && lret_credit !== 1'b1)
      fail($sformatf("no credit pulse in cycle %0d after the reset ended", t - reset_end_cycle));

    // selection of cycle t sees the state as it stands now
    record_history(t);

    // ring configuration requests
    if (config_cancel) begin
      config_cancel = 0;
      cancel_config();
    end
    if (config_finish) begin
      config_finish = 0;
      end_config(config_lost, config_finish_error);
    end
    if (config_start) begin
      config_start = 0;
      begin_config();
    end

    // a write whose request line rises after the first sample out of reset is
    // new to the core, so it begins again on the state after the reset
    if (reset_end_cycle == t && config_active && config_write && config_reset_overlap &&
        $realtime < config_raise_time + 0.0005) begin
      begin_config();
      config_renewed = 1;
    end
    if (config_active && !config_write && !config_frozen)
      sample_config_read();

    read_transfer = pipe_read_valid === 1'b1;
    writeback_transfer = pipe_wb_valid === 1'b1;
    event_transfer = pipe_event_valid === 1'b1;

    // end of cycle updates in the order the specification fixes
    if (writeback_transfer && pipe_wb_context < N)
      last_writeback_cycle[bank_of(pipe_wb_context)] = t;
    for (int c = 0; c < N; c++)
      cleared_now[c] = 0;
    process_returns();
    recent_event_valid[1] = recent_event_valid[0];
    recent_event_context[1] = recent_event_context[0];
    recent_event_valid[0] = 0;
    if (event_pending) begin
      apply_event();
      recent_event_valid[0] = 1;
      recent_event_context[0] = event_context;
      event_pending = 0;
    end
    fire_snoops();
    if (read_transfer)
      accept_read(t);
    if (writeback_transfer)
      accept_writeback(t);
    snapshot_read(t);
    if (event_transfer) begin
      event_pending = 1;
      event_context = pipe_event_context;
      event_kind = pipe_event_kind;
      event_register = pipe_event_reg;
      event_pc = pipe_event_pc;
      event_address = pipe_event_addr;
      if (event_kind == ARM && event_context < N)
        accept_arm(event_context, event_address);
    end
    if (snoop_valid === 1'b1)
      accept_snoop(t);
    if (lret_valid === 1'b1)
      accept_return(t);

    ready_two_ago = ready_one_ago;
    ready_one_ago = pipe_issue_ready === 1'b1;
  endtask

  initial begin
    for (int c = 0; c < N; c++) begin
      for (int r = 0; r < 32; r++) begin
        register_value[c][r] = 0;
        register_known[c][r] = r == 0;
        park_applied_cycle[c][r] = -1;
        last_entry_cycle[c][r] = -100;
        writeback_recent[c][r] = -100;
      end
      entry_park_cycle[c] = -1;
      wait_applied_cycle[c] = -1;
      outstanding[c] = 0;
      uncertain[c] = 0;
      cleared_now[c] = 0;
      for (int r = 0; r < 32; r++)
        allocation_pending[c][r] = 0;
      parked_registers[c] = 0;
      parked_for_entry[c] = 0;
      parked_for_entry_uncertain[c] = 0;
      waiting[c] = 0;
      waiting_uncertain[c] = 0;
      enabled[c] = 0;
      enable_uncertain[c] = 0;
      enable_target[c] = 0;
      level[c] = 0;
      quota[c] = 0;
      quota_count[c] = 0;
      resume_flag[c] = 0;
      resume_uncertain[c] = 1;
      resume_set_cycle[c] = -1;
      resume_pc[c] = 0;
      resume_pc_known[c] = 0;
      resume_pc_other[c] = 0;
      resume_pc_other_valid[c] = 0;
      park_record[c] = 0;
      park_record_known[c] = 0;
      control_uncertain[c] = 0;
      for (int e = 0; e < 16; e++) begin
        epoch_level[e][c] = 0;
        epoch_quota[e][c] = 0;
      end
      armed[c] = 0;
      armed_address[c] = 0;
      arm_cycle[c] = -100;
      triggered[c] = 0;
      trigger_uncertain[c] = 0;
      spurious_pending[c] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      buffer_occupancy[b] = 0;
      last_writeback_cycle[b] = -100;
    end
    for (int i = 0; i < 4; i++) begin
      round_pointer[i] = 0;
      pointer_other_valid[i] = 0;
      yield_cycle[i] = -1;
      read_stage[i].valid = 0;
    end
    for (int i = 0; i < 8; i++) begin
      snoop_seen[i] = 0;
      snoop_match[i] = '0;
      snoop_seen_cycle[i] = -100;
    end
    for (int i = 0; i < HISTORY; i++)
      history[i].cycle = -1;
    recent_event_valid[0] = 0;
    recent_event_valid[1] = 0;
  end

  always @(posedge clk) begin
    core_step();
    cycle <= cycle + 1;
  end

  // ring node
  typedef struct packed {
    bit valid;
    bit response;
    bit write;
    logic [7:0] node;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
  } frame_t;

  localparam int IDLE = 0;
  localparam int BUSY = 1;
  localparam int DRAIN = 2;

  frame_t ring_input [4];
  int ring_reset_state [4];
  longint ring_cycle = 0;
  bit ring_seen_reset = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_pulse_edges = 0;
  int last_edge_state = 2;
  bit ring_reset_reached = 0;
  int node_state = IDLE;
  bit node_pending_uncertain = 0;
  frame_t node_request;
  int node_age = 0;
  int drain_left = 0;
  realtime core_pin_fall_time = -1.0;
  realtime core_pin_rise_time = -1.0;
  bit core_pin_low_seen = 0;
  longint ring_responses = 0;
  longint ring_errors_seen = 0;
  longint ring_passed = 0;
  realtime node_take_time;

  always @(negedge rst_n) begin
    core_pin_fall_time = $realtime;
    core_pin_low_seen = 1;
  end

  always @(posedge rst_n)
    core_pin_rise_time = $realtime;

  // core reset as the ring node can see it, 0 out, 1 in, 2 uncertain
  function automatic int node_core_view();
    realtime now;
    now = $realtime;
    if (rst_n === 1'b0)
      return (now - core_pin_fall_time >= 35.0) ? 1 : 2;
    if (!core_pin_low_seen)
      return 2;
    return (now - core_pin_rise_time >= 60.0) ? 0 : 2;
  endfunction

  function automatic bit core_reset_since(realtime start);
    return core_pin_fall_time >= start || rst_n === 1'b0;
  endfunction

  function automatic frame_t input_frame();
    frame_t frame;
    frame.valid = ring_in_valid === 1'b1;
    frame.response = ring_in_response;
    frame.write = ring_in_write;
    frame.node = ring_in_node;
    frame.address = ring_in_addr;
    frame.data = ring_in_data;
    frame.error = ring_in_error;
    return frame;
  endfunction

  bit provisional = 0;
  longint provisional_cycle = -1;

  task automatic start_request(frame_t frame);
    config_write = frame.write;
    config_address = frame.address;
    config_data = frame.data;
    config_lost = 0;
    config_finish_error = 0;
    config_start = 1;
  endtask

  // the core may act on a request before its emptied slot reaches the output
  task automatic take_request(frame_t frame);
    node_state = BUSY;
    node_request = frame;
    node_age = 0;
    if (provisional && provisional_cycle == ring_cycle - 2) begin
      provisional = 0;
      return;
    end
    node_take_time = $realtime;
    config_raise_time = $realtime - 10.0;
    start_request(frame);
  endtask

  task automatic refuse_request();
    if (provisional && provisional_cycle == ring_cycle - 2) begin
      provisional = 0;
      config_cancel = 1;
    end
  endtask

  task automatic lose_request();
    if (node_state == BUSY) begin
      config_lost = 1;
      config_finish_error = 0;
      config_finish = 1;
    end
    node_state = IDLE;
    node_pending_uncertain = 0;
  endtask

  task automatic check_response(frame_t frame);
    int c;
    int kind;
    bit value_ok;
    kind = decode(node_request.address, c);
    if (frame.response !== 1'b1 || frame.node !== NODE_ID || frame.write !== node_request.write ||
        frame.address !== node_request.address) begin
      fail($sformatf("ring response frame resp %0d node %h write %0d addr %h does not answer the request write %0d addr %h",
        frame.response, frame.node, frame.write, frame.address, node_request.write, node_request.address));
      return;
    end
    if (kind < 0 && !frame.error)
      fail($sformatf("ring access to unmapped address %h answered without error", node_request.address));
    if (kind >= 0 && frame.error && !core_reset_since(node_take_time) && !config_reset_overlap && !config_renewed)
      fail($sformatf("ring access to %h answered with error", node_request.address));
    if (frame.error)
      ring_errors_seen++;
    if (frame.error && !node_request.write && frame.data !== 32'd0)
      fail($sformatf("read of %h answered with error and data %h", node_request.address, frame.data));
    if (kind >= 0 && !frame.error) begin
      if (node_request.write) begin
        if (frame.data !== node_request.data)
          fail($sformatf("ring write response data %h, expected the write data %h", frame.data, node_request.data));
      end else if (!config_any_value) begin
        value_ok = 0;
        for (int i = 0; i < config_values.size(); i++)
          if (((frame.data ^ config_values[i]) & config_masks[i]) == 0)
            value_ok = 1;
        if (value_ok && kind == 1 && c < N && control_uncertain[c]) begin
          if (frame.data[2:1] == level_other[c] && frame.data[15:8] == quota_other[c]) begin
            level[c] = level_other[c];
            quota[c] = quota_other[c];
          end else if (frame.data[2:1] != level[c] || frame.data[15:8] != quota[c]) begin
            fail($sformatf("control of context %0d reads %h, neither the old nor the new value", c, frame.data));
          end
          control_uncertain[c] = 0;
        end
        if (!value_ok)
          fail($sformatf("ring read of %h gave %h, expected %h", node_request.address, frame.data,
            config_values.size() > 0 ? config_values[0] : 32'hx));
        if (value_ok && kind == 2 && c < N && resume_pc_other_valid[c]) begin
          resume_pc[c] = frame.data;
          resume_pc_known[c] = 1;
          resume_pc_other_valid[c] = 0;
        end
      end
    end
    ring_responses++;
    config_lost = 0;
    config_finish_error = frame.error;
    config_finish = 1;
  endtask

  always @(posedge ring_clk) begin
    frame_t now_in;
    frame_t old_in;
    frame_t out;
    int state_now;
    int state_before;
    int edge_state;
    int slot;
    int view;

    // ring register reset state at this edge, 0 out, 1 in, 2 uncertain
    // The reset acts two to three edges after the pin moves, so the registers
    // clear from the third or fourth low edge and run from the third or
    // fourth high edge.
    if (reset_bypass) begin
      edge_state = ring_rst_n === 1'b0 ? 1 : 0;
      ring_low_edges = 0;
      ring_high_edges = 4;
    end else if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_seen_reset = 1;
      if (ring_low_edges >= 4)
        edge_state = 1;
      else if (ring_low_edges == 3)
        edge_state = last_edge_state == 1 ? 1 : 2;
      else
        edge_state = last_edge_state;
    end else begin
      if (ring_low_edges > 0 && ring_low_edges < 3)
        fail($sformatf("bench held ring_rst_n low for only %0d edges", ring_low_edges));
      if (ring_low_edges > 0)
        ring_pulse_edges = ring_low_edges;
      ring_high_edges++;
      ring_low_edges = 0;
      if (!ring_seen_reset)
        edge_state = 2;
      else if (ring_high_edges <= 2)
        edge_state = ring_pulse_edges >= 3 ? 1 : 2;
      else if (ring_high_edges == 3)
        edge_state = 2;
      else
        edge_state = 0;
    end

    // the outputs seen now were set at the previous edge
    state_now = last_edge_state;
    last_edge_state = edge_state;
    now_in = input_frame();
    slot = ring_cycle % 4;
    ring_input[slot] = now_in;
    ring_reset_state[slot] = state_now;

    out.valid = ring_out_valid === 1'b1;
    out.response = ring_out_response;
    out.write = ring_out_write;
    out.node = ring_out_node;
    out.address = ring_out_addr;
    out.data = ring_out_data;
    out.error = ring_out_error;

    if (state_now == 1) begin
      lose_request();
      if (provisional) begin
        provisional = 0;
        config_cancel = 1;
      end
    end else if (ring_seen_reset && now_in.valid && !now_in.response && now_in.node == NODE_ID && !provisional &&
                 node_state != BUSY) begin
      provisional = 1;
      provisional_cycle = ring_cycle;
      node_take_time = $realtime;
      config_raise_time = $realtime + 10.0;
      start_request(now_in);
    end

    // after power-up the ring registers hold any value until the first reset acts
    if (state_now == 1)
      ring_reset_reached = 1;

    if (ring_seen_reset && ring_reset_reached && ring_cycle >= 2) begin
      old_in = ring_input[(ring_cycle - 2) % 4];
      state_before = ring_reset_state[(ring_cycle - 1) % 4];
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail("ring_out_valid is unknown");
      if (state_now == 1 || state_before == 1) begin
        if (out.valid)
          fail("ring_out_valid high while the ring domain is in reset");
        if (provisional && provisional_cycle == ring_cycle - 2)
          refuse_request();
      end else begin
        bit uncertain_reset;
        uncertain_reset = state_now == 2 || state_before == 2;
        if (node_state == BUSY)
          node_age++;
        if (node_state == BUSY && node_age > 80) begin
          fail($sformatf("no ring response to the request for %h", node_request.address));
          lose_request();
        end
        if (node_state == DRAIN) begin
          drain_left--;
          if (drain_left <= 0)
            node_state = IDLE;
        end
        if (!old_in.valid) begin
          if (out.valid) begin
            if (node_state == BUSY)
              check_response(out);
            else
              fail($sformatf("frame addr %h node %h appeared in an empty slot with no request pending", out.address, out.node));
            node_state = DRAIN;
            drain_left = 12;
            node_pending_uncertain = 0;
          end
        end else if (old_in.response || old_in.node != NODE_ID) begin
          if (!out.valid && uncertain_reset) begin
          end else if (out != old_in)
            fail($sformatf("passing frame node %h addr %h data %h changed (out valid %0d node %h addr %h data %h)",
              old_in.node, old_in.address, old_in.data, out.valid, out.node, out.address, out.data));
          else
            ring_passed++;
        end else begin
          view = node_core_view();
          if (out.valid)
            refuse_request();
          if (!out.valid) begin
            if (node_state == BUSY && !node_pending_uncertain)
              fail($sformatf("request for %h removed while the node was busy", old_in.address));
            else if (view == 1 && !uncertain_reset)
              fail($sformatf("request for %h removed while the core was in reset", old_in.address));
            else if (uncertain_reset && node_state != BUSY) begin
              take_request(old_in);
              node_pending_uncertain = 1;
            end else
              take_request(old_in);
          end else begin
            if (out.response !== 1'b1 || out.error !== 1'b1 || out.node !== NODE_ID || out.write !== old_in.write ||
                out.address !== old_in.address)
              fail($sformatf("request for %h turned into resp %0d error %0d node %h addr %h", old_in.address,
                out.response, out.error, out.node, out.address));
            else if (node_state == IDLE && view == 0)
              fail($sformatf("request for %h refused while the node was idle and the core out of reset", old_in.address));
            if (node_pending_uncertain)
              node_pending_uncertain = 0;
            ring_errors_seen++;
          end
        end
      end
    end
    ring_cycle++;
  end

endmodule
