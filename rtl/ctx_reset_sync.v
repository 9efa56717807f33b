module ctx_reset_sync (
  input clk,
  input rst_n,
  input test_mode,
  output reset
);

  reg first_stage;
  reg second_stage;

  // Both edges of the pin are synchronized, so every register of the domain
  // enters reset on one clock edge and the reset net is timed from there.
  always @(posedge clk) begin
    first_stage <= !rst_n;
    second_stage <= first_stage;
  end

  // test mode hands the pin straight to the domain so that scan controls the reset
  assign reset = test_mode ? !rst_n : second_stage;

endmodule
