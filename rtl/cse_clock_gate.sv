// Integrated clock gate of the kit
module cse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is instantiated rather than written as a latch, so that simulation
  // takes the enable from before the clock edge exactly as the silicon does.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
