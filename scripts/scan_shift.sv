// ============================================================================
// scan_shift.sv
// Shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift;

  localparam int MAX_CHAINS = 64;
  localparam int MARGIN     = 200;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b1;
  logic [`CHAINS-1:0]    scan_in = '0;
  logic [`CHAINS-1:0]    scan_out;

  int                    length [MAX_CHAINS];
  logic                  inverts [MAX_CHAINS];
  logic [31:0]           source [MAX_CHAINS];
  logic [0:65535]        sent [MAX_CHAINS];
  int                    wrong [MAX_CHAINS];
  int                    longest = 0;
  int                    failures = 0;
  int                    checked = 0;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
`ifdef TOP_LEVEL
  logic aclk = 1'b0;

  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .aclk     (aclk),
    .aresetn  (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always @(clk) begin
    aclk = clk;
  end
`else
  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected lengths and inversions
  // --------------------------------------------------------------------------
  // The table at the head of the chain report gives each chain as
  // "chain clock length inversion", up to the first blank line.
  task automatic read_chains(input string file_name);
    int    handle;
    int    fields;
    int    chain;
    int    chain_length;
    string line;
    string clock_name;
    string parity;
    int    seen [MAX_CHAINS];

    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", file_name);
      $finish;
    end
    void'($fgets(line, handle));
    for (int k = 0; k < MAX_CHAINS; k++) begin
      seen[k] = 0;
    end
    while ($fgets(line, handle) > 0 && line.len() > 1) begin
      fields = $sscanf(line, "%d %s %d %s", chain, clock_name, chain_length, parity);
      if (fields != 4 || chain < 0 || chain >= `CHAINS || !(parity == "odd" || parity == "even")) begin
        $display("SCAN SHIFT FAIL: unreadable chain line '%s'", line);
        failures++;
        continue;
      end
      if ((chain_length % 2 == 1) != (parity == "odd")) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d does not match parity %s", chain, chain_length, parity);
        failures++;
      end
      length[chain]  = chain_length;
      inverts[chain] = parity == "odd";
      seen[chain]++;
    end
    $fclose(handle);
    for (int k = 0; k < `CHAINS; k++) begin
      if (seen[k] != 1) begin
        $display("SCAN SHIFT FAIL: chain %0d listed %0d times", k, seen[k]);
        failures++;
        length[k] = 0;
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each chain takes its own pseudo-random sequence. The bit driven ahead of
  // edge n must appear at scan_out after edge n + length - 1, inverted once
  // for each flop.
  initial begin
    string chain_file;
    logic  expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    read_chains(chain_file);
    if (failures != 0 || longest == 0 || longest + MARGIN > 65536) begin
      $display("SCAN SHIFT FAIL: no usable chain table");
      $finish;
    end

    for (int k = 0; k < `CHAINS; k++) begin
      source[k] = 32'h1234_5678 ^ (k * 32'h9E37_79B9);
      wrong[k]  = 0;
    end

    for (int edge_index = 0; edge_index < longest + MARGIN; edge_index++) begin
      @(negedge clk);
      for (int k = 0; k < `CHAINS; k++) begin
        if (length[k] > 0 && edge_index >= length[k] && edge_index < length[k] + MARGIN) begin
          expected = sent[k][edge_index - length[k]] ^ inverts[k];
          checked++;
          if (scan_out[k] !== expected) begin
            if (failures < 20) begin
              $display("FAIL chain %0d before edge %0d: scan_out %b, expected %b", k, edge_index, scan_out[k], expected);
            end
            failures++;
            wrong[k]++;
          end
        end
        source[k] = {source[k][30:0], source[k][31] ^ source[k][21] ^ source[k][1] ^ source[k][0]};
        scan_in[k] = source[k][0];
        sent[k][edge_index] = source[k][0];
      end
    end

    for (int k = 0; k < `CHAINS; k++) begin
      $display("chain %0d length %0d inversion %0s, %0d of %0d bits wrong", k, length[k],
               inverts[k] ? "odd" : "even", wrong[k], MARGIN);
    end
    if (failures == 0 && checked == `CHAINS * MARGIN) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", `CHAINS, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", failures, checked);
    end
    $finish;
  end

endmodule
