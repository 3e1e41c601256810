// Two-flop synchronizer

module itp_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input clk,
  input reset,
  input d,
  output q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end
    else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
