// ============================================================================
// xbar_strap_check.sv
// Bench checker of the quadrant_id strap rule
// ============================================================================

module xbar_strap_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] quadrant_id
);

  // rst_n sampled low at the last four edges, newest in bit 0
  logic [3:0] low_edges;
  logic [1:0] quadrant_last;
  logic       started;

  // The time before the first edge counts as reset, since no register of
  // the core domain holds a defined value then.
  initial begin
    low_edges = '1;
    started   = 1'b0;
  end

  always @(posedge clk) begin
    if (started && quadrant_id !== quadrant_last && !(rst_n === 1'b0 && &low_edges)) begin
      $error("STRAP CHANGE: quadrant_id went from %0d to %0d at a clk edge with rst_n low at fewer than five edges in a row",
             quadrant_last, quadrant_id);
    end

    low_edges     <= {low_edges[2:0], rst_n === 1'b0};
    quadrant_last <= quadrant_id;
    started       <= 1'b1;
  end

endmodule

bind xbar_top xbar_strap_check u_strap_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .quadrant_id (quadrant_id)
);
