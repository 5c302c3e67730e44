// ============================================================================
// xbar_load_engine.sv
// Mask copy and load chain sequencer
// ============================================================================

module xbar_load_engine
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // AXI domain, levels
  input  logic                     axi_reset_n,
  input  logic [MASK_SET_BITS-1:0] masks,
  input  logic                     load_request,
  output logic                     load_acknowledge,
  output logic                     load_active,

  // chain into tile 0
  output logic                     cfg_valid,
  output logic                     cfg_hold,
  output logic [CHAIN_BITS-1:0]    cfg_data
);

  // Steps 1 to 8 send the words, step 9 clears the hold, and the last step
  // is reached when the end of the load has passed tile 7.
  localparam int                   STEP_BITS  = 5;
  localparam logic [STEP_BITS-1:0] WORD_LAST  = STEP_BITS'(CHAIN_WORDS);
  localparam logic [STEP_BITS-1:0] END_STEP   = STEP_BITS'(CHAIN_WORDS + 1);
  localparam logic [STEP_BITS-1:0] FINAL_STEP = STEP_BITS'(CHAIN_WORDS + 1 + TILE_COUNT);

  logic                                   reset_n;
  logic                                   axi_reset_n_late;
  logic [CHAIN_WORDS-1:0][CHAIN_BITS-1:0] copy;
  logic                                   copy_clk;
  logic                                   data_clk;
  logic [STEP_BITS-1:0]                   step;
  logic [2:0]                             word_index;
  logic                                   resend_pending;
  logic                                   serving_request;
  logic                                   request_pending;
  logic                                   start;
  logic                                   start_request;
  logic                                   refresh;
  logic                                   word_step;
  logic                                   end_step;
  logic                                   final_step;

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (reset_n)
  );

  // rst_n reaches reset_n through three clk registers, and aresetn reaches
  // axi_reset_n through one aclk register, which spans two clk periods. Two
  // more clk registers here give both resets the same delay from their
  // ports, so that the copy sees them overlap only when the ports do.
  xbar_reset_pipe #(
    .STAGES (2)
  ) u_axi_reset_pipe (
    .clk       (clk),
    .rst_n     (axi_reset_n),
    .rst_n_out (axi_reset_n_late)
  );

  // ------------------------------------------------------------------------
  // Sequence control
  // ------------------------------------------------------------------------
  assign request_pending = load_request && !load_acknowledge;
  assign start           = !load_active && (resend_pending || request_pending);
  assign start_request   = start && !resend_pending;
  assign word_step       = load_active && (step <= WORD_LAST);
  assign end_step        = step == END_STEP;
  assign final_step      = step == FINAL_STEP;

  // The resend after a core reset comes first and needs no request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step            <= '0;
      load_active     <= 1'b0;
      resend_pending  <= 1'b1;
      serving_request <= 1'b0;
    end else if (start) begin
      step            <= STEP_BITS'(1);
      load_active     <= 1'b1;
      resend_pending  <= 1'b0;
      serving_request <= start_request;
    end else if (final_step) begin
      step            <= '0;
      load_active     <= 1'b0;
    end else if (load_active) begin
      step            <= step + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Acknowledge
  // ------------------------------------------------------------------------
  // Raised when a requested load has passed tile 7, and only while the
  // request is still up, so that the AXI domain sees it for two cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_acknowledge <= 1'b0;
    end else if (final_step && serving_request && load_request) begin
      load_acknowledge <= 1'b1;
    end else if (!load_request) begin
      load_acknowledge <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Engine copy
  // ------------------------------------------------------------------------
  // No core reset here. The copy follows the master copy while both resets
  // overlap at the ports, so that it holds the reset masks after power-up
  // and never a set that was written and not loaded, and is otherwise taken
  // only at the start of a requested load.
  assign refresh = start_request || (!reset_n && !axi_reset_n_late);

  xbar_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (refresh),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= masks;
  end

  // ------------------------------------------------------------------------
  // Chain outputs
  // ------------------------------------------------------------------------
  assign word_index = step[2:0] - 3'd1;

  xbar_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_step),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cfg_data <= copy[word_index];
  end

  // Hold resets set, like the tiles' own flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      cfg_hold  <= 1'b1;
    end else begin
      cfg_valid <= word_step;
      if (start) begin
        cfg_hold <= 1'b1;
      end else if (end_step) begin
        cfg_hold <= 1'b0;
      end
    end
  end

endmodule
