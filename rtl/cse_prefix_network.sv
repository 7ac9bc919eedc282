// Prefix network: Sklansky scan over the eight children, one level a stage
//
// Levels one and two scan children 0 to 3 on the west side and 4 to 7 on the
// east side. Level three, on the east side, adds the west total to the east
// prefixes and selects each child's inclusive or exclusive prefix for its
// offset bank. With one lane the two elements of a beat follow each other a
// cycle apart, and the prefixes of element 0 wait at the output for element 1.
module cse_prefix_network
  import cse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 in_valid,
  input  logic                                 in_phase,
  input  logic [CTX_WIDTH-1:0]                 in_ctx,
  input  logic [BEAT_WIDTH-1:0]                in_beat,
  input  logic                                 in_last,
  input  logic [2:0]                           in_op,
  input  logic [CHILDREN-1:0]                  in_exclusive,
  input  logic                                 in_root,
  input  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]  bank_data,

  output logic                                 write_next,
  output logic                                 write_valid,
  output logic [BANK_ADDR_WIDTH-1:0]           write_addr,
  output logic [CHILDREN-1:0][FLIT_WIDTH-1:0]  write_data,
  output logic                                 write_last,
  output logic                                 write_root,
  output logic [CTX_WIDTH-1:0]                 write_ctx,
  output logic [BEAT_WIDTH-1:0]                write_beat,
  output logic [2:0]                           write_op,
  output logic [FLIT_WIDTH-1:0]                total
);

  localparam int SIDE = CHILDREN / 2;

  typedef logic [LANES-1:0][CHILDREN-1:0][ELEMENT_WIDTH-1:0] lane_values_t;

  // Stage valids and sideband
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  logic                  phase_1;
  logic                  phase_2;
  logic                  phase_3;
  logic [CTX_WIDTH-1:0]  ctx_1;
  logic [CTX_WIDTH-1:0]  ctx_2;
  logic [CTX_WIDTH-1:0]  ctx_3;
  logic [BEAT_WIDTH-1:0] beat_1;
  logic [BEAT_WIDTH-1:0] beat_2;
  logic [BEAT_WIDTH-1:0] beat_3;
  logic                  last_1;
  logic                  last_2;
  logic                  last_3;
  logic [2:0]            op_1;
  logic [2:0]            op_2;
  logic [2:0]            op_3;
  logic [CHILDREN-1:0]   exclusive_1;
  logic [CHILDREN-1:0]   exclusive_2;
  logic                  root_1;
  logic                  root_2;
  logic                  root_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    phase_1 <= in_phase;
    phase_2 <= phase_1;
    phase_3 <= phase_2;
    ctx_1 <= in_ctx;
    ctx_2 <= ctx_1;
    ctx_3 <= ctx_2;
    beat_1 <= in_beat;
    beat_2 <= beat_1;
    beat_3 <= beat_2;
    last_1 <= in_last;
    last_2 <= last_1;
    last_3 <= last_2;
    op_1 <= in_op;
    op_2 <= op_1;
    op_3 <= op_2;
    exclusive_1 <= in_exclusive;
    exclusive_2 <= exclusive_1;
    root_1 <= in_root;
    root_2 <= root_1;
    root_3 <= root_2;
  end

  // Lane inputs
  lane_values_t lane_in;

  if (LANES == 2) begin : g_two_lanes
    for (genvar i = 0; i < CHILDREN; i++) begin : g_child
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lane_in[l][i] = bank_data[i][l*ELEMENT_WIDTH +: ELEMENT_WIDTH];
      end
    end
  end else begin : g_one_lane
    // The upper halves are copied in phase 0, because a child write in phase 1
    // may change the bank's read data.
    logic [CHILDREN-1:0][ELEMENT_WIDTH-1:0] upper;
    logic                                   upper_clk;

    cse_clock_gate u_upper_gate (
      .clk(clk),
      .enable(in_valid && !in_phase),
      .test_enable(test_enable),
      .gated_clk(upper_clk)
    );

    for (genvar i = 0; i < CHILDREN; i++) begin : g_child
      always_ff @(posedge upper_clk) begin
        upper[i] <= bank_data[i][FLIT_WIDTH-1:ELEMENT_WIDTH];
      end
      assign lane_in[0][i] = in_phase ? upper[i] : bank_data[i][ELEMENT_WIDTH-1:0];
    end
  end

  // Stage clocks
  logic clk_1;
  logic clk_2;
  logic clk_3;

  cse_clock_gate u_gate_1 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(clk_1)
  );

  cse_clock_gate u_gate_2 (
    .clk(clk),
    .enable(valid_1),
    .test_enable(test_enable),
    .gated_clk(clk_2)
  );

  cse_clock_gate u_gate_3 (
    .clk(clk),
    .enable(valid_2),
    .test_enable(test_enable),
    .gated_clk(clk_3)
  );

  lane_values_t level_1;
  lane_values_t level_2;
  lane_values_t level_3;
  lane_values_t stage_1;
  lane_values_t stage_2;
  lane_values_t stage_3;
  logic [LANES-1:0][ELEMENT_WIDTH-1:0] total_3;
  logic [LANES-1:0][ELEMENT_WIDTH-1:0] level_3_total;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < 2; s++) begin : g_side
      localparam int BASE = s * SIDE;

      // Level 1: pairs
      assign level_1[l][BASE + 0] = lane_in[l][BASE + 0];
      assign level_1[l][BASE + 2] = lane_in[l][BASE + 2];

      cse_combine #(
        .SPLIT_SUM(1'b1)
      ) u_level_1_low (
        .op(in_op),
        .a(lane_in[l][BASE + 0]),
        .b(lane_in[l][BASE + 1]),
        .y(level_1[l][BASE + 1])
      );

      cse_combine #(
        .SPLIT_SUM(1'b1)
      ) u_level_1_high (
        .op(in_op),
        .a(lane_in[l][BASE + 2]),
        .b(lane_in[l][BASE + 3]),
        .y(level_1[l][BASE + 3])
      );

      // Level 2: the low pair's total into the high pair
      assign level_2[l][BASE + 0] = stage_1[l][BASE + 0];
      assign level_2[l][BASE + 1] = stage_1[l][BASE + 1];

      cse_combine u_level_2_even (
        .op(op_1),
        .a(stage_1[l][BASE + 1]),
        .b(stage_1[l][BASE + 2]),
        .y(level_2[l][BASE + 2])
      );

      cse_combine u_level_2_odd (
        .op(op_1),
        .a(stage_1[l][BASE + 1]),
        .b(stage_1[l][BASE + 3]),
        .y(level_2[l][BASE + 3])
      );
    end

    // Level 3: the west total into the east prefixes
    logic [CHILDREN-1:0][ELEMENT_WIDTH-1:0] prefix;

    for (genvar i = 0; i < SIDE; i++) begin : g_west
      assign prefix[i] = stage_2[l][i];
    end

    // Each east combine gets its own copy of the west total, so the copies
    // can sit beside their loads after the crossing.
    for (genvar i = SIDE; i < CHILDREN; i++) begin : g_east
      logic [ELEMENT_WIDTH-1:0] west_total;

      always_ff @(posedge clk_2) begin
        west_total <= level_2[l][SIDE - 1];
      end

      cse_combine u_level_3 (
        .op(op_2),
        .a(west_total),
        .b(stage_2[l][i]),
        .y(prefix[i])
      );
    end

    // Offset bank word: P(i), or P(i-1) for an exclusive child
    assign level_3[l][0] = exclusive_2[0] ? identity(op_2) : prefix[0];
    for (genvar i = 1; i < CHILDREN; i++) begin : g_select
      assign level_3[l][i] = exclusive_2[i] ? prefix[i - 1] : prefix[i];
    end
    assign level_3_total[l] = prefix[CHILDREN - 1];
  end

  always_ff @(posedge clk_1) begin
    stage_1 <= level_1;
  end

  always_ff @(posedge clk_2) begin
    stage_2 <= level_2;
  end

  always_ff @(posedge clk_3) begin
    stage_3 <= level_3;
    total_3 <= level_3_total;
  end

  // Offset bank write and total, U5
  assign write_next = valid_2 && (LANES == 2 || phase_2);
  assign write_valid = valid_3 && (LANES == 2 || phase_3);
  assign write_addr = {ctx_3, beat_3};
  assign write_last = last_3;
  assign write_root = root_3;
  assign write_ctx = ctx_3;
  assign write_beat = beat_3;
  assign write_op = op_3;

  if (LANES == 2) begin : g_two_lane_output
    for (genvar i = 0; i < CHILDREN; i++) begin : g_child
      assign write_data[i] = {stage_3[1][i], stage_3[0][i]};
    end
    assign total = {total_3[1], total_3[0]};
  end else begin : g_one_lane_output
    // Element 0 waits here for element 1, which is one cycle behind it
    logic [CHILDREN-1:0][ELEMENT_WIDTH-1:0] lower;
    logic [ELEMENT_WIDTH-1:0]               lower_total;
    logic                                   lower_clk;

    cse_clock_gate u_lower_gate (
      .clk(clk),
      .enable(valid_3 && !phase_3),
      .test_enable(test_enable),
      .gated_clk(lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower <= stage_3[0];
      lower_total <= total_3[0];
    end

    for (genvar i = 0; i < CHILDREN; i++) begin : g_child
      assign write_data[i] = {stage_3[0][i], lower[i]};
    end
    assign total = {total_3[0], lower_total};
  end

endmodule
