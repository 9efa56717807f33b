`timescale 1ns/1ps

module scan_shift_tb;

  localparam CONTEXTS = 64;
  localparam CW = (CONTEXTS > 128) ? 8 : (CONTEXTS > 64) ? 7 : (CONTEXTS > 32) ? 6 : 5;
  localparam CHAINS = 9;
  localparam PATTERN = 256;
  localparam DEPTH = 8192;

  // shift mode
  // Both clocks run at 10 ns, with ring_clk 3.7 ns behind clk.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    #5.0;
    forever begin
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #8.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  wire rst_n = 1'b1;
  wire ring_rst_n = 1'b1;
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // functional inputs held at 0
  wire pipe_issue_ready = 1'b0;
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
  wire [2:0] pipe_event_kind = 3'd0;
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

  gneiss_ctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_issue_valid(),
    .pipe_issue_ready(pipe_issue_ready),
    .pipe_issue_context(),
    .pipe_issue_resume(),
    .pipe_issue_pc(),
    .pipe_read_valid(pipe_read_valid),
    .pipe_read_ready(),
    .pipe_read_context(pipe_read_context),
    .pipe_read_rs1(pipe_read_rs1),
    .pipe_read_rs2(pipe_read_rs2),
    .pipe_read_rd(pipe_read_rd),
    .pipe_read_load(pipe_read_load),
    .pipe_operand_valid(),
    .pipe_operand_data(),
    .pipe_operand_miss(),
    .pipe_wb_valid(pipe_wb_valid),
    .pipe_wb_ready(),
    .pipe_wb_context(pipe_wb_context),
    .pipe_wb_reg(pipe_wb_reg),
    .pipe_wb_data(pipe_wb_data),
    .pipe_event_valid(pipe_event_valid),
    .pipe_event_ready(),
    .pipe_event_context(pipe_event_context),
    .pipe_event_kind(pipe_event_kind),
    .pipe_event_reg(pipe_event_reg),
    .pipe_event_pc(pipe_event_pc),
    .pipe_event_addr(pipe_event_addr),
    .lret_valid(lret_valid),
    .lret_tag(lret_tag),
    .lret_data(lret_data),
    .lret_credit(),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .ring_in_valid(ring_in_valid),
    .ring_in_response(ring_in_response),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_error(ring_in_error),
    .ring_out_valid(),
    .ring_out_response(),
    .ring_out_write(),
    .ring_out_node(),
    .ring_out_addr(),
    .ring_out_data(),
    .ring_out_error()
  );

  // chain table
  // The layout database gives two words for each chain, its flop count and whether scan_out is inverted.
  reg [15:0] chain_table [0:2*CHAINS-1];
  reg [8*512-1:0] table_file;
  integer lengths [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer longest;
  integer chain;

  // Each chain gets a pseudo-random stream of its own, so that bits that cross into another chain are seen.
  reg stream [0:CHAINS*DEPTH-1];
  reg [31:0] lfsr;
  integer position;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL inputs: no +chains=FILE");
      $finish;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lengths[chain] = chain_table[2 * chain];
      inverted[chain] = chain_table[2 * chain + 1] != 0;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (longest + PATTERN > DEPTH) begin
      $display("FAIL inputs: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    lfsr = 32'hace1_2468;
    for (position = 0; position < CHAINS * DEPTH; position = position + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      stream[position] = lfsr[0];
    end
  end

  // shift
  // Each scan input changes at the falling edge of its clock, after scan_out has been sampled. The
  // bit driven before rising edge k must reach scan_out after edge k + length - 1.
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer core_edges = 0;
  integer ring_edges = 0;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    #1.0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = stream[chain * DEPTH];
    end
  end

  task compare;
    input integer index;
    input integer edge_count;
    reg expected;
    begin
      if (edge_count >= lengths[index] && edge_count < lengths[index] + PATTERN) begin
        expected = stream[index * DEPTH + edge_count - lengths[index]] ^ inverted[index];
        checked[index] = checked[index] + 1;
        if (scan_out[index] !== expected) begin
          if (errors[index] == 0) begin
            first_error[index] = edge_count;
          end
          errors[index] = errors[index] + 1;
        end
      end
      scan_in[index] = stream[index * DEPTH + edge_count];
    end
  endtask

  always @(negedge clk) begin : core_shift
    integer index;
    core_edges = core_edges + 1;
    for (index = 0; index < 8; index = index + 1) begin
      compare(index, core_edges);
    end
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    compare(8, ring_edges);
  end

  // report
  integer failures;

  initial begin
    #20.0;
    wait (core_edges >= longest + PATTERN && ring_edges >= longest + PATTERN);
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] == 0) begin
        $display("FAIL chain_%0d: not traced in the database", chain);
        failures = failures + 1;
      end else if (errors[chain] == 0 && checked[chain] == PATTERN) begin
        $display("PASS chain_%0d: %0d bits arrive after %0d edges%0s", chain, PATTERN, lengths[chain],
          inverted[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL chain_%0d: %0d of %0d bits wrong after %0d edges%0s, first at edge %0d", chain, errors[chain],
          checked[chain], lengths[chain], inverted[chain] ? ", inverted" : "", first_error[chain]);
        failures = failures + 1;
      end
    end
    $display("scan_shift_tb: %0d failed", failures);
    $finish;
  end

endmodule
