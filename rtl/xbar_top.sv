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

endmodule
