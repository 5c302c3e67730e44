// ============================================================================
// xbar_hash.sv
// XOR-fold hash to slice and filter numbers
// ============================================================================

module xbar_hash
  import xbar_pkg::*;
(
  input  logic [LINE_BITS-1:0]            line,
  input  logic [MASK_COUNT*LINE_BITS-1:0] masks,
  output logic [NUMBER_BITS-1:0]          slice_number,
  output logic [NUMBER_BITS-1:0]          filter_number
);

  // Slice masks 0 to 4 come first in the mask copy, then filter masks 0 to 4
  for (genvar i = 0; i < NUMBER_BITS; i++) begin : g_bit
    assign slice_number[i]  = ^(line & masks[i*LINE_BITS +: LINE_BITS]);
    assign filter_number[i] = ^(line & masks[(NUMBER_BITS+i)*LINE_BITS +: LINE_BITS]);
  end

endmodule
