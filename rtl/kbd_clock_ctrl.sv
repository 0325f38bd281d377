// Unit clock gates with enables registered one cycle ahead.
module kbd_clock_ctrl
  import kbd_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_en,

  input  logic parser_busy,
  input  logic reduce_busy,
  input  logic ctx_busy,
  input  logic stage_busy,
  input  logic search_busy,
  input  logic llr_busy,
  input  logic egress_busy,
  input  logic fifo_valid,
  input  logic h_valid,

  output logic parser_clk,
  output logic reduce_clk,
  output logic ctx_clk,
  output logic stage_clk,
  output logic search_clk,
  output logic llr_clk,
  output logic egress_clk,

  output logic parser_clock_on,
  output logic reduce_clock_on,
  output logic ctx_clock_on,
  output logic stage_clock_on,
  output logic search_clock_on,
  output logic llr_clock_on,
  output logic egress_clock_on
);

  // ENABLES
  // Each enable is a flop beside its gate, so the gate sees a full cycle less the clock latency.
  // The reset term holds every gate open so that each unit sees its synchronous reset.
  logic search_next;

  assign search_next = core_reset | search_busy;

  always_ff @(posedge core_clk) begin
    parser_clock_on <= core_reset | parser_busy | fifo_valid;
    reduce_clock_on <= core_reset | reduce_busy | h_valid;
    search_clock_on <= search_next;
    ctx_clock_on <= core_reset | ctx_busy | reduce_busy | search_next;
    stage_clock_on <= core_reset | stage_busy | parser_busy | search_next;
    llr_clock_on <= core_reset | llr_busy | search_next;
    egress_clock_on <= core_reset | egress_busy | llr_busy;
  end

  // GATES
  kbd_clock_gate u_parser_gate (
    .clk(core_clk),
    .enable(parser_clock_on),
    .scan_en(scan_en),
    .gated_clk(parser_clk)
  );

  kbd_clock_gate u_reduce_gate (
    .clk(core_clk),
    .enable(reduce_clock_on),
    .scan_en(scan_en),
    .gated_clk(reduce_clk)
  );

  kbd_clock_gate u_ctx_gate (
    .clk(core_clk),
    .enable(ctx_clock_on),
    .scan_en(scan_en),
    .gated_clk(ctx_clk)
  );

  kbd_clock_gate u_stage_gate (
    .clk(core_clk),
    .enable(stage_clock_on),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  kbd_clock_gate u_search_gate (
    .clk(core_clk),
    .enable(search_clock_on),
    .scan_en(scan_en),
    .gated_clk(search_clk)
  );

  kbd_clock_gate u_llr_gate (
    .clk(core_clk),
    .enable(llr_clock_on),
    .scan_en(scan_en),
    .gated_clk(llr_clk)
  );

  kbd_clock_gate u_egress_gate (
    .clk(core_clk),
    .enable(egress_clock_on),
    .scan_en(scan_en),
    .gated_clk(egress_clk)
  );

endmodule
