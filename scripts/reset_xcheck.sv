// ============================================================================
// reset_xcheck.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck;

  import xbar_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 48;

  logic                   clk = 1'b0;
  logic                   aclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   aresetn = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [15:0]            inj_credit;
  logic [7:0]             slc_valid;
  logic [1023:0]          slc_flit;
  logic [7:0]             flt_valid;
  logic [1023:0]          flt_flit;
  logic                   west_in_credit;
  logic                   west_out_valid;
  logic [127:0]           west_out_flit;
  logic                   east_in_credit;
  logic                   east_out_valid;
  logic [127:0]           east_out_flit;
  logic                   s_axi_awready;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;

  int                     cycle = 0;
  int                     failures = 0;

  // --------------------------------------------------------------------------
  // Design, every input held at 0
  // --------------------------------------------------------------------------
  xbar_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .quadrant_id     (2'd0),
    .inj_valid       ('0),
    .inj_flit        ('0),
    .inj_credit      (inj_credit),
    .cpl_valid       ('0),
    .cpl_tag         ('0),
    .slc_valid       (slc_valid),
    .slc_flit        (slc_flit),
    .slc_credit      ('0),
    .flt_valid       (flt_valid),
    .flt_flit        (flt_flit),
    .flt_credit      ('0),
    .west_in_valid   (1'b0),
    .west_in_flit    ('0),
    .west_in_credit  (west_in_credit),
    .west_out_valid  (west_out_valid),
    .west_out_flit   (west_out_flit),
    .west_out_credit (1'b0),
    .east_in_valid   (1'b0),
    .east_in_flit    ('0),
    .east_in_credit  (east_in_credit),
    .east_out_valid  (east_out_valid),
    .east_out_flit   (east_out_flit),
    .east_out_credit (1'b0),
    .s_axi_awaddr    ('0),
    .s_axi_awprot    ('0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    ('0),
    .s_axi_arprot    ('0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // aclk is clk divided by two and rises with it
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      aclk = ~aclk;
      #10;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic expect_known(input string name, input logic [1023:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        $display("FAIL cycle %0d: %s[%0d] is %b", cycle, name, bit_index, value[bit_index]);
        failures++;
      end
    end
  endtask

  task automatic expect_flit(input string name, input logic valid, input logic [127:0] flit);
    if (valid === 1'b1 && $isunknown(flit)) begin
      $display("FAIL cycle %0d: %s unknown while its valid is high", cycle, name);
      failures++;
    end
  endtask

  task automatic check_outputs;
    expect_known("scan_out", 1024'(scan_out), SCAN_CHAINS);
    expect_known("inj_credit", 1024'(inj_credit), 16);
    expect_known("slc_valid", 1024'(slc_valid), 8);
    expect_known("flt_valid", 1024'(flt_valid), 8);
    expect_known("west_in_credit", 1024'(west_in_credit), 1);
    expect_known("west_out_valid", 1024'(west_out_valid), 1);
    expect_known("east_in_credit", 1024'(east_in_credit), 1);
    expect_known("east_out_valid", 1024'(east_out_valid), 1);
    expect_known("s_axi_awready", 1024'(s_axi_awready), 1);
    expect_known("s_axi_wready", 1024'(s_axi_wready), 1);
    expect_known("s_axi_bresp", 1024'(s_axi_bresp), 2);
    expect_known("s_axi_bvalid", 1024'(s_axi_bvalid), 1);
    expect_known("s_axi_arready", 1024'(s_axi_arready), 1);
    expect_known("s_axi_rresp", 1024'(s_axi_rresp), 2);
    expect_known("s_axi_rvalid", 1024'(s_axi_rvalid), 1);

    for (int tile = 0; tile < 8; tile++) begin
      expect_flit($sformatf("slc_flit[%0d]", tile), slc_valid[tile], slc_flit[tile*128 +: 128]);
      expect_flit($sformatf("flt_flit[%0d]", tile), flt_valid[tile], flt_flit[tile*128 +: 128]);
    end
    expect_flit("west_out_flit", west_out_valid, west_out_flit);
    expect_flit("east_out_flit", east_out_valid, east_out_flit);
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
      $display("FAIL cycle %0d: s_axi_rdata unknown while s_axi_rvalid is high", cycle);
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Outputs are sampled 1 ns before each rising edge of clk, from the last
  // cycle of the reset on. Both resets rise at a common edge of the clocks.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (cycle == RESET_CYCLES);
    #9;
    check_outputs();

    @(posedge aclk);
    rst_n   <= 1'b1;
    aresetn <= 1'b1;

    repeat (AFTER_CYCLES) begin
      #9;
      check_outputs();
      @(posedge clk);
    end

    if (failures == 0) begin
      $display("RESET XCHECK PASS: no control output unknown from cycle %0d to %0d", RESET_CYCLES, cycle);
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown output bits", failures);
    end
    $finish;
  end

endmodule
