// Two-stage pass-through of the return bus
module cse_bus_pipe
  import cse_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic [BUS_WIDTH-1:0] in_data,
  input  logic                 in_valid,
  output logic [BUS_WIDTH-1:0] out_data,
  output logic                 out_valid
);

  // Nothing here is reset, so the bus keeps passing through a core reset.
  // The crossbar flushes the valids by holding in_valid low after power-up.
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic [BUS_WIDTH-1:0] stage1_data;
  logic [BUS_WIDTH-1:0] stage2_data;
  logic                 stage1_clk;
  logic                 stage2_clk;

  // Valid stages
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
  end

  // Data stages, loaded only with a valid beat
  cse_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  cse_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_data = stage2_data;
  assign out_valid = stage2_valid;

endmodule
