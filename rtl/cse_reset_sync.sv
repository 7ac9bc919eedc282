// Two-flop reset synchronizer, active low
module cse_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The pin is sampled as data because the kit's scan flops have no asynchronous reset.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= arst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
