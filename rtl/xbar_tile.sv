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

endmodule
