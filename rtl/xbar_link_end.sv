// ============================================================================
// xbar_link_end.sv
// Inter-quadrant link end with skid buffer and merge
// ============================================================================

module xbar_link_end
  import xbar_pkg::*;
#(
  parameter bit EAST_END = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           quadrant_id,

  // link from the neighbouring quadrant
  input  logic                 link_in_valid,
  input  logic [FLIT_BITS-1:0] link_in_flit,
  output logic                 link_in_credit,

  // link to the neighbouring quadrant
  output logic                 link_out_valid,
  output logic [FLIT_BITS-1:0] link_out_flit,
  input  logic                 link_out_credit,

  // into the end tile
  output logic                 row_out_valid,
  output logic [FLIT_BITS-1:0] row_out_flit,
  input  logic                 row_out_credit,

  // from the end tile
  input  logic                 row_in_valid,
  input  logic [FLIT_BITS-1:0] row_in_flit,
  output logic                 row_in_credit,

  // express channel to the opposite link end
  output logic                 express_out_valid,
  output logic [FLIT_BITS-1:0] express_out_flit,
  input  logic                 express_out_credit,

  // express channel from the opposite link end
  input  logic                 express_in_valid,
  input  logic [FLIT_BITS-1:0] express_in_flit,
  output logic                 express_in_credit,

  // flit dropped because its quadrant lies behind
  output logic                 behind
);

  // Credit loops in registers, from a grant to the first grant that can
  // use the same credit again. The link loop assumes a neighbour built like
  // this block, and its two spare entries cover a neighbour with a longer one.
  //   link receive    neighbour output, skid, credit, neighbour count    4 of 6
  //   transmit queue  tile output, queue, credit, tile count             4 of 5
  //   express FIFO    send, middle, FIFO, credit, middle credit, count   6 of 6
  localparam int                 SKID_DEPTH    = 6;
  localparam int                 EXPRESS_DEPTH = 6;
  localparam logic [3:0]         START_LAST    = 4'(CREDIT_START_DELAY - 1);

  logic                          reset_n;
  logic                          credit_enable;
  logic [3:0]                    start_count;

  logic                          skid_valid;
  logic [FLIT_BITS-1:0]          skid_flit;
  logic                          skid_pop;
  logic [1:0]                    head_quadrant;
  logic                          head_local;
  logic                          head_beyond;
  logic                          send_row;
  logic                          send_express;
  logic                          drop;
  logic [CREDIT_BITS-1:0]        row_credits;
  logic [CREDIT_BITS-1:0]        express_credits;
  logic                          row_clk;
  logic                          express_clk;

  logic                          queue_valid;
  logic [FLIT_BITS-1:0]          queue_flit;
  logic                          fifo_valid;
  logic [FLIT_BITS-1:0]          fifo_flit;
  logic                          link_ready;
  logic                          grant_queue;
  logic                          grant_fifo;
  logic                          send_link;
  logic                          prefer_fifo;
  logic [CREDIT_BITS-1:0]        link_credits;
  logic                          link_clk;

  // ------------------------------------------------------------------------
  // Reset and credit start
  // ------------------------------------------------------------------------
  xbar_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (reset_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_count   <= '0;
      credit_enable <= 1'b0;
    end else begin
      if (start_count != START_LAST) begin
        start_count <= start_count + 1'b1;
      end
      credit_enable <= credit_enable || (start_count == START_LAST);
    end
  end

  // ------------------------------------------------------------------------
  // Receive skid buffer
  // ------------------------------------------------------------------------
  // Written straight from the port, since the link input arrives late in
  // the cycle. The route is decoded from the head instead.
  xbar_fifo #(
    .DEPTH (SKID_DEPTH),
    .WIDTH (FLIT_BITS)
  ) u_skid (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .in_valid      (link_in_valid),
    .in_data       (link_in_flit),
    .in_credit     (link_in_credit),
    .head_valid    (skid_valid),
    .head_data     (skid_flit),
    .head_pop      (skid_pop)
  );

  // ------------------------------------------------------------------------
  // Route of the head
  // ------------------------------------------------------------------------
  assign head_quadrant = skid_flit[DEST_QUAD_LSB +: 2];
  assign head_local    = head_quadrant == quadrant_id;

  if (EAST_END) begin : g_east_route
    assign head_beyond = head_quadrant < quadrant_id;
  end else begin : g_west_route
    assign head_beyond = head_quadrant > quadrant_id;
  end

  assign send_row     = skid_valid && head_local && (row_credits != '0);
  assign send_express = skid_valid && head_beyond && (express_credits != '0);
  assign drop         = skid_valid && !head_local && !head_beyond;
  assign skid_pop     = send_row || send_express || drop;

  // ------------------------------------------------------------------------
  // Row and express output registers
  // ------------------------------------------------------------------------
  xbar_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (send_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  xbar_clock_gate u_express_gate (
    .clk         (clk),
    .enable      (send_express),
    .test_enable (scan_en),
    .gated_clk   (express_clk)
  );

  always_ff @(posedge row_clk) begin
    row_out_flit <= skid_flit;
  end

  always_ff @(posedge express_clk) begin
    express_out_flit <= skid_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_out_valid     <= 1'b0;
      express_out_valid <= 1'b0;
      behind            <= 1'b0;
    end else begin
      row_out_valid     <= send_row;
      express_out_valid <= send_express;
      behind            <= drop;
    end
  end

  // ------------------------------------------------------------------------
  // Row and express credit counts
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_credits <= '0;
    end else if (row_out_credit && !send_row) begin
      row_credits <= row_credits + 1'b1;
    end else if (!row_out_credit && send_row) begin
      row_credits <= row_credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      express_credits <= '0;
    end else if (express_out_credit && !send_express) begin
      express_credits <= express_credits + 1'b1;
    end else if (!express_out_credit && send_express) begin
      express_credits <= express_credits - 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Transmit queue from the end tile
  // ------------------------------------------------------------------------
  xbar_fifo #(
    .DEPTH (BUFFER_DEPTH),
    .WIDTH (FLIT_BITS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .in_valid      (row_in_valid),
    .in_data       (row_in_flit),
    .in_credit     (row_in_credit),
    .head_valid    (queue_valid),
    .head_data     (queue_flit),
    .head_pop      (grant_queue)
  );

  // ------------------------------------------------------------------------
  // Express receive FIFO
  // ------------------------------------------------------------------------
  xbar_fifo #(
    .DEPTH (EXPRESS_DEPTH),
    .WIDTH (FLIT_BITS)
  ) u_express_fifo (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .in_valid      (express_in_valid),
    .in_data       (express_in_flit),
    .in_credit     (express_in_credit),
    .head_valid    (fifo_valid),
    .head_data     (fifo_flit),
    .head_pop      (grant_fifo)
  );

  // ------------------------------------------------------------------------
  // Merge onto the link
  // ------------------------------------------------------------------------
  assign link_ready  = link_credits != '0;
  assign grant_queue = link_ready && queue_valid && (!fifo_valid || !prefer_fifo);
  assign grant_fifo  = link_ready && fifo_valid && (!queue_valid || prefer_fifo);
  assign send_link   = grant_queue || grant_fifo;

  xbar_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (send_link),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_out_flit <= grant_fifo ? fifo_flit : queue_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_out_valid <= 1'b0;
      prefer_fifo    <= 1'b0;
    end else begin
      link_out_valid <= send_link;
      if (grant_queue) begin
        prefer_fifo <= 1'b1;
      end else if (grant_fifo) begin
        prefer_fifo <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_credits <= '0;
    end else if (link_out_credit && !send_link) begin
      link_credits <= link_credits + 1'b1;
    end else if (!link_out_credit && send_link) begin
      link_credits <= link_credits - 1'b1;
    end
  end

endmodule
