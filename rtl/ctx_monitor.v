module ctx_monitor #(
  parameter CONTEXTS = 64,
  parameter CW = 6
) (
  input clk,
  input reset,
  input scan_en,

  input snoop_valid,
  input [31:0] snoop_addr,

  input event_q_valid,
  input [CONTEXTS-1:0] event_q_hot,
  input [2:0] event_q_kind,
  input [31:0] event_q_addr,

  output [CONTEXTS-1:0] waiting
);

  localparam N = CONTEXTS;

  localparam [2:0] ARM = 3'd3;
  localparam [2:0] WAIT = 3'd4;

  // snoop register at the pins
  reg snoop_q_valid;
  reg [31:0] snoop_q_addr;

  always @(posedge clk) begin
    if (reset) begin
      snoop_q_valid <= 1'b0;
    end else begin
      snoop_q_valid <= snoop_valid;
    end
  end

  always @(posedge clk) begin
    snoop_q_addr <= snoop_addr;
  end

  wire event_arm = event_q_valid & (event_q_kind == ARM);
  wire event_wait = event_q_valid & (event_q_kind == WAIT);

  // An ARM still in the event register is compared too, so a snoop taken
  // in the cycle of the ARM is not lost when the ARM lands.
  wire arm_match = event_arm & (event_q_addr == snoop_q_addr);

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : state
      localparam [CW-1:0] NUMBER = i;

      reg [31:0] address;
      reg armed;
      reg triggered;
      reg waiting_flag;
      reg match;

      wire event_here = event_q_hot[i];
      wire arm_here = event_arm & event_here;
      wire gated_clk;

      // armed address
      ctx_clock_gate u_address_gate (
        .clk(clk),
        .enable(arm_here),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        address <= event_q_addr;
      end

      // compare
      always @(posedge clk) begin
        if (reset) begin
          match <= 1'b0;
        end else begin
          match <= snoop_q_valid & ((armed & (address == snoop_q_addr)) | (arm_match & event_here));
        end
      end

      // flags, a set winning over the clear of an ARM
      always @(posedge clk) begin
        if (reset) begin
          armed <= 1'b0;
          triggered <= 1'b0;
          waiting_flag <= 1'b0;
        end else begin
          armed <= armed | arm_here;
          triggered <= match | (triggered & ~arm_here);
          waiting_flag <= ~match & (waiting_flag | (event_wait & event_here & ~triggered));
        end
      end

      assign waiting[i] = waiting_flag;
    end
  endgenerate

endmodule
