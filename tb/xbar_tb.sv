// ============================================================================
// xbar_tb.sv
// Self-checking top-level testbench of xbar_top
// ============================================================================

`timescale 1ns/1ps

module xbar_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int CORES          = 16;
  localparam int TILES          = 8;
  localparam int SENDERS        = 18;
  localparam int WEST_SENDER    = 16;
  localparam int EAST_SENDER    = 17;
  localparam int HOMES          = 18;
  localparam int WEST_OUT       = 16;
  localparam int EAST_OUT       = 17;
  localparam int PARTNERS       = 34;
  localparam int ORDER_DEPTH    = 16;
  localparam int INJECT_CREDITS = 5;
  localparam int LINK_CREDITS   = 6;
  localparam int HOME_CREDITS   = 8;
  localparam int CREDIT_DELAY   = 16;
  localparam longint NEVER      = 64'h3fff_ffff_ffff_ffff;
  localparam int SEND_SLOTS     = 64;
  localparam int CPL_SLOTS      = 32;

  // sender modes
  localparam int MODE_OFF       = 0;
  localparam int MODE_TARGET    = 1;
  localparam int MODE_RANDOM    = 2;
  localparam int MODE_POOL      = 3;
  localparam int MODE_RAW       = 4;

  // completion modes
  localparam int CPL_FIXED      = 0;
  localparam int CPL_RANDOM     = 1;
  localparam int CPL_LOOP       = 2;

  // register map
  localparam logic [11:0] REG_CONTROL   = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h008;
  localparam logic [11:0] REG_ERROR     = 12'h00C;
  localparam logic [11:0] REG_SLICE     = 12'h100;
  localparam logic [11:0] REG_FILTER    = 12'h140;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // vector words
  localparam logic [3:0]  KIND_START    = 4'd1;
  localparam logic [3:0]  KIND_EVENT    = 4'd2;
  localparam logic [3:0]  KIND_CREDIT   = 4'd3;
  localparam logic [3:0]  KIND_RESULT   = 4'd4;
  localparam logic [3:0]  KIND_END      = 4'd15;

  typedef logic [423:0] mask_set_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic          clk;
  logic          aclk;
  logic          rst_n;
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

  xbar_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    logic [127:0] flit;
    int           term;
    int           generation;
    logic [2:0][127:0] extra_flit;
    logic [2:0][7:0]   extra_term;
    logic [2:0][15:0]  extra_generation;
    int           extra_count;
    bit           injected;
    int           sender;
    longint       inject_cycle;
    longint       key;
    int           line_sequence;
  } expect_t;

  string        test_name = "workload";
  real          period_ns = 0.833;
  longint       cyc = 0;
  longint       max_cycles = 60000;
  int           qid = 1;
  bit           debug_on = 1'b0;

  // partners: cores 0-15, slices 16-23, filters 24-31, west 32, east 33
  longint       partner_edge0 [PARTNERS];
  bit           partner_reset [PARTNERS];
  int           partner_skew [PARTNERS];
  bit           rst_seen = 1'b0;

  // senders
  int           send_count [SENDERS];
  int           send_mode [SENDERS];
  int           send_rate [SENDERS];
  int           send_seq [SENDERS];
  logic [4:0]   send_number [SENDERS];
  bit           send_coherent [SENDERS];
  logic [5:0]   send_dest [SENDERS];
  int           send_express_pct [SENDERS];
  logic [127:0] send_slot_flit [SENDERS][SEND_SLOTS];
  longint       send_slot_at [SENDERS][SEND_SLOTS];
  bit           send_slot_exact [SENDERS][SEND_SLOTS];
  int           send_slot_index [SENDERS][SEND_SLOTS];
  int           send_head [SENDERS];
  int           send_tail [SENDERS];
  longint       sent_total [SENDERS];

  // receivers: slices 0-7, filters 8-15, west link 16, east link 17
  int           home_occupancy [HOMES];
  longint       home_last_push [HOMES];
  int           home_pending [HOMES];
  int           home_drain_pct [HOMES];
  bit           home_manual [HOMES];
  longint       manual_credit_at [$];
  longint       home_received [HOMES];
  longint       last_latency [HOMES];

  // completions
  bit           cpl_slot_valid [CORES][CPL_SLOTS];
  longint       cpl_slot_due [CORES][CPL_SLOTS];
  logic [3:0]   cpl_slot_tag [CORES][CPL_SLOTS];
  bit           cpl_slot_exact [CORES][CPL_SLOTS];
  bit           cpl_slot_stray [CORES][CPL_SLOTS];
  int           cpl_count [CORES];
  bit           cpl_manual [CORES];
  int           cpl_mode = CPL_LOOP;
  int           cpl_latency = 2;
  int           cpl_latency_max = 8;
  int           cpl_latency_list [2] = '{20, 14};
  bit           tag_busy [CORES][16];
  longint       tag_key [CORES][16];
  longint       cpl_sent [CORES];
  longint       latency_limit = 0;

  // scoreboard
  expect_t      expect_table [int];
  int           line_injected [longint];
  int           line_arrived [longint];
  int           line_busy [longint];
  int           stream_last [SENDERS][HOMES];
  longint       delivered = 0;
  longint       dropped_by_reset = 0;
  longint       delivered_to [SENDERS];

  // masks
  mask_set_t    master_set;
  mask_set_t    loaded_set;
  mask_set_t    window_set;
  bit           window_open = 1'b0;
  int           loaded_generation = 0;
  int           window_generation = 0;
  int           generation_count = 0;
  longint       window_old_last [CORES];
  longint       window_new_first [CORES];
  longint       window_new_count = 0;
  longint       window_old_count = 0;
  bit           window_last_new = 1'b0;
  longint       window_last_cycle = -1;
  logic [41:0]  pool_lines [16];

  // throughput accounting
  bit           account_on = 1'b0;
  longint       account_from = 0;
  longint       account_to = 0;
  longint       tile_count [TILES];
  longint       express_from = 0;
  longint       express_to = 0;
  longint       express_count [2];
  longint       source_count [SENDERS];
  longint       source_from = 0;
  longint       source_to = 0;

  // directed capture
  bit           capture_on = 1'b0;
  int           capture_home = 0;
  int           capture_sender = -1;
  int           capture_tile = 0;
  int           capture_input [$];
  longint       capture_cycle [$];
  int           capture_tag [$];
  int           capture_index [$];
  int           index_of [int];

  // Loop bounds kept in variables. Verilator unrolls loops over constants,
  // and the nested loops of the entry test would then build many times slower.
  int           core_count = CORES;
  int           entry_count = ORDER_DEPTH;

  // AXI
  longint       axi_accept_cycle = 0;
  logic [31:0]  error_expect = 32'h0;
  longint       stray_cycle = 0;

  // vectors
  logic [47:0]  vec_masks [0:63];
  logic [111:0] vec_hash [0:511];
  logic [31:0]  vec_arbiter [0:4095];
  logic [31:0]  vec_order [0:2047];

  // ==========================================================================
  // Failure and helpers
  // ==========================================================================
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cyc);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int rand_pct();
    return int'($urandom_range(99, 0));
  endfunction

  function automatic int sender_partner(int s);
    if (s < CORES) return s;
    return s == WEST_SENDER ? 32 : 33;
  endfunction

  function automatic int home_partner(int h);
    if (h < 16) return 16 + h;
    return h == WEST_OUT ? 32 : 33;
  endfunction

  function automatic int home_capacity(int h);
    return h >= 16 ? LINK_CREDITS : HOME_CREDITS;
  endfunction

  function automatic logic [41:0] mask_of(mask_set_t set, int index);
    return set[42*index +: 42];
  endfunction

  function automatic logic [4:0] hash_number(logic [41:0] line, mask_set_t set, bit coherent);
    logic [4:0] number;
    for (int i = 0; i < 5; i++) begin
      number[i] = ^(line & mask_of(set, (coherent ? 5 : 0) + i));
    end
    return number;
  endfunction

  // Masks with a private pivot bit each (slice i at bit i, filter i at bit
  // 5+i) and random bits above, so any number can be reached by a line.
  function automatic mask_set_t pivot_set(int density, logic [3:0] age);
    mask_set_t set;
    logic [41:0] mask;
    set = '0;
    for (int m = 0; m < 10; m++) begin
      mask = '0;
      for (int b = 10; b < 42; b++) begin
        mask[b] = rand_pct() < density;
      end
      mask[m] = 1'b1;
      set[42*m +: 42] = mask;
    end
    set[423:420] = age;
    return set;
  endfunction

  function automatic logic [41:0] solve_line(logic [41:0] free, mask_set_t set, logic [4:0] number,
                                             bit coherent);
    logic [41:0] line;
    int base;
    base = coherent ? 5 : 0;
    line = free;
    for (int i = 0; i < 5; i++) begin
      line[base + i] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      if ((^(line & mask_of(set, base + i))) != number[i]) begin
        line[base + i] = 1'b1;
      end
    end
    return line;
  endfunction

  function automatic int terminal_of(int tile, logic [4:0] number, bit coherent);
    if (int'(number[4:3]) > qid) return EAST_OUT;
    if (int'(number[4:3]) < qid) return WEST_OUT;
    return coherent ? 8 + int'(number[2:0]) : int'(number[2:0]);
  endfunction

  function automatic int link_terminal(int sender, logic [127:0] flit);
    int dq;
    dq = int'(flit[19:18]);
    if (dq == qid) return flit[14] ? 8 + int'(flit[17:15]) : int'(flit[17:15]);
    if (sender == WEST_SENDER && dq > qid) return EAST_OUT;
    if (sender == EAST_SENDER && dq < qid) return WEST_OUT;
    return -1;
  endfunction

  function automatic string home_name(int h);
    if (h < 8) return $sformatf("slice %0d", h);
    if (h < 16) return $sformatf("filter %0d", h - 8);
    return h == WEST_OUT ? "west link" : "east link";
  endfunction

  function automatic longint line_key(int sender, logic [41:0] line);
    return (longint'(sender) << 42) | longint'(line);
  endfunction

  // Queues kept as fixed slot arrays, since arrays of queues misbehave in
  // the Verilator build of this bench.
  function automatic int send_size(int s);
    return send_tail[s] - send_head[s];
  endfunction

  function automatic void send_push(int s, logic [127:0] flit, longint at, bit exact, int index);
    int slot;
    if (send_size(s) >= SEND_SLOTS) fail($sformatf("send queue of sender %0d overflows", s));
    slot = send_tail[s] % SEND_SLOTS;
    send_slot_flit[s][slot] = flit;
    send_slot_at[s][slot] = at;
    send_slot_exact[s][slot] = exact;
    send_slot_index[s][slot] = index;
    send_tail[s]++;
  endfunction

  function automatic void cpl_push(int k, longint due, logic [3:0] tag, bit exact, bit stray = 1'b0);
    for (int slot = 0; slot < CPL_SLOTS; slot++) begin
      if (!cpl_slot_valid[k][slot]) begin
        cpl_slot_valid[k][slot] = 1'b1;
        cpl_slot_due[k][slot] = due;
        cpl_slot_tag[k][slot] = tag;
        cpl_slot_exact[k][slot] = exact;
        cpl_slot_stray[k][slot] = stray;
        cpl_count[k]++;
        return;
      end
    end
    fail($sformatf("completion slots of core %0d overflow", k));
  endfunction

  function automatic void cpl_clear(int k);
    for (int slot = 0; slot < CPL_SLOTS; slot++) cpl_slot_valid[k][slot] = 1'b0;
    cpl_count[k] = 0;
  endfunction

  // ==========================================================================
  // Flit making
  // ==========================================================================
  function automatic logic [127:0] core_flit(int k, logic [41:0] line, bit coherent);
    logic [127:0] flit;
    bit odd;
    odd = send_seq[k][0];
    flit[127:92] = odd ? 36'hAAAAAAAAA : 36'h555555555;
    flit[91:68]  = '0;
    flit[67:26]  = line;
    flit[25:20]  = odd ? 6'h2A : 6'h15;
    flit[19:4]   = odd ? 16'hAAAA : 16'h5555;
    flit[3:0]    = coherent ? (odd ? 4'hA : 4'hD) : (odd ? 4'h5 : 4'h2);
    return flit;
  endfunction

  function automatic logic [41:0] stream_line(int k, logic [4:0] number, bit coherent);
    logic [41:0] free;
    bit odd;
    odd = send_seq[k][0];
    free[41:29] = odd ? ~send_seq[k][13:1] : send_seq[k][13:1];
    free[28:0]  = odd ? 29'h0AAAAAAA : 29'h15555555;
    return solve_line(free, loaded_set, number, coherent);
  endfunction

  function automatic logic [4:0] random_number();
    logic [4:0] number;
    number = 5'($urandom());
    if (rand_pct() < 60) number[4:3] = 2'(qid);
    return number;
  endfunction

  function automatic logic [127:0] next_core_flit(int k);
    logic [41:0] line;
    logic [4:0] number;
    bit coherent;
    case (send_mode[k])
      MODE_TARGET: begin
        coherent = send_coherent[k];
        line = stream_line(k, send_number[k], coherent);
      end
      MODE_POOL: begin
        coherent = $urandom_range(1, 0) == 1;
        line = pool_lines[$urandom_range(5, 0) + (k % 2) * 2];
      end
      MODE_RAW: begin
        coherent = $urandom_range(1, 0) == 1;
        line = {10'($urandom()), 32'($urandom())};
      end
      default: begin
        coherent = $urandom_range(1, 0) == 1;
        number = random_number();
        line = solve_line({10'($urandom()), 32'($urandom())}, loaded_set, number, coherent);
      end
    endcase
    return core_flit(k, line, coherent);
  endfunction

  function automatic logic [127:0] link_flit(int s, logic [5:0] dest);
    logic [127:0] flit;
    bit odd;
    int source_quadrant;
    odd = send_seq[s][0];
    source_quadrant = s == WEST_SENDER ? (qid + 3) % 4 : (qid + 1) % 4;
    flit[127:92] = odd ? 36'hAAAAAAAAA : 36'h555555555;
    flit[91:68]  = '0;
    flit[67:20]  = odd ? 48'hAAAAAAAAAAAA : 48'h555555555555;
    flit[67:48]  = odd ? ~20'(send_seq[s] >> 1) : 20'(send_seq[s] >> 1);
    flit[19:14]  = dest;
    flit[13:10]  = odd ? 4'hA : 4'h5;
    flit[9:8]    = 2'(source_quadrant);
    flit[7:4]    = odd ? 4'hA : 4'h5;
    flit[3:0]    = odd ? 4'hA : 4'h5;
    return flit;
  endfunction

  function automatic logic [5:0] random_link_dest(int s);
    logic [5:0] dest;
    int beyond;
    dest[2:0] = {3'($urandom())};
    dest[0] = $urandom_range(1, 0) == 1;
    dest[3:1] = 3'($urandom());
    dest[5:4] = 2'(qid);
    if (rand_pct() < send_express_pct[s]) begin
      if (s == WEST_SENDER && qid < 3) begin
        beyond = $urandom_range(3, qid + 1);
        dest[5:4] = 2'(beyond);
      end
      if (s == EAST_SENDER && qid > 0) begin
        beyond = $urandom_range(qid - 1, 0);
        dest[5:4] = 2'(beyond);
      end
    end
    return dest;
  endfunction

  function automatic logic [127:0] next_link_flit(int s);
    case (send_mode[s])
      MODE_TARGET: return link_flit(s, send_dest[s]);
      default:     return link_flit(s, random_link_dest(s));
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic logic [127:0] stamped(logic [127:0] flit, int k, logic [4:0] number, bit coherent);
    logic [127:0] result;
    result = flit;
    result[9:8]   = 2'(qid);
    result[7:5]   = 3'(k / 2);
    result[4]     = 1'(k % 2);
    result[13:10] = '0;
    result[19:18] = number[4:3];
    result[17:15] = number[2:0];
    result[14]    = coherent;
    return result;
  endfunction

  // Adds the destination that another mask set gives, if it is a new one.
  function automatic void add_candidate(inout expect_t entry, input mask_set_t set, input int generation);
    logic [4:0] number;
    logic [127:0] flit;
    bit known;
    number = hash_number(entry.flit[67:26], set, entry.flit[3]);
    flit = stamped(entry.flit, entry.sender, number, entry.flit[3]);
    known = flit == entry.flit;
    for (int i = 0; i < entry.extra_count; i++) begin
      if (entry.extra_flit[i] == flit) known = 1'b1;
    end
    if (known || entry.extra_count >= 3) return;
    entry.extra_flit[entry.extra_count] = flit;
    entry.extra_term[entry.extra_count] = 8'(terminal_of(entry.sender / 2, number, entry.flit[3]));
    entry.extra_generation[entry.extra_count] = 16'(generation);
    entry.extra_count++;
  endfunction

  function automatic void expect_inject(int k, logic [127:0] flit, int id);
    expect_t entry;
    logic [41:0] line;
    logic [4:0] number;
    bit coherent;
    line = flit[67:26];
    coherent = flit[3];
    number = hash_number(line, loaded_set, coherent);
    entry.flit = stamped(flit, k, number, coherent);
    entry.term = terminal_of(k / 2, number, coherent);
    entry.generation = loaded_generation;
    entry.extra_flit = '0;
    entry.extra_term = '0;
    entry.extra_generation = '0;
    entry.extra_count = 0;
    entry.injected = 1'b1;
    entry.sender = k;
    if (window_open) add_candidate(entry, window_set, window_generation);
    entry.inject_cycle = cyc;
    entry.key = line_key(k, line);
    if (!line_injected.exists(entry.key)) begin
      line_injected[entry.key] = 0;
      line_arrived[entry.key] = 0;
    end
    entry.line_sequence = line_injected[entry.key];
    line_injected[entry.key]++;
    expect_table[id] = entry;
  endfunction

  function automatic bit expect_link(int s, logic [127:0] flit, int id);
    expect_t entry;
    entry.term = link_terminal(s, flit);
    if (entry.term < 0) return 1'b0;
    entry.flit = flit;
    entry.generation = 0;
    entry.extra_flit = '0;
    entry.extra_term = '0;
    entry.extra_generation = '0;
    entry.extra_count = 0;
    entry.injected = 1'b0;
    entry.sender = s;
    entry.inject_cycle = cyc;
    entry.key = 0;
    entry.line_sequence = 0;
    expect_table[id] = entry;
    return 1'b1;
  endfunction

  function automatic bit same_flit(logic [127:0] got, logic [127:0] want, bit injected);
    logic [127:0] mask;
    mask = '1;
    if (injected) mask[13:10] = '0;
    return (got & mask) == (want & mask);
  endfunction

  function automatic void schedule_completion(int k, logic [3:0] tag, expect_t entry);
    longint due;
    if (cpl_manual[k]) return;
    case (cpl_mode)
      CPL_FIXED:  due = cyc + cpl_latency;
      CPL_RANDOM: due = cyc + $urandom_range(cpl_latency_max, 0);
      default: begin
        due = entry.inject_cycle + 1 + ORDER_DEPTH;
        if (due < cyc) due = cyc;
      end
    endcase
    cpl_push(k, due, tag, 1'b0);
  endfunction

  function automatic void account(expect_t entry, int h, longint valid_cycle);
    int tile;
    int home_tile;
    longint pass;
    if (h < 16) begin
      home_tile = h % 8;
      if (valid_cycle >= account_from && valid_cycle < account_to) tile_count[home_tile]++;
    end
    if (entry.injected) begin
      tile = entry.sender / 2;
      home_tile = h < 16 ? h % 8 : (h == WEST_OUT ? -1 : 8);
      pass = entry.inject_cycle + 4;
      if (home_tile > tile) begin
        for (int t = tile; t < home_tile; t++) begin
          if (pass >= account_from && pass < account_to) tile_count[t]++;
          pass += 2;
        end
      end else begin
        for (int t = tile; t > home_tile; t--) begin
          if (pass >= account_from && pass < account_to) tile_count[t]++;
          pass += 2;
        end
      end
    end else if (h < 16) begin
      home_tile = h % 8;
      if (entry.sender == WEST_SENDER) begin
        for (int t = 0; t < home_tile; t++) begin
          pass = valid_cycle - 2 * (home_tile - t);
          if (pass >= account_from && pass < account_to) tile_count[t]++;
        end
      end else begin
        for (int t = 7; t > home_tile; t--) begin
          pass = valid_cycle - 2 * (t - home_tile);
          if (pass >= account_from && pass < account_to) tile_count[t]++;
        end
      end
    end else if (valid_cycle >= express_from && valid_cycle < express_to) begin
      express_count[h == WEST_OUT ? 0 : 1]++;
    end
  endfunction

  function automatic int capture_input_of(logic [127:0] flit);
    int tile;
    tile = int'(flit[7:5]);
    if (tile == capture_tile) return int'(flit[4]);
    return tile < capture_tile ? 2 : 3;
  endfunction

  function automatic void arrive(int h, logic [127:0] flit, longint valid_cycle);
    expect_t entry;
    int id;
    int k;
    logic [3:0] tag;
    bit primary;
    bit matched;
    int used;
    string choices;
    logic [23:0] field;
    field = flit[127] ? ~flit[91:68] : flit[91:68];
    id = int'(field);
    if (!expect_table.exists(id)) begin
      fail($sformatf("flit %h at %s was not expected (lost, duplicated or injected before a reset)",
                     flit, home_name(h)));
      return;
    end
    entry = expect_table[id];
    primary = h == entry.term && same_flit(flit, entry.flit, entry.injected);
    matched = primary;
    used = entry.generation;
    choices = "";
    for (int i = 0; i < entry.extra_count; i++) begin
      if (!matched && h == int'(entry.extra_term[i]) && same_flit(flit, entry.extra_flit[i], 1'b1)) begin
        matched = 1'b1;
        used = int'(entry.extra_generation[i]);
      end
      choices = {choices, $sformatf(" or %h at %s", entry.extra_flit[i], home_name(int'(entry.extra_term[i])))};
    end
    if (!matched) begin
      $display("INFO line %h numbers: loaded slice %h filter %h, window slice %h filter %h, master slice %h filter %h",
               flit[67:26], hash_number(flit[67:26], loaded_set, 0), hash_number(flit[67:26], loaded_set, 1),
               hash_number(flit[67:26], window_set, 0), hash_number(flit[67:26], window_set, 1),
               hash_number(flit[67:26], master_set, 0), hash_number(flit[67:26], master_set, 1));
      fail($sformatf("flit %h at %s, expected %h at %s%s", flit, home_name(h), entry.flit,
                     home_name(entry.term), choices));
      return;
    end
    expect_table.delete(id);
    delivered++;
    home_received[h]++;
    last_latency[h] = valid_cycle - entry.inject_cycle;
    if (latency_limit > 0 && entry.injected && last_latency[h] > latency_limit) begin
      fail($sformatf("source %0d line %h took %0d cycles to %s, held for a line it does not share", entry.sender,
                     flit[67:26], last_latency[h], home_name(h)));
    end
    if (debug_on) $display("DEBUG cycle %0d arrival at %s from sender %0d latency %0d flit %h want %h at %s", cyc, home_name(h), entry.sender, last_latency[h], flit, entry.flit, home_name(entry.term));
    delivered_to[entry.sender]++;
    if (valid_cycle >= source_from && valid_cycle < source_to) source_count[entry.sender]++;

    if (entry.extra_count > 0 && entry.injected && window_open) begin
      k = entry.sender;
      if (used != window_generation) begin
        window_old_count++;
        if (entry.inject_cycle > window_last_cycle) begin
          window_last_new = 1'b0;
          window_last_cycle = entry.inject_cycle;
        end
        if (entry.inject_cycle > window_old_last[k]) window_old_last[k] = entry.inject_cycle;
      end
      if (used == window_generation) begin
        window_new_count++;
        if (entry.inject_cycle > window_last_cycle) begin
          window_last_new = 1'b1;
          window_last_cycle = entry.inject_cycle;
        end
        if (entry.inject_cycle < window_new_first[k]) window_new_first[k] = entry.inject_cycle;
      end
    end

    if (entry.injected) begin
      k = entry.sender;
      tag = flit[13:10];
      if (int'(tag) >= ORDER_DEPTH) fail($sformatf("tag %0d of source %0d beyond the table", tag, k));
      if (line_arrived[entry.key] != entry.line_sequence) begin
        fail($sformatf("source %0d line %h reached its home out of order", k, flit[67:26]));
      end
      line_arrived[entry.key]++;
      if (line_arrived[entry.key] == line_injected[entry.key]) begin
        line_arrived.delete(entry.key);
        line_injected.delete(entry.key);
      end
      if (line_busy.exists(entry.key)) begin
        fail($sformatf("source %0d line %h reached %s before the completion of the previous request",
                       k, flit[67:26], home_name(h)));
      end
      line_busy[entry.key] = 1;
      if (tag_busy[k][tag]) fail($sformatf("source %0d tag %0d given out while still in use", k, tag));
      tag_busy[k][tag] = 1'b1;
      tag_key[k][tag] = entry.key;
      schedule_completion(k, tag, entry);
    end else begin
      if (id <= stream_last[entry.sender][h]) begin
        fail($sformatf("link stream from sender %0d to %s out of order", entry.sender, home_name(h)));
      end
      stream_last[entry.sender][h] = id;
    end

    if (account_on) account(entry, h, valid_cycle);

    if (capture_on && h == capture_home && entry.injected) begin
      if (capture_sender < 0 || capture_sender == entry.sender) begin
        capture_input.push_back(capture_input_of(flit));
        capture_cycle.push_back(valid_cycle);
        capture_tag.push_back(int'(tag));
        capture_index.push_back(index_of.exists(id) ? index_of[id] : -1);
      end
    end
  endfunction

  function automatic void complete(int k, logic [3:0] tag);
    if (!tag_busy[k][tag]) begin
      fail($sformatf("completion of source %0d tag %0d without a delivered request", k, tag));
      return;
    end
    tag_busy[k][tag] = 1'b0;
    line_busy.delete(tag_key[k][tag]);
    cpl_sent[k]++;
  endfunction

  function automatic void clear_traffic_state();
    dropped_by_reset += expect_table.size();
    expect_table.delete();
    line_injected.delete();
    line_arrived.delete();
    line_busy.delete();
    for (int k = 0; k < CORES; k++) begin
      cpl_clear(k);
      for (int t = 0; t < 16; t++) tag_busy[k][t] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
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
  // Partner models, one step per core clock edge
  // ==========================================================================
  always @(posedge clk) begin
    logic [127:0] flit;
    logic [15:0]  next_inj_valid;
    logic [15:0]  next_cpl_valid;
    logic [63:0]  next_cpl_tag;
    logic [17:0]  credit_out;
    logic [17:0]  out_valid;
    logic [127:0] out_flit [HOMES];
    logic [17:0]  in_credit;
    bit           go;
    int           p;
    int           best;
    int           id;
    int           index;
    int           slot;

    cyc = cyc + 1;
    if (cyc > max_cycles) fail("watchdog");

    // partner resets
    if (!rst_n && rst_seen) clear_traffic_state();
    rst_seen = rst_n;
    for (int q = 0; q < PARTNERS; q++) begin
      if (cyc < partner_edge0[q]) begin
        partner_reset[q] = 1'b1;
      end else begin
        partner_reset[q] = 1'b0;
      end
    end
    for (int h = 0; h < HOMES; h++) begin
      p = home_partner(h);
      if (partner_reset[p]) begin
        home_occupancy[h] = 0;
        home_pending[h] = 0;
      end else if (cyc == partner_edge0[p] + CREDIT_DELAY) begin
        home_pending[h] += home_capacity(h);
      end
    end

    // eject ports and links
    for (int t = 0; t < TILES; t++) begin
      out_valid[t] = slc_valid[t];
      out_flit[t] = slc_flit[128*t +: 128];
      out_valid[8 + t] = flt_valid[t];
      out_flit[8 + t] = flt_flit[128*t +: 128];
    end
    out_valid[WEST_OUT] = west_out_valid;
    out_flit[WEST_OUT] = west_out_flit;
    out_valid[EAST_OUT] = east_out_valid;
    out_flit[EAST_OUT] = east_out_flit;
    for (int h = 0; h < HOMES; h++) begin
      if (!partner_reset[home_partner(h)] && out_valid[h] === 1'b1) begin
        if (home_occupancy[h] >= home_capacity(h)) begin
          fail($sformatf("%s received a flit without a credit", home_name(h)));
        end
        home_occupancy[h]++;
        home_last_push[h] = cyc;
        arrive(h, out_flit[h], cyc - 1);
      end
    end

    // credits to the senders
    for (int k = 0; k < CORES; k++) in_credit[k] = inj_credit[k];
    in_credit[WEST_SENDER] = west_in_credit;
    in_credit[EAST_SENDER] = east_in_credit;
    for (int s = 0; s < SENDERS; s++) begin
      if (partner_reset[sender_partner(s)]) begin
        send_count[s] = 0;
        send_head[s] = send_tail[s];
      end else if (in_credit[s] === 1'b1) begin
        send_count[s]++;
        if (send_count[s] > (s < CORES ? INJECT_CREDITS : LINK_CREDITS)) begin
          fail($sformatf("sender %0d holds %0d credits, more than its receiver has entries", s,
                         send_count[s]));
        end
      end
    end

    // credits from the receivers
    for (int h = 0; h < HOMES; h++) begin
      credit_out[h] = 1'b0;
      if (home_manual[h]) begin
        if (manual_credit_at.size() > 0 && manual_credit_at[0] == cyc) begin
          void'(manual_credit_at.pop_front());
          if (home_occupancy[h] == 0) fail($sformatf("trace frees an empty entry of %s", home_name(h)));
          home_occupancy[h]--;
          credit_out[h] = 1'b1;
        end
        if (home_pending[h] > 0 && !credit_out[h]) begin
          home_pending[h]--;
          credit_out[h] = 1'b1;
        end
      end else begin
        if (home_pending[h] > 0) begin
          home_pending[h]--;
          credit_out[h] = 1'b1;
        end
        if ((home_occupancy[h] > 1 || (home_occupancy[h] == 1 && home_last_push[h] < cyc)) &&
            rand_pct() < home_drain_pct[h]) begin
          home_occupancy[h]--;
          home_pending[h]++;
        end
      end
    end
    if (debug_on) begin
      for (int h = 0; h < HOMES; h++) begin
        if (credit_out[h] || out_valid[h] === 1'b1) begin
          $display("DEBUG cycle %0d %s valid %b credit %b fifo %0d pending %0d", cyc, home_name(h), out_valid[h],
                   credit_out[h], home_occupancy[h], home_pending[h]);
        end
      end
    end
    slc_credit <= credit_out[7:0];
    flt_credit <= credit_out[15:8];
    west_out_credit <= credit_out[WEST_OUT];
    east_out_credit <= credit_out[EAST_OUT];

    // completions
    next_cpl_valid = '0;
    next_cpl_tag = '0;
    for (int k = 0; k < CORES; k++) begin
      if (partner_reset[k]) begin
        cpl_clear(k);
      end
      best = -1;
      if (cpl_count[k] > 0) begin
        for (int slot = 0; slot < CPL_SLOTS; slot++) begin
          if (cpl_slot_valid[k][slot] && cpl_slot_due[k][slot] <= cyc &&
              (best < 0 || cpl_slot_due[k][slot] < cpl_slot_due[k][best])) best = slot;
        end
      end
      if (best >= 0) begin
        if (cpl_slot_exact[k][best] && cpl_slot_due[k][best] != cyc) fail("directed completion slipped");
        next_cpl_valid[k] = 1'b1;
        next_cpl_tag[4*k +: 4] = cpl_slot_tag[k][best];
        cpl_slot_valid[k][best] = 1'b0;
        cpl_count[k]--;
        if (!cpl_slot_stray[k][best]) complete(k, cpl_slot_tag[k][best]);
      end
    end
    cpl_valid <= next_cpl_valid;
    cpl_tag <= next_cpl_tag;

    // injection
    next_inj_valid = '0;
    for (int s = 0; s < SENDERS; s++) begin
      go = 1'b0;
      flit = '0;
      index = -1;
      if (!partner_reset[sender_partner(s)] && send_count[s] > 0) begin
        if (send_size(s) > 0) begin
          slot = send_head[s] % SEND_SLOTS;
          if (send_slot_at[s][slot] <= cyc) begin
            flit = send_slot_flit[s][slot];
            index = send_slot_index[s][slot];
            if (send_slot_exact[s][slot] && send_slot_at[s][slot] != cyc) begin
              fail($sformatf("directed flit of sender %0d slipped", s));
            end
            send_head[s]++;
            go = 1'b1;
          end
        end else if (send_mode[s] != MODE_OFF && rand_pct() < send_rate[s]) begin
          flit = s < CORES ? next_core_flit(s) : next_link_flit(s);
          go = 1'b1;
        end
      end else if (send_size(s) > 0 && send_slot_exact[s][send_head[s] % SEND_SLOTS] &&
                   send_slot_at[s][send_head[s] % SEND_SLOTS] <= cyc) begin
        fail($sformatf("directed flit of sender %0d has no credit", s));
      end
      if (go) begin
        id = (s << 19) | (send_seq[s] & 32'h7FFFF);
        flit[91:68] = flit[127] ? ~24'(id) : 24'(id);
        send_seq[s]++;
        sent_total[s]++;
        send_count[s]--;
        if (index >= 0) index_of[id] = index;
        if (debug_on && s >= CORES && link_terminal(s, flit) < 0) $display("DEBUG cycle %0d sender %0d sends %h, which the link end drops", cyc, s, flit);
        if (s < CORES) begin
          expect_inject(s, flit, id);
          next_inj_valid[s] = 1'b1;
          inj_flit[128*s +: 128] <= flit;
        end else begin
          void'(expect_link(s, flit, id));
          if (s == WEST_SENDER) west_in_flit <= flit;
          else east_in_flit <= flit;
        end
      end
      if (s == WEST_SENDER) west_in_valid <= go;
      if (s == EAST_SENDER) east_in_valid <= go;
    end
    inj_valid <= next_inj_valid;
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic sync();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_all_senders(int mode, int rate);
    for (int s = 0; s < SENDERS; s++) begin
      send_mode[s] = mode;
      send_rate[s] = rate;
    end
  endtask

  task automatic set_all_drain(int pct);
    for (int h = 0; h < HOMES; h++) home_drain_pct[h] = pct;
  endtask

  // Waits for every flit to arrive and every completion to be returned.
  task automatic wait_idle(int limit, string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      sync();
      waited++;
      busy = expect_table.size() > 0;
      for (int k = 0; k < CORES; k++) begin
        if (cpl_count[k] > 0) busy = 1'b1;
      end
      for (int s = 0; s < SENDERS; s++) begin
        if (send_size(s) > 0) busy = 1'b1;
      end
      for (int h = 0; h < HOMES; h++) begin
        if (home_occupancy[h] > 0 || home_pending[h] > 0) busy = 1'b1;
      end
      if (waited > limit) begin
        fail($sformatf("%s: %0d flits still outstanding after %0d cycles", what, expect_table.size(), limit));
      end
    end while (busy);
    wait_cycles(4);
  endtask

  task automatic check_credits_home(string what);
    for (int k = 0; k < CORES; k++) begin
      if (send_count[k] != INJECT_CREDITS) begin
        fail($sformatf("%s: core %0d holds %0d credits at rest, expected %0d", what, k, send_count[k],
                       INJECT_CREDITS));
      end
    end
    for (int s = WEST_SENDER; s <= EAST_SENDER; s++) begin
      if (send_count[s] != LINK_CREDITS) begin
        fail($sformatf("%s: link sender %0d holds %0d credits at rest, expected %0d", what, s,
                       send_count[s], LINK_CREDITS));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic partners_into_reset();
    for (int q = 0; q < PARTNERS; q++) partner_edge0[q] = NEVER;
  endtask

  // Releases rst_n with every partner released skew cycles from edge 0.
  task automatic release_core_reset();
    longint edge0;
    sync();
    edge0 = cyc + 10;
    for (int q = 0; q < PARTNERS; q++) partner_edge0[q] = edge0 + partner_skew[q];
    while (cyc + 1 < edge0) sync();
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    sync();
    rst_n = 1'b0;
    partners_into_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  // Releases rst_n and asserts aresetn at one instant, so that the AXI reset
  // follows the core reset with no overlap. aclk rises at odd clk edges, and
  // aresetn is first sampled low at edge 0 or at edge 1 of rst_n.
  task automatic core_reset_then_axi_reset(int cycles, bit at_edge1);
    longint edge0;
    sync();
    rst_n = 1'b0;
    partners_into_reset();
    wait_cycles(cycles);
    sync();
    edge0 = cyc + 10;
    if ((edge0 % 2 == 0) != at_edge1) edge0++;
    for (int q = 0; q < PARTNERS; q++) partner_edge0[q] = edge0 + partner_skew[q];
    while (cyc + 1 < edge0) sync();
    rst_n = 1'b1;
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (16) @(posedge aclk);
    aresetn <= 1'b1;
    master_set = '0;
    master_set[423:420] = 4'd8;
  endtask

  task automatic axi_reset(int cycles);
    @(posedge aclk);
    aresetn <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    repeat (cycles) @(posedge aclk);
    aresetn <= 1'b1;
    master_set = '0;
    master_set[423:420] = 4'd8;
  endtask

  task automatic power_up();
    sync();
    rst_n = 1'b0;
    aresetn = 1'b0;
    partners_into_reset();
    wait_cycles(24);
    @(posedge aclk);
    aresetn <= 1'b1;
    master_set = '0;
    master_set[423:420] = 4'd8;
    loaded_set = master_set;
    release_core_reset();
    wait_cycles(40);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response, input int hold_ready = 0);
    int guard;
    logic [1:0] first;
    @(posedge aclk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= hold_ready == 0;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 100) fail($sformatf("write to %h never accepted", address));
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
    end while (s_axi_awready !== 1'b1);
    axi_accept_cycle = cyc;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    @(posedge aclk);
    if (s_axi_bvalid !== 1'b1) fail($sformatf("no write response in the cycle after the write to %h", address));
    first = s_axi_bresp;
    for (int i = 0; i < hold_ready; i++) begin
      if (i == hold_ready - 1) s_axi_bready <= 1'b1;
      @(posedge aclk);
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== first) fail("write response not held under back-pressure");
    end
    response = first;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int hold_ready = 0);
    int guard;
    logic [31:0] first;
    @(posedge aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= hold_ready == 0;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 100) fail($sformatf("read of %h never accepted", address));
    end while (s_axi_arready !== 1'b1);
    axi_accept_cycle = cyc;
    s_axi_arvalid <= 1'b0;
    @(posedge aclk);
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no read data in the cycle after the read of %h", address));
    first = s_axi_rdata;
    response = s_axi_rresp;
    for (int i = 0; i < hold_ready; i++) begin
      if (i == hold_ready - 1) s_axi_rready <= 1'b1;
      @(posedge aclk);
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== first) fail("read data not held under back-pressure");
    end
    data = first;
    s_axi_rready <= 1'b0;
  endtask

  // Address and data in different cycles; the first is held until the other comes.
  task automatic axi_write_split(logic [11:0] address, logic [31:0] data, bit address_first, int gap);
    int guard;
    @(posedge aclk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    if (address_first) s_axi_awvalid <= 1'b1;
    else s_axi_wvalid <= 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 50) fail("first half of a split write never taken");
    end while ((address_first ? s_axi_awready : s_axi_wready) !== 1'b1);
    if (address_first) s_axi_awvalid <= 1'b0;
    else s_axi_wvalid <= 1'b0;
    for (int i = 0; i < gap; i++) begin
      @(posedge aclk);
      if ((address_first ? s_axi_awready : s_axi_wready) === 1'b1) fail("ready high while half a write is held");
      if (s_axi_bvalid === 1'b1) fail("write response before its data");
    end
    if (address_first) s_axi_wvalid <= 1'b1;
    else s_axi_awvalid <= 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard++;
      if (guard > 50) fail("second half of a split write never taken");
    end while ((address_first ? s_axi_wready : s_axi_awready) !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    @(posedge aclk);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) fail("split write got no OKAY response");
    s_axi_bready <= 1'b0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask = '1,
                             logic [1:0] want_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== want_response) fail($sformatf("read of %h answered %b", address, response));
    if ((data & mask) !== (want & mask)) fail($sformatf("read of %h gave %h, expected %h", address, data, want));
  endtask

  function automatic logic [11:0] mask_address(int index, bit high);
    return (index < 5 ? REG_SLICE + 12'(8 * index) : REG_FILTER + 12'(8 * (index - 5))) + (high ? 12'h4 : 12'h0);
  endfunction

  task automatic write_mask(mask_set_t set, int index);
    write_ok(mask_address(index, 0), set[42*index +: 32]);
    write_ok(mask_address(index, 1), {22'b0, set[42*index + 32 +: 10]});
    master_set[42*index +: 42] = set[42*index +: 42];
  endtask

  task automatic write_set(mask_set_t set);
    for (int m = 0; m < 10; m++) write_mask(set, m);
    write_ok(REG_AGE_LIMIT, {28'b0, set[423:420]});
    master_set[423:420] = set[423:420];
  endtask

  task automatic wait_not_busy(longint start, string what, int limit = 41);
    logic [31:0] data;
    logic [1:0] response;
    do begin
      axi_read(REG_STATUS, data, response);
      if (data[0] === 1'b1 && axi_accept_cycle > start + limit) begin
        fail($sformatf("%s: BUSY still set %0d cycles after the load was requested", what, axi_accept_cycle - start));
      end
    end while (data[0] !== 1'b0);
  endtask

  task automatic open_window(mask_set_t set);
    sync();
    window_set = set;
    window_open = 1'b1;
    window_new_count = 0;
    window_old_count = 0;
    window_last_new = 1'b0;
    window_last_cycle = -1;
    for (int k = 0; k < CORES; k++) begin
      window_old_last[k] = -1;
      window_new_first[k] = NEVER;
    end
    generation_count++;
    window_generation = generation_count;
    foreach (expect_table[id]) begin
      if (expect_table[id].injected) begin
        expect_t entry;
        entry = expect_table[id];
        add_candidate(entry, set, window_generation);
        expect_table[id] = entry;
      end
    end
  endtask

  // Ends a window once its flits have arrived; whole_new demands the new set.
  task automatic close_window(int whole_new, string what);
    wait_cycles(60);
    sync();
    for (int k = 0; k < CORES; k++) begin
      if (window_new_first[k] != NEVER && window_old_last[k] > window_new_first[k]) begin
        fail($sformatf("%s: source %0d used the old masks after the new ones", what, k));
      end
    end
    if (whole_new == 1 && !window_last_new && window_new_count + window_old_count > 0) begin
      fail($sformatf("%s: the new masks never took effect", what));
    end
    if (whole_new == 0 && window_new_count > 0) begin
      fail($sformatf("%s: the new masks took effect", what));
    end
    if (whole_new == 1 || (whole_new == 2 && window_last_new)) begin
      loaded_set = window_set;
      loaded_generation = window_generation;
    end
    $display("INFO %s: %0d flits on the old masks, %0d on the new, ending on the %s set", what,
             window_old_count, window_new_count, loaded_set == window_set ? "new" : "old");
    window_open = 1'b0;
    wait_cycles(40);
  endtask

  task automatic load(mask_set_t set, string what);
    write_set(set);
    load_master(what);
  endtask

  task automatic load_master(string what);
    longint start;
    open_window(master_set);
    write_ok(REG_CONTROL, 32'h1);
    start = axi_accept_cycle;
    wait_not_busy(start, what);
    close_window(1, what);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic throughput_targets();
    for (int t = 0; t < TILES; t++) begin
      send_mode[2*t] = MODE_TARGET;
      send_coherent[2*t] = 1'b0;
      send_number[2*t] = t == 7 ? {2'(qid + 1), 3'd0} : {2'(qid), 3'(t + 1)};
      send_mode[2*t + 1] = MODE_TARGET;
      send_coherent[2*t + 1] = 1'b1;
      send_number[2*t + 1] = t == 0 ? {2'(qid - 1), 3'd7} : {2'(qid), 3'(t - 1)};
    end
    send_mode[WEST_SENDER] = MODE_TARGET;
    send_dest[WEST_SENDER] = {2'(qid), 3'd0, 1'b0};
    send_mode[EAST_SENDER] = MODE_TARGET;
    send_dest[EAST_SENDER] = {2'(qid), 3'd7, 1'b1};
  endtask

  task automatic run_workload();
    longint start;
    longint middle;
    longint stop;
    real tile_rate;
    real low_rate;
    real express_rate;
    int low_tile;
    realtime start_ns;
    realtime middle_ns;
    realtime stop_ns;

    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");

    // throughput phase
    sync();
    throughput_targets();
    cpl_mode = CPL_LOOP;
    set_all_drain(100);
    for (int s = 0; s < SENDERS; s++) send_rate[s] = 100;
    start = cyc;
    start_ns = $realtime;
    account_from = start + 200;
    account_to = start + 2600;
    for (int t = 0; t < TILES; t++) tile_count[t] = 0;
    account_on = 1'b1;
    wait_cycles(2600);

    // transit phase
    sync();
    middle = cyc;
    middle_ns = $realtime;
    send_number[1] = {2'(qid), 3'd0};
    send_coherent[1] = 1'b0;
    send_number[14] = {2'(qid), 3'd7};
    send_coherent[14] = 1'b1;
    send_dest[WEST_SENDER] = {2'(qid + 1), 3'd5, 1'b0};
    send_dest[EAST_SENDER] = {2'(qid - 1), 3'd2, 1'b1};
    express_from = middle + 100;
    express_to = middle + 2000;
    express_count[0] = 0;
    express_count[1] = 0;
    wait_cycles(2000);
    sync();
    stop = cyc;
    stop_ns = $realtime;
    set_all_senders(MODE_OFF, 0);
    wait_idle(400, "workload drain");
    account_on = 1'b0;

    low_rate = 100.0;
    low_tile = 0;
    for (int t = 0; t < TILES; t++) begin
      tile_rate = real'(tile_count[t]) / real'(account_to - account_from);
      $display("INFO tile %0d moved %0d flits in %0d cycles (%0.4f per cycle)", t, tile_count[t],
               account_to - account_from, tile_rate);
      if (tile_rate < low_rate) begin
        low_rate = tile_rate;
        low_tile = t;
      end
    end
    express_rate = real'(express_count[0] < express_count[1] ? express_count[0] : express_count[1]) /
                   real'(express_to - express_from);
    $display("FIGURE tile_flits_per_cycle %0.4f", low_rate);
    $display("FIGURE express_flits_per_cycle %0.4f", express_rate);
    $display("FIGURE throughput_start_ns %0.3f", start_ns);
    $display("FIGURE throughput_end_ns %0.3f", middle_ns);
    $display("FIGURE transit_start_ns %0.3f", middle_ns);
    $display("FIGURE transit_end_ns %0.3f", stop_ns);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", stop_ns);
    if (low_rate < 3.99) fail($sformatf("tile %0d moved %0.4f flits per cycle", low_tile, low_rate));
    if (express_rate < 0.99) fail($sformatf("express channel moved %0.4f flits per cycle", express_rate));
  endtask

  // One flit at a time, each alone in the block.
  task automatic probe(int k, logic [4:0] number, bit coherent, int h, output longint latency);
    sync();
    send_push(k, core_flit(k, stream_line(k, number, coherent), coherent), cyc + 2, 1'b1, -1);
    last_latency[h] = -1;
    wait_idle(200, "latency probe");
    latency = last_latency[h];
    if (latency < 0) fail($sformatf("probe from core %0d never reached %s", k, home_name(h)));
  endtask

  task automatic link_probe(int s, logic [5:0] dest, int h, output longint latency);
    sync();
    send_push(s, link_flit(s, dest), cyc + 2, 1'b1, -1);
    last_latency[h] = -1;
    wait_idle(200, "link probe");
    latency = last_latency[h];
  endtask

  task automatic run_latency();
    longint same;
    longint next;
    longint inject_cycles;
    longint hop_cycles;
    longint near;
    longint far;
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");
    set_all_drain(100);
    cpl_mode = CPL_FIXED;
    cpl_latency = 1;
    inject_cycles = -1;
    hop_cycles = -1;
    for (int t = 0; t < TILES; t++) begin
      for (int port = 0; port < 2; port++) begin
        int k;
        int step;
        k = 2 * t + port;
        step = t == 7 ? -1 : 1;
        probe(k, {2'(qid), 3'(t)}, port == 1, port == 1 ? 8 + t : t, same);
        probe(k, {2'(qid), 3'(t + step)}, port == 1, port == 1 ? 8 + t + step : t + step, next);
        if (inject_cycles < 0) begin
          inject_cycles = same;
          hop_cycles = next - same;
        end
        if (same != inject_cycles || next - same != hop_cycles) begin
          fail($sformatf("core %0d: injection %0d and hop %0d cycles differ from tile 0's", k, same, next - same));
        end
      end
    end
    link_probe(WEST_SENDER, {2'(qid), 3'd0, 1'b0}, 0, near);
    link_probe(WEST_SENDER, {2'(qid), 3'd1, 1'b0}, 1, far);
    if (debug_on) $display("DEBUG west link near %0d far %0d hop %0d", near, far, hop_cycles);
    if (far - near != hop_cycles) fail($sformatf("hop from the west link is %0d cycles", far - near));
    link_probe(EAST_SENDER, {2'(qid), 3'd7, 1'b1}, 15, near);
    link_probe(EAST_SENDER, {2'(qid), 3'd6, 1'b1}, 14, far);
    if (far - near != hop_cycles) fail($sformatf("hop from the east link is %0d cycles", far - near));
    $display("FIGURE inject_cycles %0d", inject_cycles);
    $display("FIGURE hop_cycles %0d", hop_cycles);
    if (inject_cycles != 4) fail($sformatf("core injection to slice takes %0d cycles", inject_cycles));
    if (hop_cycles != 2) fail($sformatf("through hop takes %0d cycles", hop_cycles));
  endtask

  task automatic run_random();
    qid = 2;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(40, 4'd6), "first load");
    sync();
    cpl_mode = CPL_RANDOM;
    cpl_latency_max = 14;
    set_all_senders(MODE_RANDOM, 70);
    send_express_pct[WEST_SENDER] = 40;
    send_express_pct[EAST_SENDER] = 40;
    for (int round = 0; round < 16; round++) begin
      sync();
      for (int h = 0; h < HOMES; h++) begin
        home_drain_pct[h] = round % 4 == 3 ? 100 : $urandom_range(100, 5);
        if (rand_pct() < 15) home_drain_pct[h] = 0;
      end
      for (int s = 0; s < SENDERS; s++) send_rate[s] = $urandom_range(100, 20);
      wait_cycles(250);
    end
    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(2000, "random drain");
  endtask

  task automatic run_slow_completion();
    real rate;
    real want;
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");
    set_all_drain(100);
    foreach (cpl_latency_list[i]) begin
      sync();
      throughput_targets();
      send_mode[WEST_SENDER] = MODE_OFF;
      send_mode[EAST_SENDER] = MODE_OFF;
      for (int s = 0; s < CORES; s++) send_rate[s] = 100;
      cpl_mode = CPL_FIXED;
      cpl_latency = cpl_latency_list[i];
      for (int s = 0; s < SENDERS; s++) source_count[s] = 0;
      source_from = cyc + 300;
      source_to = cyc + 1300;
      wait_cycles(1300);
      sync();
      set_all_senders(MODE_OFF, 0);
      wait_idle(600, "slow completion drain");
      want = real'(ORDER_DEPTH) / real'(4 + 2 + cpl_latency);
      for (int k = 0; k < CORES; k++) begin
        rate = real'(source_count[k]) / 1000.0;
        if (k == 1 || k == 14) continue;
        if (rate < want - 0.02 || rate > want + 0.02) begin
          fail($sformatf("core %0d ran at %0.3f flits per cycle with L=%0d, expected %0.3f", k, rate,
                         cpl_latency, want));
        end
      end
      $display("INFO completion latency %0d: cores ran at %0.3f flits per cycle (depth over loop %0.3f)",
               cpl_latency, real'(source_count[2]) / 1000.0, want);
    end
  endtask

  task automatic run_mask_load();
    mask_set_t sets [3];
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    for (int i = 0; i < 3; i++) sets[i] = pivot_set(50, 4'(6 + i));
    load(sets[0], "first load");
    sync();
    cpl_mode = CPL_RANDOM;
    cpl_latency_max = 6;
    set_all_senders(MODE_RAW, 60);
    send_mode[WEST_SENDER] = MODE_RANDOM;
    send_mode[EAST_SENDER] = MODE_RANDOM;
    send_express_pct[WEST_SENDER] = 30;
    send_express_pct[EAST_SENDER] = 30;
    set_all_drain(80);
    wait_cycles(200);
    for (int round = 1; round <= 4; round++) begin
      load(sets[round % 3], $sformatf("load %0d under traffic", round));
      wait_cycles(100);
    end
    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1000, "mask load drain");
  endtask

  task automatic start_traffic(int rate);
    sync();
    cpl_mode = CPL_RANDOM;
    cpl_latency_max = 8;
    set_all_senders(MODE_RANDOM, rate);
    send_express_pct[WEST_SENDER] = 30;
    send_express_pct[EAST_SENDER] = 30;
    set_all_drain(90);
  endtask

  task automatic run_core_reset();
    mask_set_t first;
    mask_set_t second;
    mask_set_t third;
    logic [1:0] response;
    longint start;
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    first = pivot_set(50, 4'd8);
    second = pivot_set(50, 4'd5);
    third = pivot_set(50, 4'd7);
    load(first, "first load");
    start_traffic(80);
    wait_cycles(300);

    // alone in traffic
    core_reset(20);
    wait_cycles(300);

    // with new masks written but not loaded
    for (int m = 0; m < 6; m++) write_mask(second, m);
    core_reset(18);
    wait_cycles(300);

    // the same, then an AXI reset from edge 0 or edge 1 of the release
    for (int phase = 0; phase < 2; phase++) begin
      write_set(second);
      core_reset_then_axi_reset(18, phase[0]);
      wait_cycles(300);
    end

    // AXI reset, then a core reset
    axi_reset(16);
    read_expect(REG_AGE_LIMIT, 32'd8, 32'hF);
    read_expect(mask_address(0, 0), 32'h0);
    wait_cycles(50);
    core_reset(20);
    wait_cycles(300);

    // in the middle of a load
    write_set(third);
    open_window(third);
    write_ok(REG_CONTROL, 32'h1);
    wait_cycles(12);
    core_reset(16);
    start = cyc;
    wait_not_busy(start, "load across a core reset", 100);
    close_window(1, "load across a core reset");
    wait_cycles(200);

    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1000, "core reset drain");
  endtask

  task automatic run_axi_reset();
    mask_set_t sets [2];
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    int offsets [3] = '{0, 8, 30};
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    sets[0] = pivot_set(50, 4'd8);
    sets[1] = pivot_set(50, 4'd6);
    load(sets[0], "first load");
    start_traffic(70);
    wait_cycles(200);

    // alone in traffic, with a read in the first cycle after it
    axi_reset(16);
    read_expect(REG_AGE_LIMIT, 32'd8, 32'hF);
    read_expect(REG_STATUS, 32'd0, 32'h1);
    read_expect(mask_address(3, 1), 32'h0, 32'h3FF);
    wait_cycles(200);

    // at the start, middle and end of a load
    foreach (offsets[i]) begin
      mask_set_t next;
      next = sets[(i + 1) % 2];
      write_set(next);
      open_window(next);
      write_ok(REG_CONTROL, 32'h1);
      start = axi_accept_cycle;
      while (cyc < start + offsets[i]) sync();
      axi_reset(16);
      if (i % 2 == 0) begin
        axi_write(REG_ERROR, 32'h0, 4'hF, response);
        if (response !== OKAY) fail("first write after an AXI reset failed");
      end else begin
        read_expect(REG_AGE_LIMIT, 32'd8, 32'hF);
      end
      wait_not_busy(start, "load across an AXI reset");
      close_window(i == 0 ? 2 : 1, $sformatf("AXI reset %0d cycles into a load", offsets[i]));
      wait_cycles(100);
    end

    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1000, "AXI reset drain");
  endtask

  task automatic run_axi_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [6] = '{12'h010, 12'h0FC, 12'h128, 12'h13C, 12'h168, 12'hFFC};
    mask_set_t set;
    longint start;
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();

    // reset values
    read_expect(REG_CONTROL, 32'h0, 32'h1);
    read_expect(REG_STATUS, 32'h0, 32'h1);
    read_expect(REG_AGE_LIMIT, 32'd8, 32'hF);
    read_expect(REG_ERROR, 32'h0, 32'h3FFFF);
    for (int m = 0; m < 10; m++) begin
      read_expect(mask_address(m, 0), 32'h0);
      read_expect(mask_address(m, 1), 32'h0, 32'h3FF);
    end

    // masks and strobes
    set = pivot_set(50, 4'd9);
    write_set(set);
    for (int m = 0; m < 10; m++) begin
      read_expect(mask_address(m, 0), set[42*m +: 32]);
      read_expect(mask_address(m, 1), {22'b0, set[42*m + 32 +: 10]}, 32'h3FF);
    end
    // every mask word: whole patterns, then one byte at a time
    begin
      logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
      logic [31:0] width;
      logic [31:0] value;
      for (int m = 0; m < 10; m++) begin
        for (int high = 0; high < 2; high++) begin
          width = high == 1 ? 32'h3FF : 32'hFFFF_FFFF;
          foreach (patterns[p]) begin
            write_ok(mask_address(m, high), patterns[p]);
            read_expect(mask_address(m, high), patterns[p] & width, width);
          end
          write_ok(mask_address(m, high), 32'h0);
          value = 32'h0;
          for (int b = 0; b < 4; b++) begin
            axi_write(mask_address(m, high), 32'hFFFF_FFFF, 4'(1 << b), response);
            if (response !== OKAY) fail("byte write to a mask failed");
            value[8*b +: 8] = 8'hFF;
            read_expect(mask_address(m, high), value & width, width);
          end
          write_ok(mask_address(m, high), high == 1 ? {22'b0, set[42*m + 32 +: 10]} : set[42*m +: 32]);
        end
      end
    end
    axi_write(mask_address(2, 0), 32'hA5C3_3C5A, 4'b0101, response);
    if (response !== OKAY) fail("strobed write failed");
    set[42*2 + 0 +: 8] = 8'h5A;
    set[42*2 + 16 +: 8] = 8'hC3;
    read_expect(mask_address(2, 0), set[42*2 +: 32]);
    axi_write(mask_address(7, 1), 32'h0000_0300, 4'b0010, response);
    set[42*7 + 40 +: 2] = 2'b11;
    read_expect(mask_address(7, 1), {22'b0, set[42*7 + 32 +: 10]}, 32'h3FF);
    axi_write(REG_AGE_LIMIT, 32'h0000_0003, 4'b0000, response);
    read_expect(REG_AGE_LIMIT, 32'd9, 32'hF);
    master_set = set;

    // address and data apart
    axi_write_split(mask_address(6, 0), 32'h0F0F_1234, 1'b1, 3);
    axi_write_split(mask_address(8, 0), 32'hF0F0_4321, 1'b0, 2);
    set[42*6 +: 32] = 32'h0F0F_1234;
    set[42*8 +: 32] = 32'hF0F0_4321;
    read_expect(mask_address(6, 0), set[42*6 +: 32]);
    read_expect(mask_address(8, 0), set[42*8 +: 32]);
    master_set = set;

    // read and write of one register in one cycle
    begin
      logic [31:0] old_value;
      old_value = set[42*4 +: 32];
      @(posedge aclk);
      s_axi_awaddr <= mask_address(4, 0);
      s_axi_wdata <= 32'h1234_5678;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b1;
      s_axi_araddr <= mask_address(4, 0);
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= 1'b1;
      @(posedge aclk);
      if (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) fail("read and write not accepted together");
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      @(posedge aclk);
      if (s_axi_rvalid !== 1'b1 || s_axi_bvalid !== 1'b1) fail("responses missing after a read and write");
      if (s_axi_rdata !== old_value) fail($sformatf("read beside a write gave %h, expected the old %h", s_axi_rdata, old_value));
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      set[42*4 +: 32] = 32'h1234_5678;
      master_set = set;
      read_expect(mask_address(4, 0), 32'h1234_5678);
    end

    // back-pressure on B and R: no second access of that kind is taken
    begin
      @(posedge aclk);
      s_axi_awaddr <= REG_AGE_LIMIT;
      s_axi_wdata <= 32'd11;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b0;
      @(posedge aclk);
      if (s_axi_awready !== 1'b1) fail("write not accepted");
      s_axi_wdata <= 32'd12;
      for (int i = 0; i < 6; i++) begin
        @(posedge aclk);
        if (s_axi_bvalid !== 1'b1) fail("write response dropped under back-pressure");
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) fail("second write accepted while a response waits");
      end
      s_axi_bready <= 1'b1;
      for (int guard = 0; guard < 20; guard++) begin
        @(posedge aclk);
        if (s_axi_awready === 1'b1) break;
        if (guard == 19) fail("second write never accepted");
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      @(posedge aclk);
      s_axi_bready <= 1'b0;
      read_expect(REG_AGE_LIMIT, 32'd12, 32'hF);

      @(posedge aclk);
      s_axi_araddr <= REG_AGE_LIMIT;
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= 1'b0;
      @(posedge aclk);
      if (s_axi_arready !== 1'b1) fail("read not accepted");
      s_axi_araddr <= mask_address(0, 0);
      for (int i = 0; i < 6; i++) begin
        @(posedge aclk);
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata[3:0] !== 4'd12) fail("read data not held under back-pressure");
        if (s_axi_arready === 1'b1) fail("second read accepted while data waits");
      end
      s_axi_rready <= 1'b1;
      for (int guard = 0; guard < 20; guard++) begin
        @(posedge aclk);
        if (s_axi_arready === 1'b1) break;
        if (guard == 19) fail("second read never accepted");
      end
      s_axi_arvalid <= 1'b0;
      @(posedge aclk);
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== set[31:0]) fail("second read returned the wrong data");
      @(posedge aclk);
      s_axi_rready <= 1'b0;
      set[423:420] = 4'd12;
      master_set = set;
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
      read_expect(unmapped[i], 32'h0, '1, SLVERR);
    end
    for (int m = 0; m < 10; m++) read_expect(mask_address(m, 0), set[42*m +: 32]);
    axi_write(mask_address(3, 0) + 12'h2, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR) fail("write to an address that is not a multiple of four was accepted");
    read_expect(mask_address(3, 0) + 12'h1, 32'h0, '1, SLVERR);
    read_expect(mask_address(3, 0), set[42*3 +: 32]);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== OKAY) fail("write to STATUS was not answered OKAY");
    read_expect(REG_STATUS, 32'h0, 32'h1);

    // writes during a load, each right after the write that starts one
    write_ok(REG_CONTROL, 32'h1);
    start = axi_accept_cycle;
    read_expect(REG_STATUS, 32'h1, 32'h1);
    wait_not_busy(start, "register load");
    write_ok(REG_CONTROL, 32'h1);
    start = axi_accept_cycle;
    axi_write(mask_address(1, 0), 32'hDEAD_BEEF, 4'hF, response);
    if (response !== SLVERR) fail("mask write during a load was accepted");
    wait_not_busy(start, "register load");
    write_ok(REG_CONTROL, 32'h1);
    start = axi_accept_cycle;
    axi_write(REG_AGE_LIMIT, 32'd2, 4'hF, response);
    if (response !== SLVERR) fail("age limit write during a load was accepted");
    wait_not_busy(start, "register load");
    write_ok(REG_CONTROL, 32'h1);
    start = axi_accept_cycle;
    axi_write(REG_CONTROL, 32'h1, 4'hF, response);
    if (response !== SLVERR) fail("second load during a load was accepted");
    wait_not_busy(start, "register load");
    loaded_set = set;
    read_expect(mask_address(1, 0), set[42*1 +: 32]);
    read_expect(REG_AGE_LIMIT, 32'd12, 32'hF);

    // traffic on the loaded set
    start_traffic(50);
    wait_cycles(400);
    set_all_senders(MODE_OFF, 0);
    wait_idle(800, "register run drain");
  endtask

  // Reads ERROR 24 cycles after the event, then clears the bits.
  task automatic expect_error_bits(logic [31:0] bits, string what, longint event_cycle = -1);
    if (event_cycle < 0) wait_cycles(30);
    while (cyc < event_cycle + 24) sync();
    read_expect(REG_ERROR, bits, 32'h3FFFF);
    write_ok(REG_ERROR, bits);
    read_expect(REG_ERROR, 32'h0, 32'h3FFFF);
    $display("INFO %s set ERROR %h and it cleared", what, bits);
  endtask

  task automatic stray_completion(int k, logic [3:0] tag);
    sync();
    stray_cycle = cyc + 1;
    cpl_push(k, cyc + 1, tag, 1'b0, 1'b1);
    wait_cycles(3);
  endtask

  task automatic send_behind(int s, logic [1:0] quadrant);
    sync();
    stray_cycle = cyc + 1;
    send_push(s, link_flit(s, {quadrant, 3'd3, 1'b0}), cyc + 1, 1'b0, -1);
  endtask

  // Reads ERROR and writes ones to it, both taken at the next aclk edge.
  // Called at a falling clk edge ahead of a rising aclk edge.
  task automatic error_read_clear(logic [31:0] bits, output logic [31:0] seen, output logic [1:0] response);
    if (aclk !== 1'b0) fail("ERROR access not placed ahead of an aclk edge");
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) fail("register block not idle");
    s_axi_awaddr <= REG_ERROR;
    s_axi_wdata <= bits;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= REG_ERROR;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    sync();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail("no responses in the cycle after a read and write of ERROR");
    seen = s_axi_rdata;
    response = s_axi_bresp;
    wait_cycles(2);
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // Reads ERROR, or writes ones to it, alone at the next aclk edge.
  // Called at a falling clk edge ahead of a rising aclk edge.
  task automatic error_access(bit write, logic [31:0] bits, output logic [31:0] seen);
    if (aclk !== 1'b0) fail("ERROR access not placed ahead of an aclk edge");
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) fail("register block not idle");
    if (write) begin
      s_axi_awaddr <= REG_ERROR;
      s_axi_wdata <= bits;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b1;
    end else begin
      s_axi_araddr <= REG_ERROR;
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= 1'b1;
    end
    sync();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    if (write && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)) fail("write of ones to ERROR not answered OKAY in the next cycle");
    if (!write && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY)) fail("read of ERROR not answered OKAY in the next cycle");
    seen = write ? 32'h0 : s_axi_rdata;
    wait_cycles(2);
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // Error events on every reachable bit, with a write of ones alone at each
  // aclk edge of the window in turn, then a read alone at each edge. A bit's
  // setting edge is the last edge at which the write leaves it set. A read
  // taken at that edge must return the bit clear, and one taken at any later
  // edge must return it set.
  task automatic run_error_read_sweep();
    localparam int STEPS = 16;
    logic [31:0] events;
    logic [31:0] seen;
    logic [31:0] left;
    logic [31:0] write_left [STEPS];
    logic [31:0] read_set [STEPS];
    logic [1:0] response;
    longint start;
    int setting;
    events = 32'h3_00FF;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < STEPS; step++) begin
        wait_idle(200, "before an access beside error events");
        do sync(); while (aclk !== 1'b0);
        start = cyc + 2;
        for (int t = 0; t < TILES; t++) cpl_push(2 * t + t % 2, start, 4'(t), 1'b1, 1'b1);
        send_push(WEST_SENDER, link_flit(WEST_SENDER, {2'd0, 3'd3, 1'b0}), start, 1'b1, -1);
        send_push(EAST_SENDER, link_flit(EAST_SENDER, {2'd3, 3'd3, 1'b0}), start, 1'b1, -1);
        while (cyc < start + 2 * step - 1 || aclk !== 1'b0) sync();
        error_access(pass == 0, events, seen);
        wait_cycles(40);
        axi_read(REG_ERROR, left, response);
        if (pass == 0) begin
          write_left[step] = left & events;
        end else begin
          read_set[step] = seen & events;
          if ((left & events) != events) begin
            fail($sformatf("read %0d cycles after the events: %h left set of %h", 2 * step, left & events, events));
          end
        end
        if ((left & events) != 0) begin
          write_ok(REG_ERROR, left & events);
          read_expect(REG_ERROR, 32'h0, 32'h3FFFF);
        end
      end
    end
    for (int b = 0; b < 18; b++) begin
      if (!events[b]) continue;
      setting = -1;
      for (int step = 0; step < STEPS; step++) if (write_left[step][b]) setting = step;
      if (setting < 0 || setting == STEPS - 1) fail($sformatf("ERROR bit %0d: setting edge outside the sweep", b));
      for (int step = 0; step < STEPS; step++) begin
        if (write_left[step][b] !== (step <= setting)) begin
          fail($sformatf("ERROR bit %0d: a write %0d cycles after the events left it %0d", b, 2 * step, write_left[step][b]));
        end
        if (read_set[step][b] !== (step > setting)) begin
          fail($sformatf("ERROR bit %0d read %0d at the edge %0d cycles after the events, its setting edge at %0d",
                         b, read_set[step][b], 2 * step, 2 * setting));
        end
      end
    end
    $display("INFO reads of ERROR beside error events: clear at the setting edge, set from the next edge on");
  endtask

  // Error events on every reachable bit, with a read and a write of ones to
  // ERROR at each aclk edge of the window in turn. The read gives the bits set
  // before the write. Those must clear, and every other event must leave its
  // bit set, including one that meets the write in its cycle.
  task automatic run_error_clear_sweep();
    logic [31:0] events;
    logic [31:0] seen;
    logic [31:0] left;
    logic [31:0] set_early;
    logic [31:0] set_late;
    logic [1:0] response;
    longint start;
    events = 32'h3_00FF;
    set_early = '0;
    set_late = '0;
    for (int offset = 0; offset <= 30; offset += 2) begin
      wait_idle(200, "before a clear beside error events");
      do sync(); while (aclk !== 1'b0);
      start = cyc + 2;
      for (int t = 0; t < TILES; t++) cpl_push(2 * t + t % 2, start, 4'(t), 1'b1, 1'b1);
      send_push(WEST_SENDER, link_flit(WEST_SENDER, {2'd0, 3'd3, 1'b0}), start, 1'b1, -1);
      send_push(EAST_SENDER, link_flit(EAST_SENDER, {2'd3, 3'd3, 1'b0}), start, 1'b1, -1);
      while (cyc < start + offset - 1 || aclk !== 1'b0) sync();
      error_read_clear(events, seen, response);
      if (response !== OKAY) fail("write of ones to ERROR not answered OKAY");
      wait_cycles(40);
      axi_read(REG_ERROR, left, response);
      if (((seen | left) & events) != events) begin
        fail($sformatf("clear %0d cycles after the events: read %h, then %h, so an event was lost", offset,
                       seen & 32'h3FFFF, left & 32'h3FFFF));
      end
      if ((seen & left & events) != 0 || (left & ~events & 32'h3FFFF) != 0) begin
        fail($sformatf("clear %0d cycles after the events: read %h, then %h, so a set bit was not cleared", offset,
                       seen & 32'h3FFFF, left & 32'h3FFFF));
      end
      set_early |= seen & events;
      set_late |= left & events;
      if ((left & events) != 0) begin
        write_ok(REG_ERROR, left & events);
        read_expect(REG_ERROR, 32'h0, 32'h3FFFF);
      end
    end
    if (set_early != events || set_late != events) begin
      fail($sformatf("the clears did not pass the setting edge of every bit: %h read as set, %h left set", set_early, set_late));
    end
    $display("INFO writes of ones beside error events: no event lost, every earlier bit cleared");
  endtask

  task automatic run_stray();
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");

    // completions for entries that are not valid, one tile at a time
    for (int t = 0; t < TILES; t++) begin
      stray_completion(2 * t + (t % 2), 4'(t % 8));
      expect_error_bits(32'h1 << t, $sformatf("stray completion at tile %0d", t), stray_cycle);
    end
    stray_completion(5, 4'd12);
    expect_error_bits(32'h1 << 2, "stray completion of a high tag", stray_cycle);

    // flits behind the link ends, alone and then in traffic
    send_behind(WEST_SENDER, 2'd0);
    expect_error_bits(32'h1 << 16, "west link flit for a quadrant behind", stray_cycle + 3);
    wait_idle(200, "west flit behind");
    check_credits_home("west flit behind");
    send_behind(EAST_SENDER, 2'd3);
    expect_error_bits(32'h1 << 17, "east link flit for a quadrant behind", stray_cycle + 3);
    wait_idle(200, "east flit behind");
    check_credits_home("east flit behind");

    // reads and writes of ones that meet the events
    run_error_read_sweep();
    run_error_clear_sweep();
    check_credits_home("clears beside error events");

    // in traffic the flit may wait in the skid buffer, so the bits are read once it has drained
    start_traffic(50);
    wait_cycles(100);
    send_behind(WEST_SENDER, 2'd0);
    send_behind(EAST_SENDER, 2'd2);
    wait_cycles(100);
    sync();
    set_all_senders(MODE_OFF, 0);
    wait_idle(800, "flits behind in traffic");
    check_credits_home("flits behind in traffic");
    expect_error_bits(32'h3 << 16, "link flits for quadrants behind, in traffic");
    start_traffic(50);

    // a stray tag beyond the table while its source is busy
    stray_completion(9, 4'd15);
    expect_error_bits(32'h1 << 4, "stray tag in traffic", stray_cycle);

    // a stray completion beside traffic of the same source, on a tag it cannot hold yet
    sync();
    for (int k = 0; k < CORES; k++) send_rate[k] = 20;
    wait_cycles(50);
    begin
      int quiet_tag;
      quiet_tag = -1;
      for (int t = ORDER_DEPTH - 1; t >= 0; t--) if (!tag_busy[6][t]) quiet_tag = t;
      sync();
      send_mode[6] = MODE_OFF;
      wait_cycles(60);
      for (int t = ORDER_DEPTH - 1; t >= 0; t--) if (!tag_busy[6][t]) quiet_tag = t;
      if (quiet_tag >= 0 && cpl_count[6] == 0) begin
        stray_completion(6, 4'(quiet_tag));
        expect_error_bits(32'h1 << 3, "stray tag beside traffic", stray_cycle);
      end
      send_mode[6] = MODE_RANDOM;
    end
    set_all_senders(MODE_OFF, 0);
    wait_idle(800, "stray drain");
  endtask

  // Every receiver withholds its credits; the block must use exactly all of them.
  task automatic credit_census(string what);
    sync();
    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1000, what);
    set_all_drain(0);
    throughput_targets();
    for (int t = 0; t < TILES; t++) begin
      send_number[2*t] = {2'(qid), 3'(t)};
      send_coherent[2*t] = 1'b0;
      send_number[2*t + 1] = {2'(qid), 3'(t)};
      send_coherent[2*t + 1] = 1'b1;
    end
    send_number[0] = {2'(qid - 1), 3'd7};
    send_number[15] = {2'(qid + 1), 3'd0};
    send_mode[WEST_SENDER] = MODE_TARGET;
    send_dest[WEST_SENDER] = {2'(qid + 1), 3'd1, 1'b0};
    send_mode[EAST_SENDER] = MODE_TARGET;
    send_dest[EAST_SENDER] = {2'(qid - 1), 3'd1, 1'b0};
    cpl_mode = CPL_FIXED;
    cpl_latency = 1;
    for (int s = 0; s < SENDERS; s++) send_rate[s] = 100;
    wait_cycles(150);
    if (debug_on) begin
      for (int h = 0; h < HOMES; h++) $display("DEBUG census %s holds %0d", home_name(h), home_occupancy[h]);
      for (int k = 0; k < SENDERS; k++) $display("DEBUG census sender %0d credits %0d queue %0d sent %0d", k, send_count[k], send_size(k), sent_total[k]);
    end
    for (int h = 0; h < HOMES; h++) begin
      if (h == 0 || h == 15) continue;
      if (home_occupancy[h] != home_capacity(h)) begin
        fail($sformatf("%s: %s holds %0d flits, it gave %0d credits", what, home_name(h),
                       home_occupancy[h], home_capacity(h)));
      end
    end
    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1000, what);
    check_credits_home(what);
  endtask

  task automatic run_skew();
    int first_skew;
    first_skew = -8;
    void'($value$plusargs("skew=%d", first_skew));
    qid = 1;
    quadrant_id = 2'(qid);
    for (int q = 0; q < PARTNERS; q++) partner_skew[q] = 8;
    power_up();
    load(pivot_set(50, 4'd8), "first load");
    credit_census("partners 8 cycles late");
    for (int round = 0; round < 3; round++) begin
      for (int q = 0; q < PARTNERS; q++) begin
        partner_skew[q] = round == 0 ? first_skew : $urandom_range(16, 0) - 8;
      end
      start_traffic(70);
      wait_cycles(150);
      core_reset(20);
      wait_cycles(60);
      credit_census($sformatf("partner skew round %0d", round));
    end
    for (int q = 0; q < PARTNERS; q++) partner_skew[q] = 0;
  endtask

  // Arbitration traces at one tile's output
  task automatic run_arbiter_traces();
    int index;
    int traces;
    logic [31:0] word;
    int tile;
    int length;
    logic [3:0] age;
    bit filter_output;
    int output_code;
    int home_tile;
    longint base;
    int expected [$];
    longint expected_cycle [$];
    mask_set_t set;
    index = 0;
    traces = 0;
    set = loaded_set;
    while (vec_arbiter[index][31:28] == KIND_START) begin
      word = vec_arbiter[index];
      age = word[27:24];
      tile = int'(word[23:20]);
      output_code = int'(word[17:16]);
      filter_output = output_code == 1;
      length = int'(word[15:0]);

      // an east or west output is seen at the slice one tile on
      home_tile = output_code == 2 ? tile + 1 : (output_code == 3 ? tile - 1 : tile);
      index++;
      if (age != loaded_set[423:420]) begin
        write_ok(REG_AGE_LIMIT, {28'b0, age});
        master_set[423:420] = age;
        load_master($sformatf("age limit %0d", age));
      end
      wait_idle(400, "before an arbitration trace");
      sync();
      base = cyc + 12;
      expected.delete();
      expected_cycle.delete();
      capture_input.delete();
      capture_cycle.delete();
      capture_on = 1'b1;
      capture_home = filter_output ? 8 + tile : home_tile;
      capture_tile = tile;
      capture_sender = -1;
      home_manual[capture_home] = 1'b1;
      while (vec_arbiter[index][31:28] inside {KIND_EVENT, KIND_CREDIT, KIND_RESULT}) begin
        word = vec_arbiter[index];
        index++;
        case (word[31:28])
          KIND_EVENT: begin
            int input_index;
            int k;
            longint at;
            input_index = int'(word[27:26]);
            k = input_index < 2 ? 2 * tile + input_index : (input_index == 2 ? 2 * (tile - 1) : 2 * (tile + 1));
            at = base + longint'(word[25:16]) - (input_index < 2 ? 3 : 5);
            for (int n = 0; n < int'(word[15:0]); n++) begin
              send_push(k, core_flit(k, solve_line({10'($urandom()), 32'($urandom())}, loaded_set,
                                                   {2'(qid), 3'(home_tile)}, filter_output), filter_output),
                        at, 1'b0, -1);
            end
          end
          KIND_CREDIT: manual_credit_at.push_back(base + longint'(word[15:0]));
          default: begin
            expected.push_back(int'(word[27:26]));
            expected_cycle.push_back(base + longint'(word[15:0]));
          end
        endcase
      end
      while (cyc < base + length + 20) sync();
      capture_on = 1'b0;
      home_manual[capture_home] = 1'b0;
      manual_credit_at.delete();
      if (capture_input != expected) begin
        fail($sformatf("arbitration trace %0d (age limit %0d): grants %p, expected %p", traces, age,
                       capture_input, expected));
      end

      // a grant leaves the output register in the next cycle
      foreach (expected_cycle[i]) begin
        if (capture_cycle[i] != expected_cycle[i] + 1) begin
          fail($sformatf("arbitration trace %0d (age limit %0d): grant %0d left in cycle +%0d, expected +%0d", traces,
                         age, i, capture_cycle[i] - base, expected_cycle[i] + 1 - base));
        end
      end
      traces++;
    end
    $display("INFO %0d arbitration traces matched the model", traces);
  endtask

  task automatic run_hash_cases();
    int cases;
    mask_set_t set;
    logic [111:0] record;
    cases = 0;
    for (int s = 0; vec_masks[11*s] !== 48'hFFFF_FFFF_FFFF && s < 5; s++) begin
      for (int m = 0; m < 10; m++) set[42*m +: 42] = vec_masks[11*s + m][41:0];
      set[423:420] = vec_masks[11*s + 10][3:0];
      load(set, $sformatf("hash set %0d", s));
      for (int i = 0; vec_hash[i][111:104] !== 8'hFF; i++) begin
        int k;
        logic [41:0] line;
        bit coherent;
        record = vec_hash[i];
        if (int'(record[111:104]) != s) continue;
        if (int'(record[103:96]) != qid) fail("hash case for another quadrant");
        k = 2 * int'(record[95:88]) + int'(record[87:84]);
        coherent = record[80];
        line = record[73:32];
        if (hash_number(line, set, 1'b0) != record[28:24] || hash_number(line, set, 1'b1) != record[20:16]) begin
          fail($sformatf("bench hash of case %0d differs from the model", i));
        end
        if (terminal_of(k / 2, coherent ? record[20:16] : record[28:24], coherent) !=
            (record[15:8] < 2 ? 8 * int'(record[15:8]) + int'(record[7:0]) : (record[15:8] == 2 ? EAST_OUT : WEST_OUT))) begin
          fail($sformatf("bench route of case %0d differs from the model", i));
        end
        sync();
        send_push(k, core_flit(k, line, coherent), cyc + 1, 1'b0, -1);
        cases++;
        wait_cycles(2);
      end
      wait_idle(400, "hash cases");
    end
    $display("INFO %0d hash cases matched the model", cases);
  endtask

  task automatic run_vectors();
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");
    set_all_drain(100);
    cpl_mode = CPL_FIXED;
    cpl_latency = 2;
    run_arbiter_traces();
    run_hash_cases();
  endtask

  // Ordering scenarios at one tile, cycle by cycle.
  task automatic run_order_scenarios();
    int index;
    int scenarios;
    logic [31:0] word;
    int tile;
    int distance;
    int length;
    int port;
    int k;
    bit stray;
    longint base;
    int want_index [$];
    int want_tag [$];
    int want_port [$];
    longint want_cycle [$];
    index = 0;
    scenarios = 0;
    while (vec_order[index][31:28] == KIND_START) begin
      word = vec_order[index];
      tile = int'(word[27:24]);
      distance = int'(word[22:20]);
      length = int'(word[15:0]);
      index++;
      wait_idle(400, "before an ordering scenario");
      sync();
      base = cyc + 6;
      stray = 1'b0;
      cpl_manual[2 * tile] = 1'b1;
      cpl_manual[2 * tile + 1] = 1'b1;
      capture_on = 1'b1;
      capture_home = tile + distance;
      capture_tile = tile;
      capture_sender = -1;
      capture_cycle.delete();
      capture_tag.delete();
      capture_index.delete();
      capture_input.delete();
      index_of.delete();
      want_index.delete();
      want_tag.delete();
      want_port.delete();
      want_cycle.delete();
      while (vec_order[index][31:28] inside {KIND_EVENT, KIND_CREDIT, KIND_RESULT}) begin
        word = vec_order[index];
        index++;
        port = int'(word[27]);
        k = 2 * tile + port;
        case (word[31:28])
          KIND_EVENT: begin
            logic [41:0] free;
            free = {1'b0, word[26:16], 20'h5A5A5, 10'h0};
            send_push(k, core_flit(k, solve_line(free, loaded_set, {2'(qid), 3'(tile + distance)}, 1'b0), 1'b0),
                      base + longint'(word[15:0]), 1'b1, send_size(k));
          end
          KIND_CREDIT: begin
            cpl_push(k, base + longint'(word[15:0]), word[19:16], 1'b1, word[26]);
            if (word[26]) stray = 1'b1;
          end
          default: begin
            want_port.push_back(port);
            want_index.push_back(int'(word[26:20]));
            want_tag.push_back(int'(word[19:16]));
            want_cycle.push_back(base + longint'(word[15:0]));
          end
        endcase
      end
      while (cyc < base + length + 10) sync();
      capture_on = 1'b0;
      cpl_manual[2 * tile] = 1'b0;
      cpl_manual[2 * tile + 1] = 1'b0;
      if (capture_index.size() != want_index.size()) begin
        fail($sformatf("ordering scenario %0d: %0d arrivals, expected %0d", scenarios, capture_index.size(),
                       want_index.size()));
      end
      for (int i = 0; i < want_index.size(); i++) begin
        if (capture_input[i] != want_port[i] || capture_index[i] != want_index[i] || capture_tag[i] != want_tag[i] ||
            capture_cycle[i] != want_cycle[i]) begin
          fail($sformatf("ordering scenario %0d arrival %0d: port %0d flit %0d tag %0d in cycle +%0d, expected port %0d flit %0d tag %0d in cycle +%0d",
                         scenarios, i, capture_input[i], capture_index[i], capture_tag[i], capture_cycle[i] - base,
                         want_port[i], want_index[i], want_tag[i], want_cycle[i] - base));
        end
      end
      for (int t = 0; t < ORDER_DEPTH; t++) begin
        if (tag_busy[2 * tile][t] || tag_busy[2 * tile + 1][t]) fail($sformatf("ordering scenario %0d leaves tag %0d in use", scenarios, t));
      end
      if (stray) expect_error_bits(32'h1 << tile, "stray completion of an ordering scenario");
      scenarios++;
    end
    $display("INFO %0d ordering scenarios matched the model", scenarios);
  endtask

  // Lines one bit apart from an outstanding line of the same source. Each
  // mask is its pivot bit alone, so most flits stay in their own tile. The
  // completion comes 60 cycles after arrival, so a held request shows as a
  // latency far above any path, including a queue at a link.
  task automatic run_neighbour_lines();
    mask_set_t set;
    longint at;
    set = '0;
    for (int m = 0; m < 10; m++) set[42*m + m] = 1'b1;
    set[423:420] = 4'd8;
    wait_idle(400, "before neighbour lines");
    load(set, "pivot masks");
    cpl_mode = CPL_FIXED;
    cpl_latency = 60;
    latency_limit = 48;
    sync();
    at = cyc + 4;
    for (int b = 0; b < 42; b++) begin
      for (int variant = 0; variant < 4; variant++) begin
        for (int k = 0; k < CORES; k++) begin
          logic [41:0] line;
          line = {10'($urandom()), 32'($urandom())};
          line[4:0] = {2'(qid), 3'(k / 2)};
          line[9:5] = {2'(qid), 3'(k / 2)};
          line[b] = variant[0];
          send_push(k, core_flit(k, line, variant[1]), at + k % 2, 1'b0, -1);
          line[b] = !variant[0];
          send_push(k, core_flit(k, line, variant[1]), at + k % 2 + (variant[1] ? 1 : 4), 1'b0, -1);
        end
        at += 14;
        while (send_size(0) > SEND_SLOTS - 8) sync();
      end
    end
    wait_idle(2000, "neighbour lines");
    latency_limit = 0;
  endtask

  function automatic int tag_of(int k, logic [41:0] line);
    for (int t = 0; t < entry_count; t++) begin
      if (tag_busy[k][t] && tag_key[k][t] == line_key(k, line)) return t;
    end
    return -1;
  endfunction

  function automatic bit cpl_pending(int k, int tag);
    for (int slot = 0; slot < CPL_SLOTS; slot++) begin
      if (cpl_slot_valid[k][slot] && !cpl_slot_stray[k][slot] && int'(cpl_slot_tag[k][slot]) == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Completes every delivered request of the sources under manual control.
  function automatic void complete_delivered(longint due);
    int count;
    for (int k = 0; k < core_count; k++) begin
      if (!cpl_manual[k]) continue;
      count = 0;
      for (int t = 0; t < entry_count; t++) begin
        if (tag_busy[k][t] && !cpl_pending(k, t)) begin
          cpl_push(k, due + count, 4'(t), 1'b0);
          count++;
        end
      end
    end
  endfunction

  // Fills every table of the block, frees one spare entry and sends each
  // other line again, so that only its own entry can hold it. The entries
  // complete 8 cycles apart, and a repeat that leaves early reaches its home
  // before the completion. Each pair of rounds sends a set of lines and then
  // its complement, and the class alternates between pairs, so every line bit
  // of every entry is compared at both values, the destination field included.
  task automatic run_entry_lines();
    logic [41:0] lines [CORES][ORDER_DEPTH];
    logic [41:0] base [CORES][ORDER_DEPTH];
    bit coherent [CORES];
    logic [41:0] line;
    logic [4:0] number;
    longint start;
    int spare;
    int tag;
    int slot;
    int guard;
    bit busy;
    for (int round = 0; round < 8; round++) begin
      wait_idle(400, "before entry lines");
      spare = (3 + 5 * round) % ORDER_DEPTH;

      // lines, with the class field steering each flit to its own tile
      for (int k = 0; k < core_count; k++) begin
        coherent[k] = (k % 2 == 1) ^ (round / 2 % 2 == 1);
        number = {2'(qid), 3'(k / 2)};
        for (int e = 0; e < entry_count; e++) begin
          if (round % 2 == 0) begin
            base[k][e] = {10'($urandom()), 32'($urandom())};
            base[k][e][13:10] = 4'(e);
          end
          line = round % 2 == 1 ? ~base[k][e] : base[k][e];
          if (coherent[k]) line[9:5] = number;
          else line[4:0] = number;
          lines[k][e] = line;
        end
      end

      // fill
      sync();
      start = cyc + 2;
      for (int k = 0; k < core_count; k++) begin
        cpl_manual[k] = 1'b1;
        for (int e = 0; e < entry_count; e++) begin
          send_push(k, core_flit(k, lines[k][e], coherent[k]), start + e, 1'b0, -1);
        end
      end
      guard = 0;
      do begin
        sync();
        busy = expect_table.size() > 0;
        for (int k = 0; k < core_count; k++) busy = busy || send_size(k) > 0;
        guard++;
        if (guard > 200) fail($sformatf("entry lines round %0d: tables never filled", round));
      end while (busy);

      // spare, repeats and completions
      sync();
      start = cyc + 2;
      for (int k = 0; k < core_count; k++) begin
        tag = tag_of(k, lines[k][spare]);
        if (tag < 0) fail($sformatf("entry lines: line of entry %0d of source %0d not delivered", spare, k));
        cpl_push(k, start, 4'(tag), 1'b1);
        slot = 0;
        for (int e = 0; e < entry_count; e++) begin
          if (e == spare) continue;
          tag = tag_of(k, lines[k][e]);
          send_push(k, core_flit(k, lines[k][e], coherent[k]), start + 2 + slot, 1'b0, -1);
          cpl_push(k, start + 8 + 8 * slot, 4'(tag), 1'b1);
          slot++;
        end
      end
      while (cyc < start + 8 + 8 * ORDER_DEPTH) sync();

      // drain
      guard = 0;
      do begin
        sync();
        complete_delivered(cyc + 1);
        busy = expect_table.size() > 0;
        for (int k = 0; k < core_count; k++) begin
          for (int t = 0; t < entry_count; t++) busy = busy || tag_busy[k][t];
        end
        guard++;
        if (guard > 300) fail($sformatf("entry lines round %0d: repeats never drained", round));
      end while (busy);
      for (int k = 0; k < core_count; k++) cpl_manual[k] = 1'b0;
    end
    $display("INFO entry lines: every entry of every table held the repeat of its line");
  endtask

  task automatic run_ordering();
    qid = 1;
    quadrant_id = 2'(qid);
    power_up();
    load(pivot_set(50, 4'd8), "first load");
    set_all_drain(100);
    run_order_scenarios();
    run_neighbour_lines();
    run_entry_lines();

    // shared lines from every source, with random completion latency
    sync();
    for (int i = 0; i < 16; i++) begin
      logic [41:0] line;
      line = solve_line({10'($urandom()), 32'($urandom())}, loaded_set, {2'(qid), 3'($urandom())}, 1'b0);
      pool_lines[i] = solve_line(line, loaded_set, {2'(qid), 3'($urandom())}, 1'b1);
    end
    cpl_mode = CPL_RANDOM;
    for (int round = 0; round < 4; round++) begin
      sync();
      cpl_latency_max = round == 2 ? 30 : 10;
      set_all_senders(MODE_POOL, round == 3 ? 100 : 60);
      send_mode[WEST_SENDER] = MODE_RANDOM;
      send_mode[EAST_SENDER] = MODE_RANDOM;
      set_all_drain(round == 1 ? 40 : 100);
      wait_cycles(500);
    end
    set_all_senders(MODE_OFF, 0);
    set_all_drain(100);
    wait_idle(1500, "ordering drain");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quadrant_id = 2'd1;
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
    master_set = '0;
    loaded_set = '0;
    window_set = '0;
    for (int q = 0; q < PARTNERS; q++) begin
      partner_edge0[q] = NEVER;
      partner_reset[q] = 1'b1;
      partner_skew[q] = 0;
    end
    for (int s = 0; s < SENDERS; s++) begin
      send_count[s] = 0;
      send_mode[s] = MODE_OFF;
      send_rate[s] = 0;
      send_seq[s] = 0;
      send_number[s] = '0;
      send_coherent[s] = 1'b0;
      send_dest[s] = '0;
      send_express_pct[s] = 0;
      sent_total[s] = 0;
      delivered_to[s] = 0;
      source_count[s] = 0;
      send_head[s] = 0;
      send_tail[s] = 0;
      for (int h = 0; h < HOMES; h++) stream_last[s][h] = -1;
    end
    for (int h = 0; h < HOMES; h++) begin
      home_pending[h] = 0;
      home_occupancy[h] = 0;
      home_last_push[h] = 0;
      home_drain_pct[h] = 100;
      home_manual[h] = 1'b0;
      home_received[h] = 0;
      last_latency[h] = -1;
    end
    for (int k = 0; k < CORES; k++) begin
      cpl_manual[k] = 1'b0;
      cpl_sent[k] = 0;
      cpl_count[k] = 0;
      for (int slot = 0; slot < CPL_SLOTS; slot++) begin
        cpl_slot_valid[k][slot] = 1'b0;
        cpl_slot_due[k][slot] = 0;
        cpl_slot_tag[k][slot] = '0;
        cpl_slot_exact[k][slot] = 1'b0;
        cpl_slot_stray[k][slot] = 1'b0;
      end
      window_old_last[k] = -1;
      window_new_first[k] = NEVER;
      for (int t = 0; t < 16; t++) begin
        tag_busy[k][t] = 1'b0;
        tag_key[k][t] = 0;
      end
    end
    for (int t = 0; t < TILES; t++) tile_count[t] = 0;
    for (int i = 0; i < 16; i++) pool_lines[i] = '0;
    express_count[0] = 0;
    express_count[1] = 0;
    foreach (vec_masks[i]) vec_masks[i] = '1;
    foreach (vec_hash[i]) vec_hash[i] = '1;
    foreach (vec_arbiter[i]) vec_arbiter[i] = '1;
    foreach (vec_order[i]) vec_order[i] = '1;

    void'($value$plusargs("test=%s", test_name));
    debug_on = $test$plusargs("debug");
    $display("INFO test %s, clock period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": begin
        max_cycles = 20000;
        run_workload();
      end
      "latency": begin
        max_cycles = 12000;
        run_latency();
      end
      "random": begin
        max_cycles = 12000;
        run_random();
      end
      "ordering": begin
        max_cycles = 12000;
        $readmemh("tb/vectors/order.hex", vec_order);
        run_ordering();
      end
      "slow_completion": begin
        max_cycles = 12000;
        run_slow_completion();
      end
      "mask_load": begin
        max_cycles = 12000;
        run_mask_load();
      end
      "core_reset": begin
        max_cycles = 12000;
        run_core_reset();
      end
      "axi_reset": begin
        max_cycles = 12000;
        run_axi_reset();
      end
      "registers": begin
        max_cycles = 12000;
        run_axi_registers();
      end
      "stray": begin
        max_cycles = 12000;
        run_stray();
      end
      "skew": begin
        max_cycles = 12000;
        run_skew();
      end
      "vectors": begin
        max_cycles = 24000;
        $readmemh("tb/vectors/hash_masks.hex", vec_masks);
        $readmemh("tb/vectors/hash_cases.hex", vec_hash);
        $readmemh("tb/vectors/arbiter.hex", vec_arbiter);
        run_vectors();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // common end checks
    wait_idle(2000, "final drain");
    check_credits_home("end of run");
    read_expect(REG_ERROR, error_expect, 32'h3FFFF);
    $display("INFO %0d flits delivered, %0d dropped by core resets, %0d cycles", delivered, dropped_by_reset, cyc);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
