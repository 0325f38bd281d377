// Four-state check that the slice netlist's control outputs are known once reset has acted.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF = 0.588;
  localparam real INGRESS_HALF = 2.0345;
  localparam int RESET_INGRESS_CYCLES = 4;   // core_rst_n low this long before ingress_rst_n rises
  localparam int RUN_CORE_CYCLES = 80;       // past the core's flush handshake of about 55 ns

  logic core_clk = 1'b0;
  logic ingress_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ingress_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(INGRESS_HALF) ingress_clk = ~ingress_clk;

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
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  kbd_slice dut (.*);

  // CHECKS
  // Every one-bit control port and m_axis_tuser is judged at each falling edge of its own clock
  // once the resets are released. m_axis_tdata is counted only.
  localparam int PORTS = 4;
  localparam string PORT_NAME [PORTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};

  bit released = 1'b0;
  int samples [PORTS];
  int unknown [PORTS];
  realtime first_unknown [PORTS];
  int tdata_unknown = 0;
  int core_samples = 0;

  task automatic judge(input int port, input logic [10:0] value, input int width);
    samples[port]++;
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        if (unknown[port] == 0)
          first_unknown[port] = $realtime;
        unknown[port]++;
        break;
      end
    end
  endtask

  always @(negedge ingress_clk) begin
    if (released)
      judge(0, s_axis_tready, 1);
  end

  always @(negedge core_clk) begin
    if (released) begin
      judge(1, m_axis_tvalid, 1);
      judge(2, m_axis_tlast, 1);
      judge(3, m_axis_tuser, 11);
      core_samples++;
      tdata_unknown += $isunknown(m_axis_tdata);
    end
  end

  // RESET
  // Both resets fall together with the clocks running, and ingress_rst_n rises after the
  // shortest legal wait. With +no_reset they never assert.
  string unknown_ports = "";
  int failed = 0;

  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      ingress_rst_n = 1'b1;
    end
    repeat (RESET_INGRESS_CYCLES) @(posedge ingress_clk);
    @(negedge ingress_clk);
    core_rst_n = 1'b1;
    ingress_rst_n = 1'b1;
    released = 1'b1;
    $display("reset-sim: resets released at %0.3f ns", $realtime);

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    // REPORT
    for (int p = 0; p < PORTS; p++) begin
      if (unknown[p] == 0) begin
        $display("reset-sim: %s known in all %0d samples", PORT_NAME[p], samples[p]);
      end else begin
        $display("reset-sim: %s unknown in %0d of %0d samples, first at %0.3f ns", PORT_NAME[p],
          unknown[p], samples[p], first_unknown[p]);
        unknown_ports = {unknown_ports, (failed != 0) ? ", " : "", PORT_NAME[p]};
        failed++;
      end
    end
    $display("reset-sim: m_axis_tdata unknown in %0d of %0d samples (data, not judged)", tdata_unknown,
      core_samples);
    if (failed != 0) begin
      $display("reset-sim: FAIL %0d of %0d control ports unknown after reset (%s)", failed, PORTS, unknown_ports);
      $error("control ports unknown after reset");
    end else begin
      $display("reset-sim: PASS 0 of %0d control ports unknown in %0d core cycles after reset", PORTS, RUN_CORE_CYCLES);
    end
    $finish;
  end

endmodule
