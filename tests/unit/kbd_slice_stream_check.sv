// LLR stream fields while m_axis_tvalid is low, bound into the slice under the top-level bench.
module kbd_slice_stream_check
  import kbd_pkg::*;
(
  input logic                core_clk,
  input logic                core_rst_n,
  input logic                m_axis_tvalid,
  input logic [M_USER_W-1:0] m_axis_tuser,
  input logic                m_axis_tlast
);

  int idle_edges = 0;
  int reset_edges = 0;
  int errors = 0;
  bit judged = 1'b0;                  // from the first release of core_rst_n

  always @(posedge core_clk) begin
    if (judged && m_axis_tvalid === 1'b0) begin
      idle_edges++;
      if (!core_rst_n)
        reset_edges++;
      if (m_axis_tuser !== '0 || m_axis_tlast !== 1'b0) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %0t stream check: m_axis_tuser %03h and m_axis_tlast %0d while m_axis_tvalid is low",
                   $time, m_axis_tuser, m_axis_tlast);
      end
    end
    if (core_rst_n === 1'b1)
      judged = 1'b1;
  end

  final begin
    if (errors == 0 && reset_edges > 0)
      $display("stream check: PASS, %0d idle edges, %0d of them with core_rst_n low", idle_edges, reset_edges);
    else
      $display("stream check: FAIL, %0d errors in %0d idle edges, %0d with core_rst_n low", errors, idle_edges,
               reset_edges);
  end

endmodule

bind kbd_slice kbd_slice_stream_check u_stream_check (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tuser  (m_axis_tuser),
  .m_axis_tlast  (m_axis_tlast)
);
