module ctx_scoreboard #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,

  input read_q_valid,
  input [CW-1:0] read_q_context,
  input [CONTEXTS-1:0] read_q_hot,
  input [4:0] read_q_rs1,
  input [4:0] read_q_rs2,
  input [4:0] read_q_rd,
  input read_q_load,
  output read_miss,

  input head_valid,
  input [CW+4:0] head_tag,
  input [CONTEXTS-1:0] head_hot,
  output head_take,
  input [CONTEXTS/8-1:0] return_room,
  output [CONTEXTS/8-1:0] return_write,

  input event_q_valid,
  input [CW-1:0] event_q_context,
  input [CONTEXTS-1:0] event_q_hot,
  input [2:0] event_q_kind,
  input [4:0] event_q_reg,

  output [CONTEXTS-1:0] parked
);

  localparam N = CONTEXTS;
  localparam BANKS = CONTEXTS / 8;
  localparam ROWS = 1 << CW;

  localparam [2:0] LOAD = 3'd0;
  localparam [2:0] MISS = 3'd1;
  localparam [2:0] CANCEL = 3'd2;

  // entry tables, padded with empty rows above CONTEXTS
  wire [4*ROWS-1:0] valid_table;
  wire [20*ROWS-1:0] register_table;

  // row look-ups by one-hot context
  // Each field bit gathers its 64 row terms into a vector and reduces it, so
  // that synthesis builds a balanced OR tree instead of a chain.
  wire [3:0] read_valid;
  wire [19:0] read_registers;
  wire [3:0] event_valid_entries;
  wire [19:0] event_registers;
  wire [3:0] head_valid_entries;
  wire [19:0] head_registers;

  genvar field;
  genvar line;
  generate
    for (field = 0; field < 24; field = field + 1) begin : lookup
      wire [N-1:0] read_terms;
      wire [N-1:0] event_terms;
      wire [N-1:0] head_terms;

      for (line = 0; line < N; line = line + 1) begin : term
        wire bit_value;

        if (field < 4) begin : valid_source
          assign bit_value = valid_table[4*line+field];
        end else begin : register_source
          assign bit_value = register_table[20*line+field-4];
        end

        assign read_terms[line] = bit_value & read_q_hot[line];
        assign event_terms[line] = bit_value & event_q_hot[line];
        assign head_terms[line] = bit_value & head_hot[line];
      end

      if (field < 4) begin : valid_bit
        assign read_valid[field] = |read_terms;
        assign event_valid_entries[field] = |event_terms;
        assign head_valid_entries[field] = |head_terms;
      end else begin : register_bit
        assign read_registers[field-4] = |read_terms;
        assign event_registers[field-4] = |event_terms;
        assign head_registers[field-4] = |head_terms;
      end
    end
  endgenerate

  // read check
  wire [3:0] read_hit;
  wire [3:0] read_free;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : read_entry
      wire [4:0] entry_register = read_registers[5*j+4:5*j];

      assign read_hit[j] = read_valid[j] & ((entry_register == read_q_rs1) | (entry_register == read_q_rs2) | (entry_register == read_q_rd));
    end
  endgenerate

  wire read_full = &read_valid;
  wire read_pending = |read_hit;

  assign read_miss = read_q_valid & (read_pending | (read_q_load & read_full));

  // allocation into the lowest free entry
  wire allocate = read_q_valid & read_q_load & (read_q_rd != 5'd0) & ~read_pending & ~read_full;

  assign read_free[0] = ~read_valid[0];
  assign read_free[1] = read_valid[0] & ~read_valid[1];
  assign read_free[2] = read_valid[0] & read_valid[1] & ~read_valid[2];
  assign read_free[3] = read_valid[0] & read_valid[1] & read_valid[2] & ~read_valid[3];

  // return match
  wire [CW-1:0] head_context = head_tag[CW+4:5];
  wire [4:0] head_register = head_tag[4:0];
  wire [3:0] head_hit;
  wire [BANKS-1:0] head_bank;

  generate
    for (j = 0; j < 4; j = j + 1) begin : head_entry
      assign head_hit[j] = head_valid_entries[j] & (head_registers[5*j+4:5*j] == head_register);
    end

    for (j = 0; j < BANKS; j = j + 1) begin : head_bank_decode
      assign head_bank[j] = |head_hot[8*j+7:8*j];
    end
  endgenerate

  wire head_known = |head_hit;
  wire head_room = |(return_room & head_bank);
  wire head_enter = head_valid & head_known & head_room;
  wire head_clear = head_valid & head_room;

  // a return with no entry is dropped and still frees its queue slot
  assign head_take = head_valid & (~head_known | head_room);

  assign return_write = {BANKS{head_enter}} & head_bank;

  // event against its context
  wire event_park = event_q_valid & ((event_q_kind == LOAD) | (event_q_kind == MISS));
  wire event_miss = event_q_valid & (event_q_kind == MISS);
  wire event_cancel = event_q_valid & (event_q_kind == CANCEL);
  wire [3:0] event_hit;

  generate
    for (j = 0; j < 4; j = j + 1) begin : event_entry
      assign event_hit[j] = event_valid_entries[j] & (event_registers[5*j+4:5*j] == event_q_reg);
    end
  endgenerate

  // A park is judged against the next state of its context, so a return
  // clearing in the same cycle counts as returned and a same-cycle allocation
  // by a read of that context counts as outstanding. Both outcomes of the
  // allocation are formed ahead and chosen last, because the allocation
  // waits for the read check.
  wire head_same = head_context == event_q_context;
  wire read_same = read_q_context == event_q_context;
  wire [3:0] return_clear_same = {4{head_clear & head_same}} & head_hit;
  wire [3:0] fill_same = {4{read_same}} & read_free;
  wire [3:0] kept_same = event_valid_entries & ~return_clear_same;
  wire [3:0] park_kept = event_hit & ~return_clear_same;
  wire [3:0] park_filled = park_kept | (fill_same & {4{read_q_rd == event_q_reg}});
  wire free_kept = event_miss & ~(|park_kept) & (&kept_same);
  wire free_filled = event_miss & ~(|park_filled) & (&(kept_same | fill_same));
  wire [3:0] park_entries = allocate ? park_filled : park_kept;
  wire park_free = allocate ? free_filled : free_kept;

  // per-context state
  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : state
      localparam [CW-1:0] NUMBER = i;

      reg [3:0] entry_valid;
      reg [19:0] entry_register;
      reg [3:0] wait_mask;
      reg wait_free;
      reg parked_flag;

      wire read_here = read_q_hot[i];
      wire head_here = head_hot[i];
      wire event_here = event_q_hot[i];

      wire [3:0] clear = ({4{head_clear & head_here}} & head_hit) | ({4{event_cancel & event_here}} & event_hit);
      wire [3:0] fill = {4{allocate & read_here}} & read_free;
      wire [3:0] valid_next = (entry_valid & ~clear) | fill;
      wire [3:0] wait_next = (wait_mask | ({4{event_park & event_here}} & park_entries)) & ~clear;
      wire free_next = (wait_free | (park_free & event_here)) & (&valid_next);

      always @(posedge clk) begin
        if (reset) begin
          entry_valid <= 4'd0;
          wait_mask <= 4'd0;
          wait_free <= 1'b0;
          parked_flag <= 1'b0;
        end else begin
          entry_valid <= valid_next;
          wait_mask <= wait_next;
          wait_free <= free_next;
          parked_flag <= (|wait_next) | free_next;
        end
      end

      for (j = 0; j < 4; j = j + 1) begin : entry
        always @(posedge clk) begin
          if (fill[j]) begin
            entry_register[5*j+4:5*j] <= read_q_rd;
          end
        end
      end

      assign valid_table[4*i+3:4*i] = entry_valid;
      assign register_table[20*i+19:20*i] = entry_register;
      assign parked[i] = parked_flag;
    end

    for (i = N; i < ROWS; i = i + 1) begin : empty
      assign valid_table[4*i+3:4*i] = 4'd0;
      assign register_table[20*i+19:20*i] = 20'd0;
    end
  endgenerate

endmodule
