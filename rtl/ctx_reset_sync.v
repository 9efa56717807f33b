module ctx_reset_sync (
  input clk,
  input rst_n,
  input test_mode,
  output reset
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // test mode hands the pin straight to the domain so that scan controls the reset
  assign reset = test_mode ? !rst_n : second_stage;

endmodule
