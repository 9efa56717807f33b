`timescale 1ns/1ps

module reset_four_state_tb;

  localparam CONTEXTS = 64;
  localparam CW = (CONTEXTS > 128) ? 8 : (CONTEXTS > 64) ? 7 : (CONTEXTS > 32) ? 6 : 5;
  localparam WINDOW = 300;
  localparam CORE_OUTPUTS = 8;
  localparam RING_OUTPUTS = 2;

  // clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always begin
    #0.555;
    clk = 1'b1;
    #0.556;
    clk = 1'b0;
  end

  // the ring clock runs at 10 ns with an unrelated phase
  initial begin
    #2.9;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // idle inputs
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;
  wire [8:0] scan_in = 9'd0;
  wire pipe_issue_ready = 1'b1;
  wire pipe_read_valid = 1'b0;
  wire [CW-1:0] pipe_read_context = {CW{1'b0}};
  wire [4:0] pipe_read_rs1 = 5'd0;
  wire [4:0] pipe_read_rs2 = 5'd0;
  wire [4:0] pipe_read_rd = 5'd0;
  wire pipe_read_load = 1'b0;
  wire pipe_wb_valid = 1'b0;
  wire [CW-1:0] pipe_wb_context = {CW{1'b0}};
  wire [4:0] pipe_wb_reg = 5'd0;
  wire [31:0] pipe_wb_data = 32'd0;
  wire pipe_event_valid = 1'b0;
  wire [CW-1:0] pipe_event_context = {CW{1'b0}};
  wire [2:0] pipe_event_kind = 3'd7;
  wire [4:0] pipe_event_reg = 5'd0;
  wire [31:0] pipe_event_pc = 32'd0;
  wire [31:0] pipe_event_addr = 32'd0;
  wire lret_valid = 1'b0;
  wire [CW+4:0] lret_tag = {(CW+5){1'b0}};
  wire [31:0] lret_data = 32'd0;
  wire snoop_valid = 1'b0;
  wire [31:0] snoop_addr = 32'd0;
  wire ring_in_valid = 1'b0;
  wire ring_in_response = 1'b0;
  wire ring_in_write = 1'b0;
  wire [7:0] ring_in_node = 8'd0;
  wire [11:0] ring_in_addr = 12'd0;
  wire [31:0] ring_in_data = 32'd0;
  wire ring_in_error = 1'b0;

  // outputs
  wire [8:0] scan_out;
  wire pipe_issue_valid;
  wire [CW-1:0] pipe_issue_context;
  wire pipe_issue_resume;
  wire [31:0] pipe_issue_pc;
  wire pipe_read_ready;
  wire pipe_operand_valid;
  wire [63:0] pipe_operand_data;
  wire pipe_operand_miss;
  wire pipe_wb_ready;
  wire pipe_event_ready;
  wire lret_credit;
  wire ring_out_valid;
  wire ring_out_response;
  wire ring_out_write;
  wire [7:0] ring_out_node;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_error;

  gneiss_ctx #(.CONTEXTS(CONTEXTS)) dut (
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

  // Data outputs are left out, because they are defined only under their valid or resume bit.
  wire [CORE_OUTPUTS-1:0] core_outputs = {
    pipe_issue_valid,
    pipe_issue_resume,
    pipe_read_ready,
    pipe_operand_valid,
    pipe_operand_miss,
    pipe_wb_ready,
    pipe_event_ready,
    lret_credit
  };
  wire [RING_OUTPUTS-1:0] ring_outputs = {
    ring_out_valid,
    ring_out_error
  };

  function [8*24-1:0] core_name;
    input integer index;
    case (index)
      7: core_name = "pipe_issue_valid";
      6: core_name = "pipe_issue_resume";
      5: core_name = "pipe_read_ready";
      4: core_name = "pipe_operand_valid";
      3: core_name = "pipe_operand_miss";
      2: core_name = "pipe_wb_ready";
      1: core_name = "pipe_event_ready";
      default: core_name = "lret_credit";
    endcase
  endfunction

  function [8*24-1:0] ring_name;
    input integer index;
    ring_name = index == 1 ? "ring_out_valid" : "ring_out_error";
  endfunction

  function [8*40-1:0] phase_name;
    input integer phase;
    case (phase)
      0: phase_name = "after both resets";
      1: phase_name = "in or after the core reset alone";
      default: phase_name = "in or after the ring reset alone";
    endcase
  endfunction

  // checking starts three edges after each pin rises, when its domain has left reset
  reg core_checked = 1'b0;
  reg ring_checked = 1'b0;
  integer phase = 0;

  initial begin
    @(posedge rst_n);
    repeat (3) @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // samples
  // Outputs are sampled at the falling edge, half a cycle after they change.
  integer core_samples = 0;
  integer ring_samples = 0;
  integer core_unknown [0:CORE_OUTPUTS-1];
  integer ring_unknown [0:RING_OUTPUTS-1];
  real core_first [0:CORE_OUTPUTS-1];
  real ring_first [0:RING_OUTPUTS-1];
  integer core_first_phase [0:CORE_OUTPUTS-1];
  integer ring_first_phase [0:RING_OUTPUTS-1];
  integer index;

  initial begin
    for (index = 0; index < CORE_OUTPUTS; index = index + 1) begin
      core_unknown[index] = 0;
    end
    for (index = 0; index < RING_OUTPUTS; index = index + 1) begin
      ring_unknown[index] = 0;
    end
  end

  always @(negedge clk) begin : core_sample
    integer bit_index;
    if (core_checked) begin
      core_samples = core_samples + 1;
      for (bit_index = 0; bit_index < CORE_OUTPUTS; bit_index = bit_index + 1) begin
        if (core_outputs[bit_index] !== 1'b0 && core_outputs[bit_index] !== 1'b1) begin
          if (core_unknown[bit_index] == 0) begin
            core_first[bit_index] = $realtime;
            core_first_phase[bit_index] = phase;
          end
          core_unknown[bit_index] = core_unknown[bit_index] + 1;
        end
      end
    end
  end

  always @(negedge ring_clk) begin : ring_sample
    integer bit_index;
    if (ring_checked) begin
      ring_samples = ring_samples + 1;
      for (bit_index = 0; bit_index < RING_OUTPUTS; bit_index = bit_index + 1) begin
        if (ring_outputs[bit_index] !== 1'b0 && ring_outputs[bit_index] !== 1'b1) begin
          if (ring_unknown[bit_index] == 0) begin
            ring_first[bit_index] = $realtime;
            ring_first_phase[bit_index] = phase;
          end
          ring_unknown[bit_index] = ring_unknown[bit_index] + 1;
        end
      end
    end
  end

  // reset sequence
  // Each pin moves away from both clock edges and is held for more than three edges of its clock.
  initial begin
    #33.3;
    rst_n = 1'b1;
    #8.4;
    ring_rst_n = 1'b1;
    repeat (WINDOW) @(posedge ring_clk);

    phase = 1;
    #0.3;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (WINDOW) @(posedge ring_clk);

    phase = 2;
    #1.3;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
    repeat (WINDOW) @(posedge ring_clk);

    report;
    $finish;
  end

  // report
  task report;
    integer failures;
    begin
      failures = 0;
      if (core_samples < WINDOW || ring_samples < WINDOW) begin
        $display("FAIL samples: %0d core and %0d ring cycles checked", core_samples, ring_samples);
        failures = failures + 1;
      end
      for (index = CORE_OUTPUTS - 1; index >= 0; index = index - 1) begin
        if (core_unknown[index] == 0) begin
          $display("PASS %0s: 0 or 1 in all %0d clk cycles", core_name(index), core_samples);
        end else begin
          $display("FAIL %0s: X or Z in %0d of %0d clk cycles, first at %0.3f ns %0s", core_name(index),
            core_unknown[index], core_samples, core_first[index], phase_name(core_first_phase[index]));
          failures = failures + 1;
        end
      end
      for (index = RING_OUTPUTS - 1; index >= 0; index = index - 1) begin
        if (ring_unknown[index] == 0) begin
          $display("PASS %0s: 0 or 1 in all %0d ring_clk cycles", ring_name(index), ring_samples);
        end else begin
          $display("FAIL %0s: X or Z in %0d of %0d ring_clk cycles, first at %0.3f ns %0s", ring_name(index),
            ring_unknown[index], ring_samples, ring_first[index], phase_name(ring_first_phase[index]));
          failures = failures + 1;
        end
      end
      $display("reset_four_state_tb: %0d failed", failures);
    end
  endtask

endmodule
