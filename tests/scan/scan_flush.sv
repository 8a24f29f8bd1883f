// Shifts two patterns through every scan chain and checks what comes out.
module scan_flush #(
  parameter int CHAINS = 2,
  parameter int LIMIT = 4096,     // longest chain accepted
  parameter int FLOPS = 0         // scan flops in the netlist, 0 skips the count
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int MARGIN = 64;
  localparam int PASS = LIMIT + MARGIN;
  localparam realtime HALF_PERIOD = 5ns;

  // STIMULUS
  // Every chain and pass gets its own LFSR seed, so a swapped or shorted
  // chain shows as a mismatch and no lag but the true one fits.
  bit pattern [2][CHAINS][PASS];
  logic observed [CHAINS][2 * PASS];
  int first_known [CHAINS];
  int second_start;
  int edges;

  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic bit stimulus(int chain, int edge_index);
    if (edge_index < second_start) begin
      return pattern[0][chain][edge_index];
    end
    return pattern[1][chain][edge_index - second_start];
  endfunction

  initial begin
    bit [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int pass = 0; pass < 2; pass++) begin
        state = 16'hace1 ^ 16'(chain * 16'h0f13) ^ 16'(pass * 16'h5a5a);
        for (int index = 0; index < PASS; index++) begin
          pattern[pass][chain][index] = state[0];
          state = lfsr_step(state);
        end
      end
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, away from
  // the rising edge that shifts. The first pass ends once every chain has
  // given MARGIN known bits, and the second runs the longest chain plus MARGIN.
  task automatic shift(int count);
    for (int step = 0; step < count; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, edges);
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edges] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edges;
        end
      end
      edges++;
    end
  endtask

  function automatic bit first_pass_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 || edges < first_known[chain] + MARGIN) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    scan_clk = 1'b0;
    done = 1'b0;
    edges = 0;
    second_start = PASS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end
    #1;
    while (edges < PASS && !first_pass_done()) begin
      shift(1);
    end
    second_start = edges;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] > longest) longest = first_known[chain];
    end
    shift(longest + 1 + MARGIN);
    check();
    done = 1'b1;
  end

  // CHECK
  // The chains start unknown, so the first known bit at scan_out marks the
  // length. The first pass must then agree with its own pattern at that
  // length and one polarity, and the second pass must match exactly.
  task automatic check();
    int failures = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      bit inverted;
      int mismatches = 0;
      int first_mismatch = -1;
      length = first_known[chain];
      if (length < 0 || length + MARGIN > second_start) begin
        $error("scan: chain %0d gave no known bit within %0d shifts", chain, LIMIT);
        failures++;
        continue;
      end
      inverted = observed[chain][length] ^ stimulus(chain, 0);
      for (int edge_index = length; edge_index < edges; edge_index++) begin
        logic expected;
        expected = stimulus(chain, edge_index - length) ^ inverted;
        if (observed[chain][edge_index] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = edge_index;
        end
      end
      // Each stage takes SI and gives QN, so an odd chain inverts
      length++;
      if (mismatches != 0) begin
        $error("scan: chain %0d of length %0d: %0d bits differ, first at shift %0d (%s pass)",
               chain, length, mismatches, first_mismatch, first_mismatch < second_start ? "first" : "second");
        failures++;
      end else if (inverted != length[0]) begin
        $error("scan: chain %0d of length %0d is %s, which %0d inverting stages cannot give",
               chain, length, inverted ? "inverted" : "not inverted", length);
        failures++;
      end else begin
        $display("scan: chain %0d length %0d %s", chain, length, inverted ? "inverted" : "not inverted");
      end
      total += length;
    end
    if (FLOPS != 0 && failures == 0 && total != FLOPS) begin
      $error("scan: chains hold %0d flops, the netlist has %0d scan flops", total, FLOPS);
      failures++;
    end
    if (failures == 0) begin
      $display("scan: %0d chains, %0d flops", CHAINS, total);
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains failed", failures);
    end
  endtask

endmodule
