// One 64-bit scan operation
module cse_combine
  import cse_pkg::*;
#(
  parameter bit SPLIT_SUM = 1'b0
) (
  input  logic [2:0]               op,
  input  logic [ELEMENT_WIDTH-1:0] a,
  input  logic [ELEMENT_WIDTH-1:0] b,
  output logic [ELEMENT_WIDTH-1:0] y
);

  localparam int HALF = ELEMENT_WIDTH / 2;

  logic                     a_less;
  logic [ELEMENT_WIDTH-1:0] sum;

  assign a_less = $signed(a) < $signed(b);

  // The upper half of a split sum is added both ways while the lower half
  // settles, for operands that arrive late.
  if (SPLIT_SUM) begin : g_split_sum
    logic [HALF:0]   low;
    logic [HALF-1:0] high;
    logic [HALF-1:0] high_carry;

    assign low = {1'b0, a[HALF-1:0]} + {1'b0, b[HALF-1:0]};
    assign high = a[ELEMENT_WIDTH-1:HALF] + b[ELEMENT_WIDTH-1:HALF];
    assign high_carry = a[ELEMENT_WIDTH-1:HALF] + b[ELEMENT_WIDTH-1:HALF] + 1'b1;
    assign sum = {low[HALF] ? high_carry : high, low[HALF-1:0]};
  end else begin : g_sum
    assign sum = a + b;
  end

  // Codes 6 and 7 never reach the datapath, because the ingress checks drop
  // them, so they share the sum's decode.
  always_comb begin
    case (op)
      OP_MIN: y = a_less ? a : b;
      OP_MAX: y = a_less ? b : a;
      OP_AND: y = a & b;
      OP_OR: y = a | b;
      OP_XOR: y = a ^ b;
      default: y = sum;
    endcase
  end

endmodule
