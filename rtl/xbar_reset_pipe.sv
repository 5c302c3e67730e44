// ============================================================================
// xbar_reset_pipe.sv
// Register stages of the synchronous core reset
// ============================================================================

module xbar_reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  // Copies beside each tile must survive synthesis as separate registers
  (* keep *)
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
