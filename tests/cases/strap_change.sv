// ============================================================================
// strap_change.sv
// Top with quadrant_id changed in and out of reset
// ============================================================================

`timescale 1ns/1ps

module strap_change;

  // +change=high changes quadrant_id with rst_n high, +change=entry where it
  // is first seen at the fourth edge of rst_n low, and +change=low at the
  // fifth, the first edge at which the strap rule allows it.
  string change;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic          clk;
  logic          rst_n;
  logic          aclk;
  logic          aresetn;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;
  logic [1:0]    quadrant_id;
  logic [15:0]   inj_valid;
  logic [2047:0] inj_flit;
  logic [15:0]   inj_credit;
  logic [15:0]   cpl_valid;
  logic [63:0]   cpl_tag;
  logic [7:0]    slc_valid;
  logic [1023:0] slc_flit;
  logic [7:0]    slc_credit;
  logic [7:0]    flt_valid;
  logic [1023:0] flt_flit;
  logic [7:0]    flt_credit;
  logic          west_in_valid;
  logic [127:0]  west_in_flit;
  logic          west_in_credit;
  logic          west_out_valid;
  logic [127:0]  west_out_flit;
  logic          west_out_credit;
  logic          east_in_valid;
  logic [127:0]  east_in_flit;
  logic          east_in_credit;
  logic          east_out_valid;
  logic [127:0]  east_out_flit;
  logic          east_out_credit;
  logic [11:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready;

  // the strap checker comes in by its bind
  xbar_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.416;
      clk  = 1'b1;
      aclk = ~aclk;
      #0.417;
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic edges(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  initial begin
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    quadrant_id   = 2'd1;
    inj_valid     = '0;
    inj_flit      = '0;
    cpl_valid     = '0;
    cpl_tag       = '0;
    slc_credit    = '0;
    flt_credit    = '0;
    west_in_valid = 1'b0;
    west_in_flit  = '0;
    west_out_credit = 1'b0;
    east_in_valid = 1'b0;
    east_in_flit  = '0;
    east_out_credit = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (!$value$plusargs("change=%s", change)) change = "none";

    // power-up reset
    edges(20);
    aresetn = 1'b1;
    rst_n   = 1'b1;
    edges(30);

    case (change)
      "high": begin
        quadrant_id = 2'd2;
        edges(10);
      end
      "entry": begin
        rst_n = 1'b0;
        edges(3);
        quadrant_id = 2'd2;
        edges(20);
        rst_n = 1'b1;
        edges(10);
      end
      "low": begin
        rst_n = 1'b0;
        edges(4);
        quadrant_id = 2'd2;
        edges(16);
        rst_n = 1'b1;
        edges(30);
      end
      default: $fatal(1, "unknown change %s", change);
    endcase

    $display("STRAP CASE END");
    $finish;
  end

endmodule
