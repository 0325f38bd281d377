// A top that holds the slice as a block, with one register on each side of its LLR handshake.
module kbd_slice_wrapper (core_clk, core_rst_n, ingress_clk, ingress_rst_n, scan_en, s_axis_tdata,
    s_axis_tuser, s_axis_tlast, s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tuser,
    m_axis_tlast, ready_in, valid_out_n, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ingress_clk;
  input ingress_rst_n;
  input scan_en;
  input [127:0] s_axis_tdata;
  input s_axis_tuser;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [127:0] m_axis_tdata;
  output [10:0] m_axis_tuser;
  output m_axis_tlast;
  input ready_in;
  output valid_out_n;
  input [35:0] scan_in;
  output [35:0] scan_out;

  wire ready_n;
  wire valid;

  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk), .D(ready_in), .QN(ready_n));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid), .QN(valid_out_n));

  kbd_slice u_slice (.core_clk(core_clk), .core_rst_n(core_rst_n), .ingress_clk(ingress_clk),
    .ingress_rst_n(ingress_rst_n), .scan_en(scan_en), .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready), .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast), .m_axis_tready(ready_n), .m_axis_tvalid(valid),
    .scan_in(scan_in), .scan_out(scan_out));
endmodule
