// One 64-bit scan operation
module cse_combine
  import cse_pkg::*;
(
  input  logic [2:0]               op,
  input  logic [ELEMENT_WIDTH-1:0] a,
  input  logic [ELEMENT_WIDTH-1:0] b,
  output logic [ELEMENT_WIDTH-1:0] y
);

  logic a_less;

  assign a_less = $signed(a) < $signed(b);

  // Codes 6 and 7 never reach the datapath, because the ingress checks drop
  // them, so they share the sum's decode.
  always_comb begin
    case (op)
      OP_MIN: y = a_less ? a : b;
      OP_MAX: y = a_less ? b : a;
      OP_AND: y = a & b;
      OP_OR: y = a | b;
      OP_XOR: y = a ^ b;
      default: y = a + b;
    endcase
  end

endmodule
