// ============================================================================
// xbar_order_table.sv
// Per-source ordering table of outstanding lines
// ============================================================================

module xbar_order_table
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // compare
  input  logic [LINE_BITS-1:0]   compare_line,
  output logic [ORDER_DEPTH-1:0] compare_match,

  // state at the start of the cycle
  output logic [ORDER_DEPTH-1:0] entry_valid,
  output logic [ORDER_DEPTH-1:0] free_entry,
  output logic [TAG_BITS-1:0]    free_tag,
  output logic                   full,

  // allocation
  input  logic                   allocate,
  input  logic [LINE_BITS-1:0]   allocate_line,

  // completion
  input  logic                   cpl_valid,
  input  logic [TAG_BITS-1:0]    cpl_tag,
  output logic                   stray
);

  logic [ORDER_DEPTH-1:0] set;
  logic [ORDER_DEPTH-1:0] clear;

  // ------------------------------------------------------------------------
  // Lowest free entry
  // ------------------------------------------------------------------------
  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_free
    localparam logic [ORDER_DEPTH-1:0] BELOW = ORDER_DEPTH'((1 << e) - 1);

    assign free_entry[e] = !entry_valid[e] && ((entry_valid & BELOW) == BELOW);
  end

  always_comb begin
    free_tag = '0;
    for (int e = 0; e < ORDER_DEPTH; e++) begin
      free_tag = free_tag | (TAG_BITS'(e) & {TAG_BITS{free_entry[e]}});
    end
  end

  assign full = &entry_valid;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] line;

    assign set[e]   = allocate && free_entry[e];
    assign clear[e] = cpl_valid && (cpl_tag == TAG_BITS'(e));

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (set[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= allocate_line;
    end

    assign compare_match[e] = entry_valid[e] && (line == compare_line);
  end

  // Set wins over clear, so that a stray completion to the entry allocated
  // in the same cycle leaves it valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~clear) | set;
    end
  end

  // ------------------------------------------------------------------------
  // Stray completion
  // ------------------------------------------------------------------------
  // A tag of ORDER_DEPTH or more decodes to no entry and counts as stray
  assign stray = cpl_valid && !(|(clear & entry_valid));

endmodule
