module ctx_clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clk
);

  reg enable_latch;

  // open while clk is low
  always @(clk or enable or test_enable) begin
    if (!clk)
      enable_latch <= enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
