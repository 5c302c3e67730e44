// ============================================================================
// xbar_inject.sv
// Injection stages I2 and I3 with the ordering table
// ============================================================================

module xbar_inject
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        tile_id,
  input  logic [1:0]                        quadrant_id,
  input  logic                              port_index,
  input  logic [MASK_COUNT*LINE_BITS-1:0]   masks,
  input  logic                              hold,
  input  logic                              head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0]              head_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              head_pop,
  input  logic                              cpl_valid,
  input  logic [TAG_BITS-1:0]               cpl_tag,
  output logic                              req_valid,
  output logic [FLIT_BITS-1:0]              req_flit,
  output logic [PORT_COUNT-1:0]             req_route,
  input  logic                              req_grant,
  output logic                              err_cpl
);

  localparam int OPCODE_BITS = SOURCE_LSB - OPCODE_LSB;
  localparam int SOURCE_BITS = TAG_LSB - SOURCE_LSB;
  localparam int UPPER_BITS  = FLIT_BITS - ADDRESS_LSB;
  localparam int LINE_OFFSET = LINE_LSB - ADDRESS_LSB;

  // buffer head
  logic [LINE_BITS-1:0]   head_line;
  logic [NUMBER_BITS-1:0] head_slice;
  logic [NUMBER_BITS-1:0] head_filter;
  logic [ORDER_DEPTH-1:0] table_match;
  logic                   forward;
  logic [ORDER_DEPTH-1:0] head_match;
  logic                   i2_clk;

  // ordering table
  logic [ORDER_DEPTH-1:0] entry_valid;
  logic [ORDER_DEPTH-1:0] free_entry;
  logic [TAG_BITS-1:0]    free_tag;
  logic                   table_full;
  logic                   stray;

  // I2 hash register
  logic                   i2_valid;
  logic [OPCODE_BITS-1:0] i2_opcode;
  logic [UPPER_BITS-1:0]  i2_upper;
  logic [NUMBER_BITS-1:0] i2_slice;
  logic [NUMBER_BITS-1:0] i2_filter;
  logic [ORDER_DEPTH-1:0] i2_match;
  logic [LINE_BITS-1:0]   i2_line;
  logic                   i2_held;
  logic                   i2_move;

  // target and route
  logic                   coherent;
  logic [NUMBER_BITS-1:0] number;
  logic [1:0]             target_quadrant;
  logic [2:0]             target_tile;
  logic                   here;
  logic [PORT_COUNT-1:0]  route_next;
  logic [FLIT_BITS-1:0]   flit_next;

  // I3 switch request register, front and back entries
  logic                   front_valid;
  logic                   front_load;
  logic                   front_clk;
  logic [PORT_COUNT-1:0]  front_route;
  logic [FLIT_BITS-1:0]   front_flit;
  logic                   back_valid;
  logic                   back_load;
  logic                   back_clk;
  logic [PORT_COUNT-1:0]  back_route;
  logic [FLIT_BITS-1:0]   back_flit;

  // ------------------------------------------------------------------------
  // Hash and compare of the buffer head
  // ------------------------------------------------------------------------
  assign head_line = head_flit[LINE_LSB +: LINE_BITS];

  xbar_hash u_hash (
    .line          (head_line),
    .masks         (masks),
    .slice_number  (head_slice),
    .filter_number (head_filter)
  );

  // The flit leaving I2 in this cycle takes the lowest free entry, so a head
  // to the same line is marked as matching that entry.
  assign forward    = i2_move && (i2_line == head_line);
  assign head_match = table_match | (free_entry & {ORDER_DEPTH{forward}});

  assign head_pop = head_valid && !hold && (!i2_valid || i2_move);

  // ------------------------------------------------------------------------
  // Ordering table
  // ------------------------------------------------------------------------
  xbar_order_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare_line  (head_line),
    .compare_match (table_match),
    .entry_valid   (entry_valid),
    .free_entry    (free_entry),
    .free_tag      (free_tag),
    .full          (table_full),
    .allocate      (i2_move),
    .allocate_line (i2_line),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .stray         (stray)
  );

  // ------------------------------------------------------------------------
  // I2 hash register
  // ------------------------------------------------------------------------
  xbar_clock_gate u_i2_clock_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  // Source, tag and destination are written in I3 and not kept here
  always_ff @(posedge i2_clk) begin
    i2_opcode <= head_flit[OPCODE_LSB +: OPCODE_BITS];
    i2_upper  <= head_flit[ADDRESS_LSB +: UPPER_BITS];
    i2_slice  <= head_slice;
    i2_filter <= head_filter;
    i2_match  <= head_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= head_pop || (i2_valid && !i2_move);
    end
  end

  assign i2_line = i2_upper[LINE_OFFSET +: LINE_BITS];

  // ------------------------------------------------------------------------
  // Hold decision
  // ------------------------------------------------------------------------
  // The match vector is read against the current valid bits, so an entry
  // that completed after the compare no longer holds. The I3 ready is the
  // registered back-entry flag and ignores a grant in the same cycle.
  assign i2_held = |(i2_match & entry_valid);
  assign i2_move = i2_valid && !back_valid && !i2_held && !table_full;

  // ------------------------------------------------------------------------
  // Target and route
  // ------------------------------------------------------------------------
  assign coherent        = i2_opcode[COHERENT_BIT - OPCODE_LSB];
  assign number          = coherent ? i2_filter : i2_slice;
  assign target_quadrant = number[4:3];
  assign target_tile     = number[2:0];
  assign here            = (target_quadrant == quadrant_id) && (target_tile == tile_id);

  assign route_next[PORT_EAST]   = (target_quadrant > quadrant_id) || ((target_quadrant == quadrant_id) && (target_tile > tile_id));
  assign route_next[PORT_WEST]   = (target_quadrant < quadrant_id) || ((target_quadrant == quadrant_id) && (target_tile < tile_id));
  assign route_next[PORT_SLICE]  = here && !coherent;
  assign route_next[PORT_FILTER] = here && coherent;

  // flit fields
  assign flit_next[OPCODE_LSB +: OPCODE_BITS]  = i2_opcode;
  assign flit_next[SOURCE_LSB +: SOURCE_BITS]  = {quadrant_id, tile_id, port_index};
  assign flit_next[TAG_LSB +: TAG_BITS]        = free_tag;
  assign flit_next[DEST_CLASS_BIT]             = coherent;
  assign flit_next[DEST_TILE_LSB +: 3]         = target_tile;
  assign flit_next[DEST_QUAD_LSB +: 2]         = target_quadrant;
  assign flit_next[ADDRESS_LSB +: UPPER_BITS]  = i2_upper;

  // ------------------------------------------------------------------------
  // I3 switch request register
  // ------------------------------------------------------------------------
  // The front entry is the head seen by the switch. A grant moves the back
  // entry forward, and a flit from I2 goes to the front entry if it is free
  // or granted.
  assign front_load = (i2_move && (!front_valid || req_grant)) || (req_grant && back_valid);
  assign back_load  = i2_move && front_valid && !req_grant;

  xbar_clock_gate u_front_clock_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  xbar_clock_gate u_back_clock_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front_flit <= back_valid ? back_flit : flit_next;
  end

  always_ff @(posedge back_clk) begin
    back_flit <= flit_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
      front_route <= '0;
      back_route  <= '0;
    end else begin
      front_valid <= i2_move || back_valid || (front_valid && !req_grant);
      back_valid  <= !req_grant && (back_valid || (i2_move && front_valid));
      if (front_load) begin
        front_route <= back_valid ? back_route : route_next;
      end
      if (back_load) begin
        back_route <= route_next;
      end
    end
  end

  assign req_valid = front_valid;
  assign req_flit  = front_flit;
  assign req_route = front_route;

  // ------------------------------------------------------------------------
  // Stray completion
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_cpl <= 1'b0;
    end else begin
      err_cpl <= stray;
    end
  end

endmodule
