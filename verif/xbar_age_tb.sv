// ============================================================================
// xbar_age_tb.sv
// Arbitration at the highest age limit, at xbar_top ports
// ============================================================================

`timescale 1ns/1ps

module xbar_age_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int          CORES          = 16;
  localparam int          TILES          = 8;
  localparam int          HOMES          = 16;
  localparam int          INJECT_CREDITS = 5;
  localparam int          HOME_CREDITS   = 8;
  localparam int          CREDIT_DELAY   = 16;
  localparam int          CPL_DELAY      = 2;
  localparam int          FLITS          = 24;
  localparam int          MAX_CYCLES     = 4000;
  localparam logic [1:0]  QUADRANT       = 2'd1;
  localparam logic [3:0]  AGE_LIMIT      = 4'd15;

  localparam logic [11:0] REG_CONTROL    = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_AGE_LIMIT  = 12'h008;
  localparam logic [11:0] REG_SLICE      = 12'h100;
  localparam logic [11:0] REG_FILTER     = 12'h140;
  localparam logic [1:0]  OKAY           = 2'b00;

  // ==========================================================================
  // Ports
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

  xbar_top dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================
  real     period_ns = 0.833;
  longint  cyc = 0;
  longint  edge0 = -1;
  bit      coherent = 1'b0;
  int      send_count [CORES];
  int      to_send [CORES];
  int      sent [CORES];
  int      received [CORES];
  int      home_pending [HOMES];
  int      home_held [HOMES];
  int      last_source [HOMES];
  int      grants [HOMES];
  longint  cpl_due [CORES][$];
  logic [3:0] cpl_queue [CORES][$];

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cyc);
    $error("%s", reason);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk toggles at every rising edge of clk, so it rises with clk.
  initial begin
    int period_ps;
    int high_ps;
    clk = 1'b0;
    aclk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Flits
  // ==========================================================================
  // The masks of this bench make the slice and filter numbers the line
  // address bits 4:0, so each core port sends to its own tile's home.
  function automatic logic [127:0] core_flit(int k, int index);
    logic [41:0]  line;
    logic [127:0] flit;
    line[41:37] = 5'(k);
    line[36:29] = 8'(index);
    line[28:5]  = index[0] ? 24'hAAAAAA : 24'h555555;
    line[4:3]   = QUADRANT;
    line[2:0]   = 3'(k / 2);
    flit[127:68] = {4'(k), 8'(index), index[0] ? 48'hAAAA_AAAA_AAAA : 48'h5555_5555_5555};
    flit[67:26]  = line;
    flit[25:4]   = '0;
    flit[3:0]    = coherent ? 4'hA : 4'h2;
    return flit;
  endfunction

  // ==========================================================================
  // Partners, one step per core clock edge
  // ==========================================================================
  always @(posedge clk) begin
    logic [15:0]  next_inj_valid;
    logic [15:0]  next_cpl_valid;
    logic [63:0]  next_cpl_tag;
    logic [15:0]  credit_out;
    logic [127:0] flit;
    bit           valid;
    int           source;
    int           partner;
    int           tile;

    cyc = cyc + 1;
    if (cyc > MAX_CYCLES) fail("watchdog");
    if (rst_n === 1'b1 && edge0 < 0) edge0 = cyc;

    // homes
    for (int h = 0; h < HOMES; h++) begin
      valid = h < TILES ? slc_valid[h] : flt_valid[h - TILES];
      flit = h < TILES ? slc_flit[128*h +: 128] : flt_flit[128*(h - TILES) +: 128];
      if (edge0 >= 0 && cyc == edge0 + CREDIT_DELAY) home_pending[h] += HOME_CREDITS;
      if (edge0 >= 0 && valid === 1'b1) begin
        tile = h % TILES;
        source = 2 * int'(flit[7:5]) + int'(flit[4]);
        partner = source ^ 1;
        if (home_held[h] == 0) fail($sformatf("home %0d received a flit without a credit", h));
        if (flit[9:8] !== QUADRANT || flit[7:5] !== 3'(tile)) fail($sformatf("home %0d received a flit of source %h", h, flit[9:4]));
        if (flit[19:14] !== {QUADRANT, 3'(tile), h >= TILES}) fail($sformatf("home %0d received a flit for %h", h, flit[19:14]));
        if (flit[127:124] !== 4'(source) || int'(flit[123:116]) != received[source]) fail($sformatf("home %0d received a flit out of order", h));

        // At the age limit of 15 no wait counter passes 1 while the two core
        // ports alternate, so neither is old and round robin alone decides.
        if (grants[h] > 0 && source == last_source[h] && received[partner] < FLITS) begin
          fail($sformatf("home %0d: core port %0d granted twice in a row at age limit %0d while core port %0d had flits left",
                         h, source, AGE_LIMIT, partner));
        end
        last_source[h] = source;
        grants[h]++;
        received[source]++;
        home_held[h]--;
        home_pending[h]++;
        cpl_due[source].push_back(cyc + CPL_DELAY);
        cpl_queue[source].push_back(flit[13:10]);
      end
    end
    for (int h = 0; h < HOMES; h++) begin
      credit_out[h] = home_pending[h] > 0;
      if (credit_out[h]) begin
        home_pending[h]--;
        home_held[h]++;
      end
    end
    slc_credit <= credit_out[7:0];
    flt_credit <= credit_out[15:8];

    // completions
    next_cpl_valid = '0;
    next_cpl_tag = '0;
    for (int k = 0; k < CORES; k++) begin
      if (cpl_due[k].size() > 0 && cpl_due[k][0] <= cyc) begin
        void'(cpl_due[k].pop_front());
        next_cpl_valid[k] = 1'b1;
        next_cpl_tag[4*k +: 4] = cpl_queue[k].pop_front();
      end
    end
    cpl_valid <= next_cpl_valid;
    cpl_tag <= next_cpl_tag;

    // cores
    next_inj_valid = '0;
    for (int k = 0; k < CORES; k++) begin
      if (edge0 >= 0 && inj_credit[k] === 1'b1) begin
        send_count[k]++;
        if (send_count[k] > INJECT_CREDITS) fail($sformatf("core port %0d holds %0d credits", k, send_count[k]));
      end
      if (send_count[k] > 0 && to_send[k] > 0) begin
        inj_flit[128*k +: 128] <= core_flit(k, sent[k]);
        next_inj_valid[k] = 1'b1;
        send_count[k]--;
        to_send[k]--;
        sent[k]++;
      end
    end
    inj_valid <= next_inj_valid;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int guard;
    @(posedge aclk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 100) fail($sformatf("write to %h never accepted", address));
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    @(posedge aclk);
    if (s_axi_bvalid !== 1'b1) fail($sformatf("no write response after the write to %h", address));
    if (s_axi_bresp !== OKAY) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int guard;
    @(posedge aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 100) fail($sformatf("read of %h never accepted", address));
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    @(posedge aclk);
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no read data after the read of %h", address));
    if (s_axi_rresp !== OKAY) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    s_axi_rready <= 1'b0;
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      axi_read(REG_STATUS, data);
      reads++;
      if (reads > 40) fail($sformatf("BUSY still set %s", what));
    end while (data[0] !== 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(24);
    @(posedge aclk);
    aresetn <= 1'b1;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(40);
  endtask

  // Slice and filter numbers from line bits 4:0, and the age limit
  task automatic load_masks();
    logic [31:0] data;
    wait_not_busy("after the core reset");
    for (int i = 0; i < 5; i++) begin
      axi_write(REG_SLICE + 12'(8 * i), 32'(1) << i);
      axi_write(REG_FILTER + 12'(8 * i), 32'(1) << i);
    end
    axi_write(REG_AGE_LIMIT, {28'b0, AGE_LIMIT});
    axi_write(REG_CONTROL, 32'h1);
    wait_not_busy("after the load");
    axi_read(REG_AGE_LIMIT, data);
    if (data[3:0] !== AGE_LIMIT) fail($sformatf("AGE_LIMIT reads %0d", data[3:0]));
  endtask

  // Both core ports of every tile send FLITS flits to their own tile's home.
  task automatic run_phase(bit to_filter);
    int guard;
    int done;
    string port;
    port = to_filter ? "filter" : "slice";
    coherent = to_filter;
    for (int h = 0; h < HOMES; h++) grants[h] = 0;
    for (int k = 0; k < CORES; k++) begin
      sent[k] = 0;
      received[k] = 0;
    end
    @(negedge clk);
    for (int k = 0; k < CORES; k++) to_send[k] = FLITS;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
      done = 0;
      for (int k = 0; k < CORES; k++) done += received[k];
      if (guard > 1000) fail($sformatf("%s phase delivered %0d of %0d flits", port, done, CORES * FLITS));
    end while (done < CORES * FLITS);
    wait_cycles(CPL_DELAY + 4);
    for (int t = 0; t < TILES; t++) begin
      if (grants[to_filter ? TILES + t : t] != 2 * FLITS || grants[to_filter ? t : TILES + t] != 0) begin
        fail($sformatf("tile %0d: %0d flits at the %s port", t, grants[to_filter ? TILES + t : t], port));
      end
    end
    $display("INFO %s ports: %0d flits, alternating between the two core ports at every tile", port, CORES * FLITS);
  endtask

  initial begin
    string test_name;
    test_name = "age_limit";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "age_limit") fail($sformatf("unknown test %s", test_name));

    scan_en = 1'b0;
    scan_in = '0;
    quadrant_id = QUADRANT;
    inj_valid = '0;
    inj_flit = '0;
    cpl_valid = '0;
    cpl_tag = '0;
    slc_credit = '0;
    flt_credit = '0;
    west_in_valid = 1'b0;
    west_in_flit = '0;
    west_out_credit = 1'b0;
    east_in_valid = 1'b0;
    east_in_flit = '0;
    east_out_credit = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      send_count[k] = 0;
      to_send[k] = 0;
    end
    for (int h = 0; h < HOMES; h++) begin
      home_pending[h] = 0;
      home_held[h] = 0;
    end

    power_up();
    load_masks();
    run_phase(1'b0);
    run_phase(1'b1);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
