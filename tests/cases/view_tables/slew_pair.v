// Two buffers into a register, its clock through one buffer: the smallest
// block whose input setup and clock-to-output move with the edges' slews.
module slew_pair (input clk, input a, output q);
  wire n1, n2, ck1;
  BUFx2_ASAP7_75t_R b1 (.A(a),   .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1),  .Y(n2));
  BUFx2_ASAP7_75t_R c1 (.A(clk), .Y(ck1));
  DFFHQNx1_ASAP7_75t_R r (.CLK(ck1), .D(n2), .QN(q));
endmodule

// The block as a macro, for reading the merged view back.
module slew_pair_top (input clk, input a, output q);
  slew_pair u (.clk(clk), .a(a), .q(q));
endmodule
