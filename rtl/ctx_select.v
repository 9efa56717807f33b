module ctx_select #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,

  input [CONTEXTS-1:0] parked,
  input [CONTEXTS-1:0] waiting,
  input hold,
  input skid_valid,

  input event_q_valid,
  input [CW-1:0] event_q_context,
  input [CONTEXTS-1:0] event_q_hot,
  input [2:0] event_q_kind,

  input cfg_ctrl_write,
  input [CW-1:0] cfg_ctrl_context,
  input cfg_ctrl_enable,
  input [1:0] cfg_ctrl_priority,
  input [7:0] cfg_ctrl_quota,
  output reg [31:0] cfg_ctrl_rdata,

  output select_valid,
  output [CW-1:0] select_context,
  output select_resume
);

  localparam N = CONTEXTS;

  localparam [2:0] LOAD = 3'd0;
  localparam [2:0] MISS = 3'd1;
  localparam [2:0] WAIT = 3'd4;
  localparam [2:0] YIELD = 3'd5;
  localparam [2:0] STOP = 3'd6;

  wire [N-1:0] enable;
  wire [N-1:0] quota_left;
  wire [N-1:0] resume;
  wire [2*N-1:0] context_level;
  wire [8*N-1:0] quota;
  wire [4*N-1:0] level_mask;

  // event decode
  wire event_park = event_q_valid & ((event_q_kind == LOAD) | (event_q_kind == MISS) | (event_q_kind == WAIT));
  wire event_stop = event_q_valid & (event_q_kind == STOP);
  wire event_yield = event_q_valid & (event_q_kind == YIELD);

  // candidates by level
  wire [N-1:0] eligible = enable & ~parked & ~waiting;
  wire [4*N-1:0] level_eligible;
  wire [4*N-1:0] level_candidate;
  wire [3:0] level_any;
  wire [3:0] level_candidate_any;

  // round robin pickers
  // Each level has a picker over the candidates with quota left and one over
  // every eligible context, so a quota reload adds no depth to the loop. The
  // pickers are tree encoders that give the context number directly, which
  // keeps the park store address path short.
  localparam W = 1 << CW;
  localparam LEAVES = 2 * W;

  wire [8*CW-1:0] pick_index;

  genvar level;
  genvar kind;
  genvar stage;
  genvar i;

  generate
    for (level = 0; level < 4; level = level + 1) begin : level_vectors
      wire [N-1:0] in_level;

      for (i = 0; i < N; i = i + 1) begin : member
        assign in_level[i] = context_level[2*i+1:2*i] == level;
      end

      assign level_eligible[N*level+N-1:N*level] = eligible & in_level;
      assign level_candidate[N*level+N-1:N*level] = eligible & in_level & quota_left;
      assign level_any[level] = |level_eligible[N*level+N-1:N*level];
      assign level_candidate_any[level] = |level_candidate[N*level+N-1:N*level];
    end

    for (level = 0; level < 4; level = level + 1) begin : picker_level
      for (kind = 0; kind < 2; kind = kind + 1) begin : picker
        wire [N-1:0] vector = (kind == 0) ? level_candidate[N*level+N-1:N*level] : level_eligible[N*level+N-1:N*level];
        wire [N-1:0] masked = vector & level_mask[N*level+N-1:N*level];
        wire [2*LEAVES-3:0] valid;
        wire [CW*(2*LEAVES-2)-1:0] index;

        // leaves, masked half first, padded to a power of two
        for (i = 0; i < LEAVES; i = i + 1) begin : leaf
          if (i < N) begin : low
            assign valid[i] = masked[i];
          end else if (i >= W && i < W + N) begin : high
            assign valid[i] = vector[i-W];
          end else begin : pad
            assign valid[i] = 1'b0;
          end
          assign index[CW*i+CW-1:CW*i] = {CW{1'b0}};
        end

        // node n of stage s sits at 2*LEAVES - 2*(LEAVES >> s) + n
        for (stage = 1; stage <= CW; stage = stage + 1) begin : tree_stage
          localparam BASE = 2 * LEAVES - 2 * (LEAVES >> stage);
          localparam BELOW = 2 * LEAVES - 2 * (LEAVES >> (stage - 1));

          for (i = 0; i < (LEAVES >> stage); i = i + 1) begin : node
            wire left_valid = valid[BELOW+2*i];
            wire [CW-1:0] left_index = index[CW*(BELOW+2*i)+CW-1:CW*(BELOW+2*i)];
            wire [CW-1:0] right_index = index[CW*(BELOW+2*i+1)+CW-1:CW*(BELOW+2*i+1)];
            wire [CW-1:0] chosen_index = left_valid ? left_index : right_index;

            assign valid[BASE+i] = left_valid | valid[BELOW+2*i+1];
            assign index[CW*(BASE+i)+CW-1:CW*(BASE+i)] = chosen_index | ({{(CW-1){1'b0}}, ~left_valid} << (stage - 1));
          end
        end

        // the masked half wins when it has a candidate
        assign pick_index[CW*(2*level+kind)+CW-1:CW*(2*level+kind)] = valid[2*LEAVES-4] ? index[CW*(2*LEAVES-4)+CW-1:CW*(2*LEAVES-4)] : index[CW*(2*LEAVES-3)+CW-1:CW*(2*LEAVES-3)];
      end
    end
  endgenerate

  // level choice
  wire allow = ~hold & ~skid_valid;
  wire [3:0] chosen;
  wire [3:0] reload;
  wire [3:0] level_fire;
  wire [3:0] level_reload;
  wire [4*CW-1:0] level_index;

  assign chosen[3] = level_any[3];
  assign chosen[2] = level_any[2] & ~level_any[3];
  assign chosen[1] = level_any[1] & ~level_any[2] & ~level_any[3];
  assign chosen[0] = level_any[0] & ~level_any[1] & ~level_any[2] & ~level_any[3];

  assign reload = ~level_candidate_any;
  assign level_fire = chosen & {4{allow}};
  assign level_reload = level_fire & reload;

  generate
    for (level = 0; level < 4; level = level + 1) begin : level_select
      wire [CW-1:0] from_candidates = pick_index[CW*2*level+CW-1:CW*2*level];
      wire [CW-1:0] from_eligible = pick_index[CW*(2*level+1)+CW-1:CW*(2*level+1)];

      assign level_index[CW*level+CW-1:CW*level] = (reload[level] ? from_eligible : from_candidates) & {CW{chosen[level]}};
    end
  endgenerate

  assign select_context = level_index[CW-1:0] | level_index[2*CW-1:CW] | level_index[3*CW-1:2*CW] | level_index[4*CW-1:3*CW];
  assign select_valid = allow & (|level_any);

  // selection decoded for the state update
  wire [N-1:0] selected;
  wire [N-1:0] after;

  generate
    for (i = 0; i < N; i = i + 1) begin : decode
      localparam [CW-1:0] NUMBER = i;

      assign selected[i] = (select_context == NUMBER) & (|level_any);

      if (i == 0) begin : first_context
        assign after[i] = 1'b0;
      end else begin : later_context
        assign after[i] = select_context < NUMBER;
      end
    end
  endgenerate

  wire [N-1:0] fire = selected & {N{allow}};

  assign select_resume = |(selected & resume);

  // round robin pointers
  // A pointer is kept as the mask of contexts at or above it. The mask after
  // context N-1 is all zeros, which picks the same way as pointer 0.
  wire [N-1:0] yield_mask;
  wire [1:0] yield_level;

  generate
    for (i = 0; i < N; i = i + 1) begin : yield_decode
      localparam [CW-1:0] NUMBER = i;

      if (i == 0) begin : first_context
        assign yield_mask[i] = 1'b0;
      end else begin : later_context
        assign yield_mask[i] = event_q_context < NUMBER;
      end
    end

    for (level = 0; level < 4; level = level + 1) begin : pointer
      reg [N-1:0] mask;

      always @(posedge clk) begin
        if (reset) begin
          mask <= {N{1'b0}};
        end else if (event_yield & (yield_level == level)) begin
          mask <= yield_mask;
        end else if (level_fire[level]) begin
          mask <= after;
        end
      end

      assign level_mask[N*level+N-1:N*level] = mask;
    end
  endgenerate

  // per-context state
  generate
    for (i = 0; i < N; i = i + 1) begin : state
      localparam [CW-1:0] NUMBER = i;

      reg enabled;
      reg [1:0] level_number;
      reg [7:0] quota_value;
      reg [7:0] count;
      reg count_nonzero;
      reg resume_flag;

      wire event_here = event_q_hot[i];
      wire config_here = cfg_ctrl_write & (cfg_ctrl_context == NUMBER);
      wire stop_here = event_stop & event_here;
      wire reload_here = level_reload[level_number];

      // a quota of 0 reloads as 1
      wire [7:0] reload_value = {quota_value[7:1], quota_value[0] | (quota_value == 8'd0)};
      wire [7:0] reload_less = reload_value - 8'd1;
      wire [7:0] count_less = count - 8'd1;

      always @(posedge clk) begin
        if (reset) begin
          enabled <= 1'b0;
          level_number <= 2'd0;
          quota_value <= 8'd0;
        end else begin
          if (stop_here) begin
            enabled <= 1'b0;
          end else if (config_here) begin
            enabled <= cfg_ctrl_enable;
          end
          if (config_here) begin
            level_number <= cfg_ctrl_priority;
            quota_value <= cfg_ctrl_quota;
          end
        end
      end

      // Both decrements are formed from registers and count_nonzero mirrors
      // count, so the loop only adds a multiplexer after the selection.
      always @(posedge clk) begin
        if (reset) begin
          count <= 8'd0;
          count_nonzero <= 1'b0;
        end else if (fire[i]) begin
          count <= reload_here ? reload_less : count_less;
          count_nonzero <= reload_here ? (quota_value > 8'd1) : (count > 8'd1);
        end else if (reload_here) begin
          count <= reload_value;
          count_nonzero <= 1'b1;
        end
      end

      // a setting in the cycle of the selection wins over its clear
      always @(posedge clk) begin
        if (reset) begin
          resume_flag <= 1'b0;
        end else if ((event_here & (event_park | event_stop)) | (config_here & cfg_ctrl_enable & ~enabled)) begin
          resume_flag <= 1'b1;
        end else if (fire[i]) begin
          resume_flag <= 1'b0;
        end
      end

      assign enable[i] = enabled;
      assign context_level[2*i+1:2*i] = level_number;
      assign quota[8*i+7:8*i] = quota_value;
      assign quota_left[i] = count_nonzero;
      assign resume[i] = resume_flag;
    end
  endgenerate

  // readback and yield tables
  wire [2*(1<<CW)-1:0] level_table;
  wire [14*(1<<CW)-1:0] control_table;

  generate
    for (i = 0; i < (1 << CW); i = i + 1) begin : table_entry
      if (i < N) begin : present
        assign level_table[2*i+1:2*i] = context_level[2*i+1:2*i];
        assign control_table[14*i+13:14*i] = {resume[i], waiting[i], parked[i], quota[8*i+7:8*i], context_level[2*i+1:2*i], enable[i]};
      end else begin : absent
        assign level_table[2*i+1:2*i] = 2'd0;
        assign control_table[14*i+13:14*i] = 14'd0;
      end
    end
  endgenerate

  assign yield_level = level_table[2*event_q_context+:2];

  wire [13:0] control = control_table[14*cfg_ctrl_context+:14];

  always @* begin
    cfg_ctrl_rdata = {13'd0, control[13:11], control[10:3], 5'd0, control[2:0]};
  end

endmodule
