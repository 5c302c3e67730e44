// ============================================================================
// xbar_input_buffer.sv
// Five-entry input FIFO with credit return
// ============================================================================

module xbar_input_buffer
  import xbar_pkg::*;
#(
  parameter  int ROUTE_BITS  = PORT_COUNT,
  localparam int ROUTE_WIDTH = (ROUTE_BITS > 0) ? ROUTE_BITS : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   credit_enable,

  // port side
  input  logic                   in_valid,
  input  logic [FLIT_BITS-1:0]   in_flit,
  input  logic [ROUTE_WIDTH-1:0] in_route,
  input  logic                   in_drop,
  output logic                   in_credit,
  output logic                   dropped,

  // head
  output logic                   head_valid,
  output logic [FLIT_BITS-1:0]   head_flit,
  output logic [ROUTE_WIDTH-1:0] head_route,
  input  logic                   head_pop
);

  localparam logic [BUFFER_DEPTH-1:0] FIRST_SLOT   = BUFFER_DEPTH'(1);
  localparam logic [2:0]              INITIAL_OWED = 3'(BUFFER_DEPTH);

  logic [BUFFER_DEPTH-1:0]                  write_slot;
  logic [BUFFER_DEPTH-1:0]                  read_slot;
  logic [BUFFER_DEPTH-1:0]                  next_slot;
  logic [BUFFER_DEPTH-1:0]                  occupied;
  logic [BUFFER_DEPTH-1:0][FLIT_BITS-1:0]   slot_flit;
  logic [BUFFER_DEPTH-1:0]                  entry_clk;
  logic                                     accept;
  logic                                     next_stored;
  logic                                     next_written;
  logic [2:0]                               owed;
  logic [2:0]                               owed_base;
  logic                                     credit_base;
  logic                                     credit_next;

  assign accept    = in_valid && !in_drop;
  assign next_slot = {read_slot[BUFFER_DEPTH-2:0], read_slot[BUFFER_DEPTH-1]};

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  // An entry is written whenever a flit arrives at its slot, dropped or not,
  // so that the gate enable stays clear of the route decode. The slot is free
  // because the sender held a credit for it.
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic [FLIT_BITS-1:0] flit;

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      flit <= in_flit;
    end

    assign slot_flit[e] = flit & {FLIT_BITS{read_slot[e]}};
  end

  always_comb begin
    head_flit = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      head_flit = head_flit | slot_flit[e];
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and occupancy
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= FIRST_SLOT;
      read_slot  <= FIRST_SLOT;
      occupied   <= '0;
      dropped    <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= {write_slot[BUFFER_DEPTH-2:0], write_slot[BUFFER_DEPTH-1]};
      end
      if (head_pop) begin
        read_slot <= next_slot;
      end
      occupied <= (occupied & ~(read_slot & {BUFFER_DEPTH{head_pop}})) | (write_slot & {BUFFER_DEPTH{accept}});
      dropped  <= in_valid && in_drop;
    end
  end

  // ------------------------------------------------------------------------
  // Head state
  // ------------------------------------------------------------------------
  // Valid and route of the head are kept in their own registers, so that the
  // arbiters start from flops. The pop arrives late and only selects between
  // the head after a pop and the head without one.
  assign next_stored  = |(occupied & next_slot);
  assign next_written = accept && (write_slot == next_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= next_stored || next_written;
    end else begin
      head_valid <= head_valid || accept;
    end
  end

  if (ROUTE_BITS > 0) begin : g_route
    logic [BUFFER_DEPTH-1:0][ROUTE_BITS-1:0] slot_route;
    logic [ROUTE_BITS-1:0]                   stored_route;
    logic [ROUTE_BITS-1:0]                   popped_route;
    logic [ROUTE_BITS-1:0]                   kept_route;

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_slot
      logic [ROUTE_BITS-1:0] route;

      always_ff @(posedge entry_clk[e]) begin
        route <= in_route;
      end

      assign slot_route[e] = route & {ROUTE_BITS{next_slot[e]}};
    end

    always_comb begin
      stored_route = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        stored_route = stored_route | slot_route[e];
      end
    end

    assign popped_route = next_stored ? stored_route : in_route;
    assign kept_route   = head_valid ? head_route : in_route;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_route <= '0;
      end else if (head_pop) begin
        head_route <= popped_route;
      end else begin
        head_route <= kept_route;
      end
    end
  end else begin : g_no_route
    assign head_route = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  // Owed counts freed entries not yet credited, starting with the whole
  // buffer. A pop or a drop that meets the initial credits, or a pop and a
  // drop in one cycle, is credited in a later cycle because the credit wire
  // carries one per cycle. No pop comes before the credits start.
  assign owed_base   = owed + {2'b00, dropped};
  assign credit_base = credit_enable && (owed_base != 3'd0);
  assign credit_next = credit_base || head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= INITIAL_OWED;
      in_credit <= 1'b0;
    end else begin
      if (head_pop) begin
        owed <= owed_base;
      end else begin
        owed <= owed_base - {2'b00, credit_base};
      end
      in_credit <= credit_next;
    end
  end

endmodule
