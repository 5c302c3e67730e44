// ============================================================================
// xbar_axi_regs.sv
// AXI4-Lite register block and master mask copy
// ============================================================================

module xbar_axi_regs
  import xbar_pkg::*;
#(
  parameter int ERROR_BITS = 18
) (
  input  logic                     aclk,
  input  logic                     aresetn,
  input  logic                     scan_en,
  output logic                     axi_reset_n,

  // AXI4-Lite slave
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [11:0]              s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // mask load, levels
  output logic [MASK_SET_BITS-1:0] masks,
  output logic                     load_request,
  input  logic                     load_acknowledge,
  input  logic                     load_active,

  // error events from the core domain, two clk cycles or longer
  input  logic [ERROR_BITS-1:0]    error_event
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam int          HIGH_BITS   = LINE_BITS - 32;

  typedef enum logic [2:0] {
    REG_NONE,
    REG_CONTROL,
    REG_STATUS,
    REG_AGE_LIMIT,
    REG_ERROR,
    REG_MASK_LOW,
    REG_MASK_HIGH
  } register_t;

  logic [MASK_COUNT-1:0][LINE_BITS-1:0] mask;
  logic [AGE_BITS-1:0]    age_limit;
  logic [ERROR_BITS-1:0]  error;
  logic                   busy;

  logic                   aw_held;
  logic                   w_held;
  logic [11:0]            held_address;
  logic [31:0]            held_data;
  logic [3:0]             held_strobe;
  logic                   aw_take;
  logic                   w_take;
  logic                   write_go;
  logic                   aw_held_next;
  logic                   w_held_next;
  logic                   bvalid_next;
  logic [11:0]            write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  register_t              write_register;
  logic [3:0]             write_index;
  logic                   write_load;
  logic                   write_blocked;
  logic                   write_error;
  logic                   write_enable;
  logic [ERROR_BITS-1:0]  error_clear;

  logic                   ar_take;
  logic                   rvalid_next;
  register_t              read_register;
  logic [3:0]             read_index;
  logic [LINE_BITS-1:0]   read_mask;
  logic [31:0]            read_value;

  xbar_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (aclk),
    .rst_n     (aresetn),
    .rst_n_out (axi_reset_n)
  );

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------
  // Masks sit at 0x100 (slice) and 0x140 (filter), eight bytes apart, low
  // word first. Addresses that are not word aligned are not listed.
  function automatic register_t decode(input logic [11:0] address);
    register_t found;
    found = REG_NONE;
    if (address == 12'h000) begin
      found = REG_CONTROL;
    end else if (address == 12'h004) begin
      found = REG_STATUS;
    end else if (address == 12'h008) begin
      found = REG_AGE_LIMIT;
    end else if (address == 12'h00C) begin
      found = REG_ERROR;
    end else if ((address[11:7] == 5'b00010) && (address[5:3] < 3'd5) && (address[1:0] == 2'b00)) begin
      if (address[2]) begin
        found = REG_MASK_HIGH;
      end else begin
        found = REG_MASK_LOW;
      end
    end
    return found;
  endfunction

  function automatic logic [3:0] mask_index(input logic [3:0] offset);
    return offset[3] ? 4'd5 + {1'b0, offset[2:0]} : {1'b0, offset[2:0]};
  endfunction

  assign busy = load_request || load_acknowledge || load_active;

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------
  // The ready outputs are registers, because a path from valid to ready
  // would not fit the port budgets. Both are high while nothing is held or
  // waiting, so an address and data that arrive together are taken in the
  // same cycle, and one that arrives first is held until the other comes.
  assign aw_take  = s_axi_awvalid && s_axi_awready;
  assign w_take   = s_axi_wvalid && s_axi_wready;
  assign write_go = (aw_held || aw_take) && (w_held || w_take);

  assign aw_held_next = !write_go && (aw_held || aw_take);
  assign w_held_next  = !write_go && (w_held || w_take);
  assign bvalid_next  = write_go || (s_axi_bvalid && !s_axi_bready);

  assign write_address  = aw_held ? held_address : s_axi_awaddr;
  assign write_data     = w_held ? held_data : s_axi_wdata;
  assign write_strobe   = w_held ? held_strobe : s_axi_wstrb;
  assign write_register = decode(write_address);
  assign write_index    = mask_index(write_address[6:3]);

  assign write_load    = (write_register == REG_CONTROL) && write_strobe[0] && write_data[0];
  assign write_blocked = busy && (write_load || (write_register == REG_AGE_LIMIT) || (write_register == REG_MASK_LOW) || (write_register == REG_MASK_HIGH));
  assign write_error   = (write_register == REG_NONE) || write_blocked;
  assign write_enable  = write_go && !write_error;

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready  <= !w_held_next && !bvalid_next;
      s_axi_bvalid  <= bvalid_next;
      if (write_go) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      held_address <= s_axi_awaddr;
    end
    if (w_take) begin
      held_data   <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------
  assign ar_take       = s_axi_arvalid && s_axi_arready;
  assign rvalid_next   = ar_take || (s_axi_rvalid && !s_axi_rready);
  assign read_register = decode(s_axi_araddr);
  assign read_index    = mask_index(s_axi_araddr[6:3]);

  assign read_mask = mask[read_index];

  always_comb begin
    read_value = '0;
    case (read_register)
      REG_STATUS: begin
        read_value[0] = busy;
      end
      REG_AGE_LIMIT: begin
        read_value[AGE_BITS-1:0] = age_limit;
      end
      REG_ERROR: begin
        read_value[ERROR_BITS-1:0] = error;
      end
      REG_MASK_LOW: begin
        read_value = read_mask[31:0];
      end
      REG_MASK_HIGH: begin
        read_value[HIGH_BITS-1:0] = read_mask[LINE_BITS-1:32];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // A read taken with a write returns the value from before the write
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (ar_take) begin
        s_axi_rresp <= (read_register == REG_NONE) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      s_axi_rdata <= read_value;
    end
  end

  // ------------------------------------------------------------------------
  // Control, age limit and errors
  // ------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      load_request <= 1'b0;
    end else if (load_acknowledge) begin
      load_request <= 1'b0;
    end else if (write_enable && write_load) begin
      load_request <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      age_limit <= AGE_LIMIT_RESET;
    end else if (write_enable && (write_register == REG_AGE_LIMIT) && write_strobe[0]) begin
      age_limit <= write_data[AGE_BITS-1:0];
    end
  end

  // An event in the cycle of a clearing write sets the bit again
  always_comb begin
    for (int i = 0; i < ERROR_BITS; i++) begin
      error_clear[i] = write_enable && (write_register == REG_ERROR) && write_strobe[i/8] && write_data[i];
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_event;
    end
  end

  // ------------------------------------------------------------------------
  // Masks
  // ------------------------------------------------------------------------
  // Each mask has its own clock gate, open during reset so that the
  // synchronous reset takes effect.
  for (genvar m = 0; m < MASK_COUNT; m++) begin : g_mask
    logic                 mask_clk;
    logic                 mask_write;
    logic [LINE_BITS-1:0] value;

    assign mask_write = write_enable && (write_index == 4'(m)) && ((write_register == REG_MASK_LOW) || (write_register == REG_MASK_HIGH));

    xbar_clock_gate u_clock_gate (
      .clk         (aclk),
      .enable      (mask_write || !axi_reset_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!axi_reset_n) begin
        value <= '0;
      end else if (write_register == REG_MASK_LOW) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            value[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end else begin
        if (write_strobe[0]) begin
          value[39:32] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          value[LINE_BITS-1:40] <= write_data[HIGH_BITS-1:8];
        end
      end
    end

    assign mask[m]                         = value;
    assign masks[m*LINE_BITS +: LINE_BITS] = value;
  end

  assign masks[AGE_LIMIT_LSB +: AGE_BITS] = age_limit;

endmodule
