// ============================================================================
// xbar_tile_tb.sv
// Self-checking testbench of one xbar_tile
// ============================================================================

`timescale 1ns/1ps

module xbar_tile_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int TILE          = 3;
  localparam int QUADRANT      = 1;
  localparam int ORDER_DEPTH   = 16;
  localparam int INPUT_CREDITS = 5;
  localparam int HOME_CREDITS  = 8;
  localparam int SLOTS         = 64;

  // inputs in arbitration order, outputs as ports
  localparam int IN_CORE0      = 0;
  localparam int IN_CORE1      = 1;
  localparam int IN_WEST       = 2;
  localparam int IN_EAST       = 3;
  localparam int OUT_SLICE     = 0;
  localparam int OUT_FILTER    = 1;
  localparam int OUT_EAST      = 2;
  localparam int OUT_WEST      = 3;

  typedef logic [423:0] mask_set_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [2:0]   tile_id;
  logic [1:0]   quadrant_id;
  logic [1:0]   inj_valid;
  logic [255:0] inj_flit;
  logic [1:0]   inj_credit;
  logic [1:0]   cpl_valid;
  logic [7:0]   cpl_tag;
  logic         slc_valid;
  logic [127:0] slc_flit;
  logic         slc_credit;
  logic         flt_valid;
  logic [127:0] flt_flit;
  logic         flt_credit;
  logic         west_in_valid;
  logic [127:0] west_in_flit;
  logic         west_in_credit;
  logic         west_out_valid;
  logic [127:0] west_out_flit;
  logic         west_out_credit;
  logic         east_in_valid;
  logic [127:0] east_in_flit;
  logic         east_in_credit;
  logic         east_out_valid;
  logic [127:0] east_out_flit;
  logic         east_out_credit;
  logic         cfg_in_valid;
  logic         cfg_in_hold;
  logic [52:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_hold;
  logic [52:0]  cfg_out_data;
  logic         err_cpl;
  logic         err_route;

  xbar_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tile_id         (tile_id),
    .quadrant_id     (quadrant_id),
    .inj_valid       (inj_valid),
    .inj_flit        (inj_flit),
    .inj_credit      (inj_credit),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .slc_valid       (slc_valid),
    .slc_flit        (slc_flit),
    .slc_credit      (slc_credit),
    .flt_valid       (flt_valid),
    .flt_flit        (flt_flit),
    .flt_credit      (flt_credit),
    .west_in_valid   (west_in_valid),
    .west_in_flit    (west_in_flit),
    .west_in_credit  (west_in_credit),
    .west_out_valid  (west_out_valid),
    .west_out_flit   (west_out_flit),
    .west_out_credit (west_out_credit),
    .east_in_valid   (east_in_valid),
    .east_in_flit    (east_in_flit),
    .east_in_credit  (east_in_credit),
    .east_out_valid  (east_out_valid),
    .east_out_flit   (east_out_flit),
    .east_out_credit (east_out_credit),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_hold     (cfg_in_hold),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_hold    (cfg_out_hold),
    .cfg_out_data    (cfg_out_data),
    .err_cpl         (err_cpl),
    .err_route       (err_route)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name = "errors";
  real          period_ns = 0.833;
  longint       cyc = 0;
  longint       max_cycles = 8000;
  int           age_limit = 8;

  // senders, one per input
  int           credits [4];
  logic [127:0] send_flit [4][SLOTS];
  longint       send_at [4][SLOTS];
  int           send_head [4];
  int           send_tail [4];

  // flits inside the tile, per input, in order
  logic [127:0] flow_flit [4][SLOTS];
  int           flow_output [4][SLOTS];
  longint       flow_ready [4][SLOTS];
  int           flow_head [4];
  int           flow_tail [4];

  // arbiter model, per output
  int           model_credits [4];
  int           waited [4][4];
  int           pointer [4];
  bit           granted_valid [4];
  logic [127:0] granted_flit [4];
  int           granted_input [4];
  longint       grants [4];
  longint       old_grants [4];

  // receivers
  int           drain_pct [4];
  int           owed [4];
  bit           credit_manual = 1'b0;

  // completions, per core port
  logic [3:0]   cpl_queue [2][$];
  bit           cpl_auto = 1'b1;
  logic [3:0]   last_tag [2];
  longint       last_arrival [2];

  // flits waiting for their first cycle at the port
  logic [127:0] pending_want [4][$];
  int           pending_out [4][$];

  // expected error pulses and drop credits
  longint       route_expect [$];
  longint       credit_expect [$];
  int           credit_input [$];
  int           cpl_errors = 0;
  int           cpl_errors_expected = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cyc);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic bit allowed(int in, int out);
    if (out == OUT_EAST) return in != IN_EAST;
    if (out == OUT_WEST) return in != IN_WEST;
    return 1'b1;
  endfunction

  // Masks of one pivot bit each: the slice number is line bits 4:0 and the
  // filter number line bits 9:5.
  function automatic mask_set_t pivot_masks(int age);
    mask_set_t set;
    set = '0;
    for (int m = 0; m < 10; m++) set[42*m + m] = 1'b1;
    set[423:420] = 4'(age);
    return set;
  endfunction

  function automatic logic [5:0] destination_for(int out);
    logic [1:0] quadrant;
    logic [2:0] tile;
    quadrant = 2'(QUADRANT);
    tile = 3'(TILE);
    case (out)
      OUT_EAST: begin
        if ($urandom_range(1, 0) == 1) quadrant = 2'($urandom_range(3, QUADRANT + 1));
        else tile = 3'($urandom_range(7, TILE + 1));
      end
      OUT_WEST: begin
        if ($urandom_range(1, 0) == 1) quadrant = 2'd0;
        else tile = 3'($urandom_range(TILE - 1, 0));
      end
      default: ;
    endcase
    return {quadrant, tile, out == OUT_FILTER};
  endfunction

  // A core flit: the tile writes source, tag and destination itself
  function automatic logic [127:0] core_flit(int out, output logic [127:0] want, input int port);
    logic [127:0] flit;
    logic [5:0] destination;
    logic [41:0] line;
    destination = destination_for(out);
    line = {10'($urandom()), 32'($urandom())};
    line[4:0] = destination[5:1];
    line[9:5] = destination[5:1];
    flit = {$urandom(), $urandom(), $urandom(), $urandom()};
    flit[67:26] = line;
    flit[3] = out == OUT_FILTER;
    want = flit;
    want[9:4] = {2'(QUADRANT), 3'(TILE), 1'(port)};
    want[19:14] = destination;
    return flit;
  endfunction

  function automatic logic [127:0] link_flit(int out);
    logic [127:0] flit;
    flit = {$urandom(), $urandom(), $urandom(), $urandom()};
    flit[19:14] = destination_for(out);
    return flit;
  endfunction

  function automatic int send_size(int in);
    return send_tail[in] - send_head[in];
  endfunction

  function automatic void send(int in, logic [127:0] flit, longint at);
    if (send_size(in) >= SLOTS) fail($sformatf("send queue of input %0d overflows", in));
    send_flit[in][send_tail[in] % SLOTS] = flit;
    send_at[in][send_tail[in] % SLOTS] = at;
    send_tail[in]++;
  endfunction

  function automatic void flow_push(int in, logic [127:0] want, int out, longint ready);
    int slot;
    slot = flow_tail[in] % SLOTS;
    flow_flit[in][slot] = want;
    flow_output[in][slot] = out;
    flow_ready[in][slot] = ready;
    flow_tail[in]++;
  endfunction

  function automatic bit idle();
    for (int i = 0; i < 4; i++) begin
      if (send_size(i) > 0 || flow_tail[i] != flow_head[i] || granted_valid[i]) return 1'b0;
      if (cpl_queue[i % 2].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  initial begin
    int half_ps;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = (int'(period_ns * 1000.0) + 1) / 2;
    forever begin
      #(half_ps * 1ps) clk = 1'b1;
      #(half_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc > max_cycles) fail("watchdog");
  end

  // ==========================================================================
  // Cycle model: outputs of this cycle are read, inputs of this cycle driven
  // ==========================================================================
  task automatic step_cycle();
    logic [3:0]   returned;
    logic [3:0]   out_valid;
    logic [127:0] out_flit [4];

    out_valid = {west_out_valid, east_out_valid, flt_valid, slc_valid};
    out_flit[OUT_SLICE] = slc_flit;
    out_flit[OUT_FILTER] = flt_flit;
    out_flit[OUT_EAST] = east_out_flit;
    out_flit[OUT_WEST] = west_out_flit;

    // outputs against the grants of the last cycle
    for (int o = 0; o < 4; o++) begin
      if (out_valid[o] !== granted_valid[o]) begin
        fail($sformatf("output %0d valid %b, model grant %b (input %0d)", o, out_valid[o], granted_valid[o],
                       granted_input[o]));
      end
      if (granted_valid[o]) begin
        logic [127:0] mask;
        mask = '1;
        if (granted_input[o] < 2) mask[13:10] = '0;
        if ((out_flit[o] & mask) !== (granted_flit[o] & mask)) begin
          fail($sformatf("output %0d flit %h, expected %h from input %0d", o, out_flit[o], granted_flit[o],
                         granted_input[o]));
        end
        if (granted_input[o] < 2) begin
          last_tag[granted_input[o]] = out_flit[o][13:10];
          last_arrival[granted_input[o]] = cyc;
          if (cpl_auto) cpl_queue[granted_input[o]].push_back(out_flit[o][13:10]);
        end
        owed[o]++;
      end
    end

    // error pulses
    if (err_route !== 1'b0 && err_route !== 1'b1) fail("err_route unknown");
    if (err_cpl !== 1'b0 && err_cpl !== 1'b1) fail("err_cpl unknown");
    if (err_route) begin
      if (route_expect.size() == 0 || route_expect[0] != cyc) fail("err_route pulse without a dropped flit");
      void'(route_expect.pop_front());
    end else if (route_expect.size() > 0 && route_expect[0] <= cyc) begin
      fail("no err_route pulse in the cycle after next of a dropped flit");
    end
    if (err_cpl) cpl_errors++;

    // input credits, counted after this cycle's sends
    returned = {east_in_credit, west_in_credit, inj_credit};
    if (credit_expect.size() > 0 && credit_expect[0] == cyc) begin
      if (returned[credit_input[0]] !== 1'b1) fail($sformatf("no credit from input %0d in the cycle after next of a dropped flit", credit_input[0]));
      void'(credit_expect.pop_front());
      void'(credit_input.pop_front());
    end

    // arbitration of this cycle
    for (int o = 0; o < 4; o++) begin
      bit request [4];
      bit any_old;
      int grant;
      granted_valid[o] = 1'b0;
      any_old = 1'b0;
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = flow_head[i] % SLOTS;
        request[i] = flow_head[i] != flow_tail[i] && flow_output[i][slot] == o && flow_ready[i][slot] <= cyc;
        if (request[i] && waited[o][i] >= age_limit) any_old = 1'b1;
      end
      grant = -1;
      if (model_credits[o] > 0) begin
        for (int offset = 0; offset < 4 && grant < 0; offset++) begin
          int i;
          i = (pointer[o] + offset) % 4;
          if (request[i] && (!any_old || waited[o][i] >= age_limit)) grant = i;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (i == grant) waited[o][i] = 0;
        else if (request[i] && waited[o][i] < 15) waited[o][i]++;
      end
      if (grant >= 0) begin
        int slot;
        slot = flow_head[grant] % SLOTS;
        if (any_old) old_grants[o]++;
        grants[o]++;
        pointer[o] = (grant + 1) % 4;
        model_credits[o]--;
        granted_valid[o] = 1'b1;
        granted_flit[o] = flow_flit[grant][slot];
        granted_input[o] = grant;
        flow_head[grant]++;
        if (flow_head[grant] != flow_tail[grant]) begin
          slot = flow_head[grant] % SLOTS;
          if (flow_ready[grant][slot] <= cyc) flow_ready[grant][slot] = cyc + 1;
        end
      end
    end

    // output credits, usable from the next cycle
    slc_credit = 1'b0;
    flt_credit = 1'b0;
    east_out_credit = 1'b0;
    west_out_credit = 1'b0;
    for (int o = 0; o < 4; o++) begin
      bit pulse;
      pulse = !credit_manual && owed[o] > 0 && $urandom_range(99, 0) < drain_pct[o];
      if (pulse) begin
        owed[o]--;
        model_credits[o]++;
        case (o)
          OUT_SLICE:  slc_credit = 1'b1;
          OUT_FILTER: flt_credit = 1'b1;
          OUT_EAST:   east_out_credit = 1'b1;
          default:    west_out_credit = 1'b1;
        endcase
      end
    end

    // completions
    cpl_valid = '0;
    for (int p = 0; p < 2; p++) begin
      if (cpl_queue[p].size() > 0) begin
        cpl_valid[p] = 1'b1;
        cpl_tag[4*p +: 4] = cpl_queue[p].pop_front();
      end else begin
        cpl_tag[4*p +: 4] = 4'($urandom());
      end
    end

    // senders; idle buses carry flits that would route back
    inj_valid = '0;
    west_in_valid = 1'b0;
    east_in_valid = 1'b0;
    inj_flit = {8{$urandom()}};
    west_in_flit = link_flit(OUT_WEST);
    east_in_flit = link_flit(OUT_EAST);
    for (int i = 0; i < 4; i++) begin
      if (send_size(i) > 0 && send_at[i][send_head[i] % SLOTS] <= cyc && credits[i] > 0) begin
        logic [127:0] flit;
        flit = send_flit[i][send_head[i] % SLOTS];
        send_head[i]++;
        credits[i]--;
        case (i)
          IN_CORE0, IN_CORE1: begin
            inj_valid[i] = 1'b1;
            inj_flit[128*i +: 128] = flit;
          end
          IN_WEST: begin
            west_in_valid = 1'b1;
            west_in_flit = flit;
          end
          default: begin
            east_in_valid = 1'b1;
            east_in_flit = flit;
          end
        endcase
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (returned[i] === 1'b1) credits[i]++;
      if (credits[i] > INPUT_CREDITS) fail($sformatf("input %0d returned more than %0d credits", i, INPUT_CREDITS));
    end
  endtask

  task automatic sync();
    @(negedge clk);
    step_cycle();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) sync();
  endtask

  task automatic wait_idle(int limit, string what);
    int waited_cycles;
    waited_cycles = 0;
    while (!idle()) begin
      sync();
      waited_cycles++;
      if (waited_cycles > limit) fail($sformatf("%s: traffic still in flight after %0d cycles", what, limit));
    end
    wait_cycles(6);
  endtask

  // The model learns of a flit in the cycle in which it is valid at the port
  task automatic inject(int in, int out, longint at);
    logic [127:0] flit;
    logic [127:0] want;
    if (in < 2) flit = core_flit(out, want, in);
    else begin
      flit = link_flit(out);
      want = flit;
    end
    send(in, flit, at);
    pending_want[in].push_back(want);
    pending_out[in].push_back(out);
  endtask

  always @(posedge clk) begin
    logic [3:0] valid;
    valid = {east_in_valid, west_in_valid, inj_valid};
    for (int i = 0; i < 4; i++) begin
      if (valid[i] === 1'b1 && rst_n) begin
        if (pending_want[i].size() == 0) fail($sformatf("input %0d sent a flit the model does not know", i));
        else if (pending_out[i][0] >= 0) begin
          flow_push(i, pending_want[i][0], pending_out[i][0], cyc + (i < 2 ? 3 : 1));
          void'(pending_want[i].pop_front());
          void'(pending_out[i].pop_front());
        end else begin
          route_expect.push_back(cyc + 2);
          credit_expect.push_back(cyc + 2);
          credit_input.push_back(i);
          void'(pending_want[i].pop_front());
          void'(pending_out[i].pop_front());
        end
      end
    end
  end

  // A flit from a neighbour that routes back toward it
  task automatic inject_back(int in, longint at);
    send(in, link_flit(in == IN_WEST ? OUT_WEST : OUT_EAST), at);
    pending_want[in].push_back('0);
    pending_out[in].push_back(-1);
  endtask

  // ==========================================================================
  // Reset and mask load
  // ==========================================================================
  task automatic power_up(int age);
    mask_set_t set;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_id = 3'(TILE);
    quadrant_id = 2'(QUADRANT);
    inj_valid = '0;
    inj_flit = '0;
    cpl_valid = '0;
    cpl_tag = '0;
    west_in_valid = 1'b0;
    west_in_flit = '0;
    east_in_valid = 1'b0;
    east_in_flit = '0;
    slc_credit = 1'b0;
    flt_credit = 1'b0;
    east_out_credit = 1'b0;
    west_out_credit = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_hold = 1'b1;
    cfg_in_data = '0;
    for (int i = 0; i < 4; i++) begin
      send_head[i] = 0;
      send_tail[i] = 0;
      flow_head[i] = 0;
      flow_tail[i] = 0;
      grants[i] = 0;
      old_grants[i] = 0;
      last_tag[i % 2] = '0;
      last_arrival[i % 2] = 0;
      credits[i] = 0;
      model_credits[i] = 0;
      pointer[i] = 0;
      owed[i] = 0;
      drain_pct[i] = 100;
      granted_valid[i] = 1'b0;
      for (int j = 0; j < 4; j++) waited[i][j] = 0;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(24);

    // initial credits of the outputs, one per cycle
    for (int o = 0; o < 4; o++) owed[o] = HOME_CREDITS;

    // mask chain: hold ahead of word 0, words 0 to 7, hold falls after word 7
    set = pivot_masks(age);
    sync();
    cfg_in_hold = 1'b1;
    for (int w = 0; w < 8; w++) begin
      sync();
      cfg_in_valid = 1'b1;
      cfg_in_data = set[53*w +: 53];
    end
    sync();
    cfg_in_valid = 1'b0;
    cfg_in_hold = 1'b0;
    cfg_in_data = '0;
    age_limit = age;
    wait_cycles(4);
    for (int i = 0; i < 4; i++) begin
      if (credits[i] != INPUT_CREDITS) fail($sformatf("input %0d gave %0d initial credits", i, credits[i]));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Flits from a neighbour that route back, stray completions, and the
  // allocation that a stray completion meets.
  task automatic run_errors();
    longint start;
    power_up(8);

    // drops from the west and east inputs, between through flits
    for (int n = 0; n < 4; n++) begin
      sync();
      inject(IN_WEST, OUT_EAST, cyc + 1);
      inject_back(IN_WEST, cyc + 6);
      inject(IN_EAST, OUT_SLICE, cyc + 12);
      inject_back(IN_EAST, cyc + 18);
      inject(IN_WEST, OUT_FILTER, cyc + 24);
      wait_idle(100, "drops");
      if (route_expect.size() > 0 || credit_expect.size() > 0) fail("a dropped flit gave no pulse");
    end
    for (int i = 0; i < 4; i++) begin
      if (credits[i] != INPUT_CREDITS) fail($sformatf("input %0d holds %0d credits after the drops", i, credits[i]));
    end
    if (cpl_errors != 0) fail("err_cpl pulse without a stray completion");

    // stray completions on an empty table
    cpl_auto = 1'b0;
    for (int p = 0; p < 2; p++) begin
      sync();
      cpl_queue[p].push_back(4'(5 + 7 * p));
      wait_cycles(4);
      cpl_errors_expected++;
      if (cpl_errors != cpl_errors_expected) fail($sformatf("stray completion on port %0d gave %0d pulses", p, cpl_errors));
    end

    // a stray completion in the cycle of the allocation it names
    for (int p = 0; p < 2; p++) begin
      logic [127:0] want;
      sync();
      start = cyc + 1;
      inject(p, OUT_SLICE, start);
      while (cyc < start + 1) sync();
      cpl_queue[p].push_back(4'd0);
      wait_cycles(8);
      cpl_errors_expected++;
      if (cpl_errors != cpl_errors_expected) fail("stray completion in the cycle of its allocation gave no pulse");
      if (last_tag[p] != 4'd0 || last_arrival[p] != start + 4) fail("flit of the stray allocation missing or late");

      // the entry stands, so the next request gets entry 1
      inject(p, OUT_FILTER, cyc + 1);
      wait_cycles(10);
      if (last_tag[p] != 4'd1) fail($sformatf("port %0d gave tag %0d beside a standing entry", p, last_tag[p]));
      sync();
      cpl_queue[p].push_back(4'd1);
      cpl_queue[p].push_back(4'd0);
      wait_cycles(6);
      if (cpl_errors != cpl_errors_expected) fail("completion of a standing entry taken as stray");
    end

    // a completion in the cycle after the allocation frees the entry
    for (int p = 0; p < 2; p++) begin
      sync();
      start = cyc + 1;
      inject(p, OUT_EAST, start);
      while (cyc < start + 2) sync();
      cpl_queue[p].push_back(4'd0);
      wait_cycles(8);
      if (cpl_errors != cpl_errors_expected) fail("completion in the cycle after an allocation taken as stray");
      inject(p, OUT_WEST, cyc + 1);
      wait_cycles(10);
      if (last_tag[p] != 4'd0) fail($sformatf("port %0d gave tag %0d after entry 0 completed", p, last_tag[p]));
      sync();
      cpl_queue[p].push_back(4'd0);
      wait_cycles(6);
    end
    cpl_auto = 1'b1;
    wait_idle(100, "errors");
    if (cpl_errors != cpl_errors_expected) fail("err_cpl pulses differ from the stray completions");
  endtask

  // Random bursts at every output with short credit, checked cycle by cycle
  // against the round-robin and age-limit rule.
  task automatic run_arbiter();
    int age;
    age = 3;
    void'($value$plusargs("age=%d", age));
    power_up(age);
    // the last phase sends only to the east and west outputs
    for (int phase = 0; phase < 4; phase++) begin
      for (int o = 0; o < 4; o++) drain_pct[o] = phase == 0 ? 100 : (phase == 1 ? 30 : (phase == 2 ? 10 : 30));
      for (int burst = 0; burst < 24; burst++) begin
        sync();
        for (int i = 0; i < 4; i++) begin
          if ($urandom_range(99, 0) < 70 && send_size(i) < SLOTS - 8) begin
            int count;
            longint at;
            at = cyc + $urandom_range(6, 0);
            count = $urandom_range(6, 2);
            for (int n = 0; n < count; n++) begin
              int out;
              do out = $urandom_range(3, phase == 3 ? 2 : 0); while (!allowed(i, out));
              inject(i, out, at);
            end
          end
        end
        wait_cycles(phase == 0 ? 4 : 8);
      end
      wait_idle(1500, "arbitration phase");
    end
    for (int o = 0; o < 4; o++) begin
      $display("INFO output %0d: %0d grants, %0d among old inputs", o, grants[o], old_grants[o]);
    end
    if (old_grants[OUT_EAST] + old_grants[OUT_WEST] == 0 && age < 15) fail("no old input at the east or west output");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "errors":  run_errors();
      "arbiter": run_arbiter();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
