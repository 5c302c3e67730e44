// Two buffers into a register, its clock through one buffer: the smallest
// block whose input setup and clock-to-output move with the edges' slews.
// A second register, clocked three buffers late, meets the first at q2, so
// that q2's latest and earliest clock-to-output differ.
module slew_pair (input clk, input a, output q, output q2);
  wire n1, n2, ck1, ck2, ck3, q_late;
  BUFx2_ASAP7_75t_R b1 (.A(a),   .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1),  .Y(n2));
  BUFx2_ASAP7_75t_R c1 (.A(clk), .Y(ck1));
  BUFx2_ASAP7_75t_R c2 (.A(ck1), .Y(ck2));
  BUFx2_ASAP7_75t_R c3 (.A(ck2), .Y(ck3));
  DFFHQNx1_ASAP7_75t_R r (.CLK(ck1), .D(n2), .QN(q));
  DFFHQNx1_ASAP7_75t_R r_late (.CLK(ck3), .D(n2), .QN(q_late));
  AND2x2_ASAP7_75t_R g (.A(q), .B(q_late), .Y(q2));
endmodule

// The block as a macro, for reading the merged view back.
module slew_pair_top (input clk, input a, output q, output q2);
  slew_pair u (.clk(clk), .a(a), .q(q), .q2(q2));
endmodule
