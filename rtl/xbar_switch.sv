// ============================================================================
// xbar_switch.sv
// Four-output switch with credits and output registers
// ============================================================================

module xbar_switch
  import xbar_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [AGE_BITS-1:0]                  age_limit_next,

  // input heads: core port 0, core port 1, west, east
  input  logic [3:0]                           in_valid,
  input  logic [3:0][FLIT_BITS-1:0]            in_flit,
  input  logic [3:0][PORT_COUNT-1:0]           in_route,
  output logic [3:0]                           in_pop,

  // outputs, by PORT_* index
  output logic [PORT_COUNT-1:0]                out_valid,
  output logic [PORT_COUNT-1:0][FLIT_BITS-1:0] out_flit,
  input  logic [PORT_COUNT-1:0]                out_credit
);

  localparam int INPUTS        = 4;
  localparam int QUARTERS      = 4;
  localparam int QUARTER_BITS  = FLIT_BITS / QUARTERS;

  logic [PORT_COUNT-1:0][INPUTS-1:0] grant;

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  for (genvar o = 0; o < PORT_COUNT; o++) begin : g_output
    // Inputs that may use this output; a flit never turns back
    localparam logic [INPUTS-1:0] USERS = (o == PORT_EAST) ? 4'b0111 :
                                          (o == PORT_WEST) ? 4'b1011 :
                                                             4'b1111;

    logic [INPUTS-1:0]                request;
    logic                             active;
    logic [QUARTERS-1:0][INPUTS-1:0]  select;
    logic [CREDIT_BITS-1:0]           credits;
    logic                             ready;
    logic [FLIT_BITS-1:0]             flit_next;
    logic                             flit_clk;
    logic                             valid;
    logic [FLIT_BITS-1:0]             flit;

    // requests
    for (genvar i = 0; i < INPUTS; i++) begin : g_request
      assign request[i] = in_valid[i] && in_route[i][o];
    end

    // credit count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= '0;
      end else if (out_credit[o] && !active) begin
        credits <= credits + 1'b1;
      end else if (!out_credit[o] && active) begin
        credits <= credits - 1'b1;
      end
    end

    assign ready = credits != '0;

    // arbitration
    xbar_arbiter #(
      .INPUTS     (INPUTS),
      .QUARTERS   (QUARTERS),
      .INPUT_MASK (USERS)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .age_limit_next (age_limit_next),
      .ready          (ready),
      .request        (request),
      .active         (active),
      .grant          (grant[o]),
      .select         (select)
    );

    // traversal, one multiplexer for each quarter
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      logic [INPUTS-1:0][QUARTER_BITS-1:0] term;
      logic [QUARTER_BITS-1:0]             part;

      for (genvar i = 0; i < INPUTS; i++) begin : g_term
        if (USERS[i]) begin : g_used
          assign term[i] = in_flit[i][q*QUARTER_BITS +: QUARTER_BITS] & {QUARTER_BITS{select[q][i]}};
        end else begin : g_unused
          assign term[i] = '0;
        end
      end

      always_comb begin
        part = '0;
        for (int i = 0; i < INPUTS; i++) begin
          part = part | term[i];
        end
      end

      assign flit_next[q*QUARTER_BITS +: QUARTER_BITS] = part;
    end

    // output register
    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= flit_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= active;
      end
    end

    assign out_valid[o] = valid;
    assign out_flit[o]  = flit;
  end

  // ------------------------------------------------------------------------
  // Pops
  // ------------------------------------------------------------------------
  always_comb begin
    in_pop = '0;
    for (int o = 0; o < PORT_COUNT; o++) begin
      in_pop = in_pop | grant[o];
    end
  end

endmodule
