module ctx_sync #(
  parameter WIDTH = 1
) (
  input clk,
  input reset,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;

  always @(posedge clk) begin
    if (reset) begin
      first_stage <= {WIDTH{1'b0}};
      second_stage <= {WIDTH{1'b0}};
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
