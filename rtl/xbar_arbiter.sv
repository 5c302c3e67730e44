// ============================================================================
// xbar_arbiter.sv
// Round-robin output arbiter with age limit
// ============================================================================

module xbar_arbiter
  import xbar_pkg::*;
#(
  parameter int                INPUTS     = 4,
  parameter int                QUARTERS   = 4,
  parameter logic [INPUTS-1:0] INPUT_MASK = '1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [AGE_BITS-1:0]              age_limit_next,
  input  logic                             ready,
  input  logic [INPUTS-1:0]                request,
  output logic                             active,
  output logic [INPUTS-1:0]                grant,
  output logic [QUARTERS-1:0][INPUTS-1:0]  select
);

  logic [INPUTS-1:0] live;
  logic [INPUTS-1:0] old;
  logic              any_old;
  logic [INPUTS-1:0] compete;
  logic [INPUTS-1:0] pointer;

  // ------------------------------------------------------------------------
  // First competing input at or after the one-hot pointer, wrapping
  // ------------------------------------------------------------------------
  function automatic logic [INPUTS-1:0] pick(
    input logic [INPUTS-1:0] candidates,
    input logic [INPUTS-1:0] start
  );
    logic [INPUTS-1:0] chosen;
    logic              first;
    logic              clear;
    chosen = '0;
    for (int i = 0; i < INPUTS; i++) begin
      first = 1'b0;
      for (int p = 0; p < INPUTS; p++) begin
        clear = 1'b1;
        for (int d = 0; d < (i - p + INPUTS) % INPUTS; d++) begin
          clear = clear & !candidates[(p + d) % INPUTS];
        end
        first = first | (start[p] & clear);
      end
      chosen[i] = candidates[i] & first;
    end
    return chosen;
  endfunction

  // ------------------------------------------------------------------------
  // Wait counters
  // ------------------------------------------------------------------------
  assign live = request & INPUT_MASK;

  // The old flags are registered. Each is compared in advance for the three
  // outcomes of this cycle, against the age limit of the next cycle, and the
  // late grant only picks one.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    if (INPUT_MASK[i]) begin : g_wait
      logic [AGE_BITS-1:0] waited;
      logic [AGE_BITS-1:0] waited_more;
      logic                old_granted;
      logic                old_waiting;
      logic                old_idle;
      logic                old_flag;

      assign waited_more = (waited == '1) ? waited : waited + 1'b1;
      assign old_granted = age_limit_next == '0;
      assign old_waiting = waited_more >= age_limit_next;
      assign old_idle    = waited >= age_limit_next;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waited   <= '0;
          old_flag <= 1'b0;
        end else if (grant[i]) begin
          waited   <= '0;
          old_flag <= old_granted;
        end else if (live[i]) begin
          waited   <= waited_more;
          old_flag <= old_waiting;
        end else begin
          old_flag <= old_idle;
        end
      end

      assign old[i] = old_flag;
    end else begin : g_unused
      assign old[i] = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Competition
  // ------------------------------------------------------------------------
  assign any_old = |(live & old);
  assign compete = live & (old | {INPUTS{!any_old}}) & {INPUTS{ready}};
  assign active  = ready && (live != '0);

  assign grant = pick(compete, pointer);

  // ------------------------------------------------------------------------
  // Pointer
  // ------------------------------------------------------------------------
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= INPUTS'(1);
    end else if (active) begin
      pointer <= {grant[INPUTS-2:0], grant[INPUTS-1]};
    end
  end

  // ------------------------------------------------------------------------
  // Quarter selects
  // ------------------------------------------------------------------------
  // Each quarter of the flit has its own pointer copy and pick, so that no
  // select net drives more than a quarter of the data multiplexer. The copies
  // are kept, like the pointer above, because synthesis would otherwise
  // merge them into one.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    logic [INPUTS-1:0] pointer_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_copy <= INPUTS'(1);
      end else if (active) begin
        pointer_copy <= {grant[INPUTS-2:0], grant[INPUTS-1]};
      end
    end

    assign select[q] = pick(compete, pointer_copy);
  end

endmodule
