`timescale 1ps/1ps

module tb_kbd_clock_ctrl;
  import kbd_pkg::*;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  logic scan_en = 1'b0;

  always #588 core_clk = ~core_clk;

  // DUT
  logic [6:0] busy = '0;                  // parser, reduce, ctx, stage, search, llr, egress
  logic fifo_valid = 1'b0;
  logic h_valid = 1'b0;
  logic [6:0] gated;
  logic [6:0] clock_on;

  kbd_clock_ctrl u_dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .parser_busy(busy[0]),
    .reduce_busy(busy[1]),
    .ctx_busy(busy[2]),
    .stage_busy(busy[3]),
    .search_busy(busy[4]),
    .llr_busy(busy[5]),
    .egress_busy(busy[6]),
    .fifo_valid(fifo_valid),
    .h_valid(h_valid),
    .parser_clk(gated[0]),
    .reduce_clk(gated[1]),
    .ctx_clk(gated[2]),
    .stage_clk(gated[3]),
    .search_clk(gated[4]),
    .llr_clk(gated[5]),
    .egress_clk(gated[6]),
    .parser_clock_on(clock_on[0]),
    .reduce_clock_on(clock_on[1]),
    .ctx_clock_on(clock_on[2]),
    .stage_clock_on(clock_on[3]),
    .search_clock_on(clock_on[4]),
    .llr_clock_on(clock_on[5]),
    .egress_clock_on(clock_on[6])
  );

  int errors = 0;
  int edges [7];
  int active [7];
  logic [6:0] expected_on;
  logic [6:0] on_before;
  bit wrong_equation = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // Enables expected from the inputs of the cycle before.
  function automatic logic [6:0] enables(input logic reset, input logic [6:0] b, input logic fifo,
                                         input logic h);
    logic search_next;
    logic [6:0] e;
    search_next = reset | b[4];
    e[0] = reset | b[0] | fifo;
    e[1] = reset | b[1] | h;
    e[2] = reset | b[2] | b[1] | search_next;
    e[3] = reset | b[3] | b[0] | search_next;
    e[4] = search_next;
    e[5] = reset | b[5] | search_next;
    e[6] = reset | b[6] | b[5];
    if (wrong_equation)
      e[6] = reset | b[6];
    return e;
  endfunction

  // Counts edges of each gated clock between rising edges of the root clock.
  for (genvar u = 0; u < 7; u++) begin : g_count
    always @(posedge gated[u])
      edges[u]++;
  end

  logic [6:0] passed;
  logic [6:0] latch_view;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    #1;
    // A gated edge at this root edge must come exactly when clock_on was 1 in the cycle before.
    for (int u = 0; u < 7; u++) begin
      passed[u] = (edges[u] != 0);
      if (passed[u] != (on_before[u] | scan_en))
        fail($sformatf("unit %0d: edge %0d, clock_on was %0d", u, passed[u], on_before[u]));
      if (passed[u])
        active[u]++;
      edges[u] = 0;
    end
    if (cycle > 2 && clock_on != expected_on)
      fail($sformatf("clock_on %b, expected %b", clock_on, expected_on));
    on_before = clock_on;
  end

  always @(posedge core_clk) begin
    expected_on <= enables(core_reset, busy, fifo_valid, h_valid);
  end

  // STIMULUS
  initial begin
    wrong_equation = $test$plusargs("wrong_equation");
    for (int u = 0; u < 7; u++) begin
      edges[u] = 0;
      active[u] = 0;
    end
    on_before = '0;

    // reset holds every gate open
    repeat (5) @(posedge core_clk);
    if (clock_on != 7'h7F)
      fail("a gate is closed during reset");
    @(negedge core_clk);
    core_reset = 1'b0;

    // idle: every gate closes
    repeat (10) @(negedge core_clk);
    if (clock_on != '0)
      fail("a gate is open with no work");

    // wake-up latency: a request seen in cycle c gives the first gated edge at the end of c+1
    @(negedge core_clk);
    fifo_valid = 1'b1;
    @(posedge core_clk);
    #2;
    if (edges[0] != 0)
      fail("parser clock passed in the cycle of the request");
    @(posedge core_clk);
    #2;
    if (passed[0] != 1'b1)
      fail("parser clock did not pass one cycle after the request");
    @(negedge core_clk);
    fifo_valid = 1'b0;

    // random inputs
    repeat (20000) begin
      @(negedge core_clk);
      busy = 7'($urandom) & 7'($urandom);
      fifo_valid = ($urandom_range(0, 3) == 0);
      h_valid = ($urandom_range(0, 3) == 0);
      if ($urandom_range(0, 500) == 0)
        core_reset = 1'b1;
      else if ($urandom_range(0, 3) == 0)
        core_reset = 1'b0;
      scan_en = ($urandom_range(0, 200) == 0);
    end

    $display("active cycles per unit: %0d %0d %0d %0d %0d %0d %0d",
             active[0], active[1], active[2], active[3], active[4], active[5], active[6]);
    if (errors != 0)
      $fatal(1, "FAIL tb_kbd_clock_ctrl: %0d errors", errors);
    $display("PASS tb_kbd_clock_ctrl");
    $finish;
  end

endmodule
