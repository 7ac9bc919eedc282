// Downsweep combine of one child: parent offset with the stored prefix
module cse_downsweep
  import cse_pkg::*;
(
  input  logic [2:0]            op,
  input  logic [FLIT_WIDTH-1:0] offset,
  input  logic [FLIT_WIDTH-1:0] prefix,
  output logic [FLIT_WIDTH-1:0] result
);

  // Both elements of a beat, in the same cycle
  for (genvar e = 0; e < FLIT_WIDTH / ELEMENT_WIDTH; e++) begin : g_element
    cse_combine #(
      .SPLIT_SUM(1'b1)
    ) u_combine (
      .op(op),
      .a(offset[e*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
      .b(prefix[e*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
      .y(result[e*ELEMENT_WIDTH +: ELEMENT_WIDTH])
    );
  end

endmodule
