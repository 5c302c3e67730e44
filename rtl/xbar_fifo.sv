// ============================================================================
// xbar_fifo.sv
// Credit-returning receive FIFO of the link ends
// ============================================================================

module xbar_fifo
  import xbar_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int WIDTH = FLIT_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             credit_enable,

  // write side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_credit,

  // head
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  localparam int                   OWED_BITS    = 4;
  localparam logic [DEPTH-1:0]     FIRST_SLOT   = DEPTH'(1);
  localparam logic [OWED_BITS-1:0] INITIAL_OWED = OWED_BITS'(DEPTH);

  logic                        write;
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            read_slot;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;
  logic [OWED_BITS-1:0]        owed;
  logic                        owed_waiting;
  logic                        credit_next;

  // A flit that arrives while the logic is in reset is ignored
  assign write = in_valid && rst_n;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign slot_data[e] = data & {WIDTH{read_slot[e]}};
  end

  // ------------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------------
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | slot_data[e];
    end
  end

  assign head_valid = |(occupied & read_slot);

  // ------------------------------------------------------------------------
  // Pointers and occupancy
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= FIRST_SLOT;
      read_slot  <= FIRST_SLOT;
      occupied   <= '0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (head_pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      occupied <= (occupied & ~(read_slot & {DEPTH{head_pop}})) | (write_slot & {DEPTH{write}});
    end
  end

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  // Owed starts at the depth, so the initial credits leave one per cycle
  // once credit_enable rises. A pop that meets an owed credit is credited a
  // cycle later, since the wire carries one credit per cycle. The pop comes
  // late in the cycle, so it only selects between precomputed counts.
  assign owed_waiting = owed != '0;
  assign credit_next  = credit_enable && (owed_waiting || head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= INITIAL_OWED;
      in_credit <= 1'b0;
    end else begin
      in_credit <= credit_next;
      if (credit_enable && owed_waiting && !head_pop) begin
        owed <= owed - 1'b1;
      end else if (!credit_enable && head_pop) begin
        owed <= owed + 1'b1;
      end
    end
  end

endmodule
