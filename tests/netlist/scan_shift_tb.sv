// Shifts a known pattern through every scan chain of the slice netlist and compares each scan output.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_HALF = 5.0;         // 100 MHz on both clock ports
  localparam int HEADER = 8;                // chain number, so that swapped chains differ

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[c])
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    return longest;
  endfunction

  // The longest chain is filled and then flushed once more, header included.
  localparam int EDGES = HEADER + 2 * max_length();

  logic shift_clk = 1'b0;
  always #(SHIFT_HALF) shift_clk = ~shift_clk;

  // DUT
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [10:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic core_rst_n = 1'b1;
  logic ingress_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kbd_slice dut (
    .core_clk(shift_clk),
    .ingress_clk(shift_clk),
    .*
  );

  // PATTERN
  // The chain number, then 0011 repeated from a phase of its own: both values and both
  // transitions at every flop, and neighbouring chains out of step.
  function automatic logic pattern_bit(input int chain, input int edge_index);
    if (edge_index < HEADER)
      return 1'((chain >> (HEADER - 1 - edge_index)) & 1);
    return 1'(((edge_index - HEADER + chain) % 4) >= 2);
  endfunction

  // COMPARE
  // The bit driven before edge e leaves the chain after edge e + length - 1.
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  task automatic compare(input int edge_index);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] == 0 || edge_index < CHAIN_LENGTH[c] - 1)
        continue;
      expected = pattern_bit(c, edge_index - CHAIN_LENGTH[c] + 1) ^ CHAIN_INVERTS[c];
      compared[c]++;
      if (scan_out[c] !== expected) begin
        if (wrong[c] == 0)
          first_wrong[c] = edge_index;
        wrong[c]++;
      end
    end
  endtask

  int failed = 0;
  int shortest = EDGES;
  int longest = 0;
  string verdict;
  bit pass;

  initial begin
    for (int e = 0; e < EDGES; e++) begin
      @(negedge shift_clk);
      if (e > 0)
        compare(e - 1);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit(c, e);
    end
    @(negedge shift_clk);
    compare(EDGES - 1);

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      pass = CHAIN_FAULT[c] == "" && CHAIN_LENGTH[c] > 0 && compared[c] > 0 && wrong[c] == 0;
      shortest = (CHAIN_LENGTH[c] < shortest) ? CHAIN_LENGTH[c] : shortest;
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
      if (pass)
        verdict = $sformatf("PASS, %0d bits", compared[c]);
      else if (wrong[c] != 0)
        verdict = $sformatf("FAIL, %0d of %0d bits wrong from edge %0d", wrong[c], compared[c], first_wrong[c]);
      else
        verdict = "FAIL";
      if (CHAIN_FAULT[c] != "")
        verdict = {verdict, ", netlist: ", CHAIN_FAULT[c]};
      $display("scan-shift: chain %0d %s %0d flops %s: %s", c, CHAIN_CLOCK[c], CHAIN_LENGTH[c],
        CHAIN_INVERTS[c] ? "inverting" : "non-inverting", verdict);
      failed += !pass;
    end

    if (failed != 0) begin
      $display("scan-shift: FAIL %0d of %0d chains, %0d to %0d flops, %0d shift cycles",
        failed, CHAINS, shortest, longest, EDGES);
      $error("scan chains failed");
    end else
      $display("scan-shift: PASS %0d of %0d chains, %0d to %0d flops, %0d shift cycles",
        CHAINS, CHAINS, shortest, longest, EDGES);
    $finish;
  end

endmodule
