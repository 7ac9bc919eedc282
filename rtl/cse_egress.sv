// Link transmit register and credit counter
module cse_egress
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  load,
  input  logic [FLIT_WIDTH-1:0] data,
  input  logic [CTX_WIDTH-1:0]  ctx,
  input  logic [BEAT_WIDTH-1:0] beat,
  input  logic                  last,
  input  logic [OP_WIDTH-1:0]   op,
  input  logic                  credit_take,
  output logic                  has_credit,
  output logic [CREDIT_WIDTH-1:0] credit_count,
  output logic                  credit_error,

  output logic                  tx_valid,
  output logic [FLIT_WIDTH-1:0] tx_data,
  output logic [CTX_WIDTH-1:0]  tx_ctx,
  output logic [BEAT_WIDTH-1:0] tx_beat,
  output logic                  tx_last,
  output logic [OP_WIDTH-1:0]   tx_op,
  input  logic                  tx_credit
);

  // Link register
  logic link_clk;

  cse_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= load;
    end
  end

  always_ff @(posedge link_clk) begin
    tx_data <= data;
    tx_ctx <= ctx;
    tx_beat <= beat;
    tx_last <= last;
    tx_op <= op;
  end

  // Transmit credits
  // A pulse that would pass the maximum is an error and leaves the counter
  // at the maximum. A pulse and a take in one cycle cancel.
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    over;

  assign has_credit = credits != '0;
  assign credit_count = credits;
  assign over = tx_credit && !credit_take && credits == CREDIT_WIDTH'(CREDIT_MAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_error <= 1'b0;
    end else begin
      if (!over) begin
        credits <= credits + CREDIT_WIDTH'(tx_credit) - CREDIT_WIDTH'(credit_take);
      end
      credit_error <= over;
    end
  end

endmodule
