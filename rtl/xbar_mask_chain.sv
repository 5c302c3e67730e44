// ============================================================================
// xbar_mask_chain.sv
// Mask chain stage, mask copy and age limit
// ============================================================================

module xbar_mask_chain
  import xbar_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // chain
  input  logic                            cfg_in_valid,
  input  logic                            cfg_in_hold,
  input  logic [CHAIN_BITS-1:0]           cfg_in_data,
  output logic                            cfg_out_valid,
  output logic                            cfg_out_hold,
  output logic [CHAIN_BITS-1:0]           cfg_out_data,

  // tile settings
  output logic [MASK_COUNT*LINE_BITS-1:0] masks,
  output logic                            hold,
  output logic [AGE_BITS-1:0]             age_limit_next
);

  logic                     word_clk;
  logic [MASK_SET_BITS-1:0] copy;
  logic                     load_end;
  logic [AGE_BITS-1:0]      age_limit;

  // ------------------------------------------------------------------------
  // Words
  // ------------------------------------------------------------------------
  xbar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    copy         <= {cfg_in_data, copy[MASK_SET_BITS-1:CHAIN_BITS]};
    cfg_out_data <= cfg_in_data;
  end

  // ------------------------------------------------------------------------
  // Flags
  // ------------------------------------------------------------------------
  // Hold resets set, so that after a core reset no flit is hashed before a
  // load has passed the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_hold  <= 1'b1;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_hold  <= cfg_in_hold;
    end
  end

  // ------------------------------------------------------------------------
  // Age limit
  // ------------------------------------------------------------------------
  // Hold falls at least one cycle after the last word, so the copy is whole
  // when the end of the load passes. The arbiters register their old flags,
  // so they are given the value of the next cycle.
  assign load_end       = cfg_out_hold && !cfg_in_hold;
  assign age_limit_next = load_end ? copy[AGE_LIMIT_LSB +: AGE_BITS] : age_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_RESET;
    end else begin
      age_limit <= age_limit_next;
    end
  end

  assign masks = copy[MASK_COUNT*LINE_BITS-1:0];
  assign hold  = cfg_out_hold;

endmodule
