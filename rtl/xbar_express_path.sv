// ============================================================================
// xbar_express_path.sv
// Express channel pipeline stage, flit and credit
// ============================================================================

module xbar_express_path
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the sending link end
  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  output logic                 in_credit,

  // to the receiving link end
  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_flit,
  input  logic                 out_credit
);

  logic reset_n;
  logic flit_clk;

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (reset_n)
  );

  xbar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

endmodule
