// ============================================================================
// scan_shift_gate.v
// ICGx1 model for the shift simulation
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
