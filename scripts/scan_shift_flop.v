// ============================================================================
// scan_shift_flop.v
// SDFHx1 model for the shift simulation
// ============================================================================

// The kit's model changes QN with no delay, so a flop whose clock comes
// through more buffers of the tree takes its neighbour's new value. QN
// changes 20 ps after the edge here to keep the shift free of that race.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg state;

  always @(posedge CLK) begin
    state <= #0.02 (SE ? SI : D);
  end

  assign QN = ~state;

endmodule
