// ============================================================================
// xbar_tile.sv
// Switch tile: two injection pipelines and a 4x4 switch
// ============================================================================

module xbar_tile
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  // straps
  input  logic [2:0]             tile_id,
  input  logic [1:0]             quadrant_id,

  // core inject, two ports
  input  logic [1:0]             inj_valid,
  input  logic [255:0]           inj_flit,
  output logic [1:0]             inj_credit,

  // completion return, one per core port
  input  logic [1:0]             cpl_valid,
  input  logic [7:0]             cpl_tag,

  // LLC-slice eject
  output logic                   slc_valid,
  output logic [127:0]           slc_flit,
  input  logic                   slc_credit,

  // snoop-filter eject
  output logic                   flt_valid,
  output logic [127:0]           flt_flit,
  input  logic                   flt_credit,

  // west neighbour
  input  logic                   west_in_valid,
  input  logic [127:0]           west_in_flit,
  output logic                   west_in_credit,
  output logic                   west_out_valid,
  output logic [127:0]           west_out_flit,
  input  logic                   west_out_credit,

  // east neighbour
  input  logic                   east_in_valid,
  input  logic [127:0]           east_in_flit,
  output logic                   east_in_credit,
  output logic                   east_out_valid,
  output logic [127:0]           east_out_flit,
  input  logic                   east_out_credit,

  // mask load chain
  input  logic                   cfg_in_valid,
  input  logic                   cfg_in_hold,
  input  logic [CHAIN_BITS-1:0]  cfg_in_data,
  output logic                   cfg_out_valid,
  output logic                   cfg_out_hold,
  output logic [CHAIN_BITS-1:0]  cfg_out_data,

  // error flags
  output logic                   err_cpl,
  output logic                   err_route
);

  localparam int         INPUT_WEST = 2;
  localparam int         INPUT_EAST = 3;
  localparam logic [3:0] START_LAST = 4'(CREDIT_START_DELAY - 1);

  logic                                 reset_n;
  logic [3:0]                           start_count;
  logic                                 credit_enable;

  logic [MASK_COUNT*LINE_BITS-1:0]      masks;
  logic                                 hold;
  logic [AGE_BITS-1:0]                  age_limit_next;

  logic [3:0]                           head_valid;
  logic [3:0][FLIT_BITS-1:0]            head_flit;
  logic [3:0][PORT_COUNT-1:0]           head_route;
  logic [3:0]                           head_pop;

  logic [1:0]                           inject_err;
  logic [PORT_COUNT-1:0]                west_route;
  logic [PORT_COUNT-1:0]                east_route;
  logic                                 west_dropped;
  logic                                 east_dropped;

  logic [PORT_COUNT-1:0]                out_valid;
  logic [PORT_COUNT-1:0][FLIT_BITS-1:0] out_flit;
  logic [PORT_COUNT-1:0]                out_credit;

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

  // Credit start count, shared by the four buffers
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
  // Mask chain
  // ------------------------------------------------------------------------
  xbar_mask_chain u_mask_chain (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_hold    (cfg_in_hold),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_hold   (cfg_out_hold),
    .cfg_out_data   (cfg_out_data),
    .masks          (masks),
    .hold           (hold),
    .age_limit_next (age_limit_next)
  );

  // ------------------------------------------------------------------------
  // Injection, core ports 0 and 1
  // ------------------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_inject
    logic                 buffer_valid;
    logic [FLIT_BITS-1:0] buffer_flit;
    logic                 buffer_pop;

    xbar_input_buffer #(
      .ROUTE_BITS (0)
    ) u_buffer (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .credit_enable (credit_enable),
      .in_valid      (inj_valid[p]),
      .in_flit       (inj_flit[p*FLIT_BITS +: FLIT_BITS]),
      .in_route      (1'b0),
      .in_drop       (1'b0),
      .in_credit     (inj_credit[p]),
      .dropped       (),
      .head_valid    (buffer_valid),
      .head_flit     (buffer_flit),
      .head_route    (),
      .head_pop      (buffer_pop)
    );

    xbar_inject u_inject (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .tile_id     (tile_id),
      .quadrant_id (quadrant_id),
      .port_index  (1'(p)),
      .masks       (masks),
      .hold        (hold),
      .head_valid  (buffer_valid),
      .head_flit   (buffer_flit),
      .head_pop    (buffer_pop),
      .cpl_valid   (cpl_valid[p]),
      .cpl_tag     (cpl_tag[p*TAG_BITS +: TAG_BITS]),
      .req_valid   (head_valid[p]),
      .req_flit    (head_flit[p]),
      .req_route   (head_route[p]),
      .req_grant   (head_pop[p]),
      .err_cpl     (inject_err[p])
    );
  end

  // ------------------------------------------------------------------------
  // Route of flits from the neighbours
  // ------------------------------------------------------------------------
  function automatic logic [PORT_COUNT-1:0] route_of(
    input logic [FLIT_BITS-1:0] flit,
    input logic [1:0]           quadrant,
    input logic [2:0]           tile
  );
    logic [1:0]            target_quadrant;
    logic [2:0]            target_tile;
    logic                  here;
    logic [PORT_COUNT-1:0] route;
    target_quadrant     = flit[DEST_QUAD_LSB +: 2];
    target_tile         = flit[DEST_TILE_LSB +: 3];
    here                = (target_quadrant == quadrant) && (target_tile == tile);
    route[PORT_EAST]    = (target_quadrant > quadrant) || ((target_quadrant == quadrant) && (target_tile > tile));
    route[PORT_WEST]    = (target_quadrant < quadrant) || ((target_quadrant == quadrant) && (target_tile < tile));
    route[PORT_SLICE]   = here && !flit[DEST_CLASS_BIT];
    route[PORT_FILTER]  = here && flit[DEST_CLASS_BIT];
    return route;
  endfunction

  assign west_route = route_of(west_in_flit, quadrant_id, tile_id);
  assign east_route = route_of(east_in_flit, quadrant_id, tile_id);

  // ------------------------------------------------------------------------
  // Neighbour input buffers
  // ------------------------------------------------------------------------
  xbar_input_buffer #(
    .ROUTE_BITS (PORT_COUNT)
  ) u_west_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .in_valid      (west_in_valid),
    .in_flit       (west_in_flit),
    .in_route      (west_route),
    .in_drop       (west_route[PORT_WEST]),
    .in_credit     (west_in_credit),
    .dropped       (west_dropped),
    .head_valid    (head_valid[INPUT_WEST]),
    .head_flit     (head_flit[INPUT_WEST]),
    .head_route    (head_route[INPUT_WEST]),
    .head_pop      (head_pop[INPUT_WEST])
  );

  xbar_input_buffer #(
    .ROUTE_BITS (PORT_COUNT)
  ) u_east_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .in_valid      (east_in_valid),
    .in_flit       (east_in_flit),
    .in_route      (east_route),
    .in_drop       (east_route[PORT_EAST]),
    .in_credit     (east_in_credit),
    .dropped       (east_dropped),
    .head_valid    (head_valid[INPUT_EAST]),
    .head_flit     (head_flit[INPUT_EAST]),
    .head_route    (head_route[INPUT_EAST]),
    .head_pop      (head_pop[INPUT_EAST])
  );

  // ------------------------------------------------------------------------
  // Switch
  // ------------------------------------------------------------------------
  xbar_switch u_switch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .age_limit_next (age_limit_next),
    .in_valid       (head_valid),
    .in_flit        (head_flit),
    .in_route       (head_route),
    .in_pop         (head_pop),
    .out_valid      (out_valid),
    .out_flit       (out_flit),
    .out_credit     (out_credit)
  );

  assign out_credit[PORT_SLICE]  = slc_credit;
  assign out_credit[PORT_FILTER] = flt_credit;
  assign out_credit[PORT_EAST]   = east_out_credit;
  assign out_credit[PORT_WEST]   = west_out_credit;

  assign slc_valid      = out_valid[PORT_SLICE];
  assign slc_flit       = out_flit[PORT_SLICE];
  assign flt_valid      = out_valid[PORT_FILTER];
  assign flt_flit       = out_flit[PORT_FILTER];
  assign east_out_valid = out_valid[PORT_EAST];
  assign east_out_flit  = out_flit[PORT_EAST];
  assign west_out_valid = out_valid[PORT_WEST];
  assign west_out_flit  = out_flit[PORT_WEST];

  // ------------------------------------------------------------------------
  // Error flags
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_cpl   <= 1'b0;
      err_route <= 1'b0;
    end else begin
      err_cpl   <= |inject_err;
      err_route <= west_dropped || east_dropped;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
