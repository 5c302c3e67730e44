// ============================================================================
// xbar_top.sv
// Quadrant request crossbar: eight tiles and end logic
// ============================================================================

module xbar_top
  import xbar_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // strap
  input  logic [1:0]             quadrant_id,

  // core inject
  input  logic [15:0]            inj_valid,
  input  logic [2047:0]          inj_flit,
  output logic [15:0]            inj_credit,

  // completion return
  input  logic [15:0]            cpl_valid,
  input  logic [63:0]            cpl_tag,

  // LLC-slice eject
  output logic [7:0]             slc_valid,
  output logic [1023:0]          slc_flit,
  input  logic [7:0]             slc_credit,

  // snoop-filter eject
  output logic [7:0]             flt_valid,
  output logic [1023:0]          flt_flit,
  input  logic [7:0]             flt_credit,

  // west inter-quadrant link
  input  logic                   west_in_valid,
  input  logic [127:0]           west_in_flit,
  output logic                   west_in_credit,
  output logic                   west_out_valid,
  output logic [127:0]           west_out_flit,
  input  logic                   west_out_credit,

  // east inter-quadrant link
  input  logic                   east_in_valid,
  input  logic [127:0]           east_in_flit,
  output logic                   east_in_credit,
  output logic                   east_out_valid,
  output logic [127:0]           east_out_flit,
  input  logic                   east_out_credit,

  // AXI4-Lite slave
  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready
);

  localparam int ERROR_BITS = 18;
  localparam int WEST_BIT   = 16;
  localparam int EAST_BIT   = 17;

  logic                                 core_reset_n;
  logic                                 west_reset_n;
  logic                                 middle_reset_n;
  logic                                 east_reset_n;
  logic [TILE_COUNT-1:0]                tile_reset_n;
  logic                                 error_reset_n;
  logic                                 axi_reset_n;

  // row links, indexed by tile
  logic [TILE_COUNT-1:0]                tile_west_in_valid;
  logic [TILE_COUNT-1:0][FLIT_BITS-1:0] tile_west_in_flit;
  logic [TILE_COUNT-1:0]                tile_west_in_credit;
  logic [TILE_COUNT-1:0]                tile_west_out_valid;
  logic [TILE_COUNT-1:0][FLIT_BITS-1:0] tile_west_out_flit;
  logic [TILE_COUNT-1:0]                tile_west_out_credit;
  logic [TILE_COUNT-1:0]                tile_east_in_valid;
  logic [TILE_COUNT-1:0][FLIT_BITS-1:0] tile_east_in_flit;
  logic [TILE_COUNT-1:0]                tile_east_in_credit;
  logic [TILE_COUNT-1:0]                tile_east_out_valid;
  logic [TILE_COUNT-1:0][FLIT_BITS-1:0] tile_east_out_flit;
  logic [TILE_COUNT-1:0]                tile_east_out_credit;

  // mask chain, entry t feeds tile t
  logic [TILE_COUNT:0]                  cfg_valid;
  logic [TILE_COUNT:0]                  cfg_hold;
  logic [TILE_COUNT:0][CHAIN_BITS-1:0]  cfg_data;

  // express channel
  logic                                 eastbound_valid;
  logic [FLIT_BITS-1:0]                 eastbound_flit;
  logic                                 eastbound_credit;
  logic                                 eastbound_middle_valid;
  logic [FLIT_BITS-1:0]                 eastbound_middle_flit;
  logic                                 eastbound_middle_credit;
  logic                                 westbound_valid;
  logic [FLIT_BITS-1:0]                 westbound_flit;
  logic                                 westbound_credit;
  logic                                 westbound_middle_valid;
  logic [FLIT_BITS-1:0]                 westbound_middle_flit;
  logic                                 westbound_middle_credit;

  // mask load and errors
  logic [MASK_SET_BITS-1:0]             masks;
  logic                                 load_request;
  logic                                 load_acknowledge;
  logic                                 load_active;
  logic [TILE_COUNT-1:0]                tile_err_cpl;
  logic [TILE_COUNT-1:0]                tile_err_route;
  logic                                 west_behind;
  logic                                 east_behind;
  logic [ERROR_BITS-1:0]                error_chain [TILE_COUNT+1];
  logic [ERROR_BITS-1:0]                error_recent;
  logic [ERROR_BITS-1:0]                error_event;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // The first register sits beside the rst_n pin at the middle of the row.
  // The second is repeated beside each tile, each end and the express middle
  // stage, so that no reset wire crosses the row within one cycle. Every
  // tile and every unit of the top adds a third register of its own, and
  // the whole core domain leaves reset after edge 2.
  xbar_reset_pipe #(
    .STAGES (1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (core_reset_n)
  );

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_west_reset (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rst_n_out (west_reset_n)
  );

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_middle_reset (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rst_n_out (middle_reset_n)
  );

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_east_reset (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rst_n_out (east_reset_n)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  for (genvar t = 0; t < TILE_COUNT; t++) begin : g_tile
    xbar_reset_pipe #(
      .STAGES (1)
    ) u_tile_reset (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .rst_n_out (tile_reset_n[t])
    );

    xbar_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_reset_n[t]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out        (scan_out[t*TILE_CHAINS +: TILE_CHAINS]),
      .tile_id         (3'(t)),
      .quadrant_id     (quadrant_id),
      .inj_valid       (inj_valid[2*t +: 2]),
      .inj_flit        (inj_flit[2*t*FLIT_BITS +: 2*FLIT_BITS]),
      .inj_credit      (inj_credit[2*t +: 2]),
      .cpl_valid       (cpl_valid[2*t +: 2]),
      .cpl_tag         (cpl_tag[2*t*TAG_BITS +: 2*TAG_BITS]),
      .slc_valid       (slc_valid[t]),
      .slc_flit        (slc_flit[t*FLIT_BITS +: FLIT_BITS]),
      .slc_credit      (slc_credit[t]),
      .flt_valid       (flt_valid[t]),
      .flt_flit        (flt_flit[t*FLIT_BITS +: FLIT_BITS]),
      .flt_credit      (flt_credit[t]),
      .west_in_valid   (tile_west_in_valid[t]),
      .west_in_flit    (tile_west_in_flit[t]),
      .west_in_credit  (tile_west_in_credit[t]),
      .west_out_valid  (tile_west_out_valid[t]),
      .west_out_flit   (tile_west_out_flit[t]),
      .west_out_credit (tile_west_out_credit[t]),
      .east_in_valid   (tile_east_in_valid[t]),
      .east_in_flit    (tile_east_in_flit[t]),
      .east_in_credit  (tile_east_in_credit[t]),
      .east_out_valid  (tile_east_out_valid[t]),
      .east_out_flit   (tile_east_out_flit[t]),
      .east_out_credit (tile_east_out_credit[t]),
      .cfg_in_valid    (cfg_valid[t]),
      .cfg_in_hold     (cfg_hold[t]),
      .cfg_in_data     (cfg_data[t]),
      .cfg_out_valid   (cfg_valid[t+1]),
      .cfg_out_hold    (cfg_hold[t+1]),
      .cfg_out_data    (cfg_data[t+1]),
      .err_cpl         (tile_err_cpl[t]),
      .err_route       (tile_err_route[t])
    );

    // East neighbour, tile 7 aside
    if (t < TILE_COUNT - 1) begin : g_neighbour
      assign tile_west_in_valid[t+1]   = tile_east_out_valid[t];
      assign tile_west_in_flit[t+1]    = tile_east_out_flit[t];
      assign tile_east_out_credit[t]   = tile_west_in_credit[t+1];
      assign tile_east_in_valid[t]     = tile_west_out_valid[t+1];
      assign tile_east_in_flit[t]      = tile_west_out_flit[t+1];
      assign tile_west_out_credit[t+1] = tile_east_in_credit[t];
    end
  end

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // ==========================================================================
  // West end
  // ==========================================================================
  xbar_link_end #(
    .EAST_END (1'b0)
  ) u_west_end (
    .clk                (clk),
    .rst_n              (west_reset_n),
    .scan_en            (scan_en),
    .quadrant_id        (quadrant_id),
    .link_in_valid      (west_in_valid),
    .link_in_flit       (west_in_flit),
    .link_in_credit     (west_in_credit),
    .link_out_valid     (west_out_valid),
    .link_out_flit      (west_out_flit),
    .link_out_credit    (west_out_credit),
    .row_out_valid      (tile_west_in_valid[0]),
    .row_out_flit       (tile_west_in_flit[0]),
    .row_out_credit     (tile_west_in_credit[0]),
    .row_in_valid       (tile_west_out_valid[0]),
    .row_in_flit        (tile_west_out_flit[0]),
    .row_in_credit      (tile_west_out_credit[0]),
    .express_out_valid  (eastbound_valid),
    .express_out_flit   (eastbound_flit),
    .express_out_credit (eastbound_credit),
    .express_in_valid   (westbound_middle_valid),
    .express_in_flit    (westbound_middle_flit),
    .express_in_credit  (westbound_middle_credit),
    .behind             (west_behind)
  );

  xbar_load_engine u_load_engine (
    .clk              (clk),
    .rst_n            (west_reset_n),
    .scan_en          (scan_en),
    .axi_reset_n      (axi_reset_n),
    .masks            (masks),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge),
    .load_active      (load_active),
    .cfg_valid        (cfg_valid[0]),
    .cfg_hold         (cfg_hold[0]),
    .cfg_data         (cfg_data[0])
  );

  xbar_axi_regs #(
    .ERROR_BITS (ERROR_BITS)
  ) u_axi_regs (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .scan_en          (scan_en),
    .axi_reset_n      (axi_reset_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .masks            (masks),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge),
    .load_active      (load_active),
    .error_event      (error_event)
  );

  // ==========================================================================
  // Express channel
  // ==========================================================================
  // One stage each way in the channel between tiles 3 and 4, since the run
  // across the row does not fit one cycle.
  xbar_express_path u_express_east_middle (
    .clk        (clk),
    .rst_n      (middle_reset_n),
    .scan_en    (scan_en),
    .in_valid   (eastbound_valid),
    .in_flit    (eastbound_flit),
    .in_credit  (eastbound_credit),
    .out_valid  (eastbound_middle_valid),
    .out_flit   (eastbound_middle_flit),
    .out_credit (eastbound_middle_credit)
  );

  xbar_express_path u_express_west_middle (
    .clk        (clk),
    .rst_n      (middle_reset_n),
    .scan_en    (scan_en),
    .in_valid   (westbound_valid),
    .in_flit    (westbound_flit),
    .in_credit  (westbound_credit),
    .out_valid  (westbound_middle_valid),
    .out_flit   (westbound_middle_flit),
    .out_credit (westbound_middle_credit)
  );

  // ==========================================================================
  // East end
  // ==========================================================================
  xbar_link_end #(
    .EAST_END (1'b1)
  ) u_east_end (
    .clk                (clk),
    .rst_n              (east_reset_n),
    .scan_en            (scan_en),
    .quadrant_id        (quadrant_id),
    .link_in_valid      (east_in_valid),
    .link_in_flit       (east_in_flit),
    .link_in_credit     (east_in_credit),
    .link_out_valid     (east_out_valid),
    .link_out_flit      (east_out_flit),
    .link_out_credit    (east_out_credit),
    .row_out_valid      (tile_east_in_valid[TILE_COUNT-1]),
    .row_out_flit       (tile_east_in_flit[TILE_COUNT-1]),
    .row_out_credit     (tile_east_in_credit[TILE_COUNT-1]),
    .row_in_valid       (tile_east_out_valid[TILE_COUNT-1]),
    .row_in_flit        (tile_east_out_flit[TILE_COUNT-1]),
    .row_in_credit      (tile_east_out_credit[TILE_COUNT-1]),
    .express_out_valid  (westbound_valid),
    .express_out_flit   (westbound_flit),
    .express_out_credit (westbound_credit),
    .express_in_valid   (eastbound_middle_valid),
    .express_in_flit    (eastbound_middle_flit),
    .express_in_credit  (eastbound_middle_credit),
    .behind             (east_behind)
  );

  // ==========================================================================
  // Error collection
  // ==========================================================================
  // Error pulses move west one tile per cycle. Stage t takes tile t's flags,
  // sits in the channel west of it and shares that tile's reset register.
  // The last pair of registers stretches every event to two clk cycles, so
  // that an aclk edge falls inside it.
  xbar_reset_pipe #(
    .STAGES (1)
  ) u_error_reset (
    .clk       (clk),
    .rst_n     (west_reset_n),
    .rst_n_out (error_reset_n)
  );

  always_comb begin
    error_chain[TILE_COUNT]           = '0;
    error_chain[TILE_COUNT][EAST_BIT] = east_behind;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (!tile_reset_n[t]) begin
        error_chain[t] <= '0;
      end else begin
        error_chain[t]                 <= error_chain[t+1];
        error_chain[t][t]              <= tile_err_cpl[t];
        error_chain[t][TILE_COUNT + t] <= tile_err_route[t];
        if (t == 0) begin
          error_chain[t][WEST_BIT] <= west_behind;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!error_reset_n) begin
      error_recent <= '0;
      error_event  <= '0;
    end else begin
      error_recent <= error_chain[0];
      error_event  <= error_chain[0] | error_recent;
    end
  end

endmodule
