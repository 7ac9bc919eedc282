// Simulation model of the kit's integrated clock gate, for the project's own
// simulator runs; sign-off builds its own model of kit cells from Liberty.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
