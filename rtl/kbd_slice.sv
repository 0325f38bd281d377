// KBD slice: lattice-reduction-aided K-best MIMO detector between the ingress and LLR streams.
module kbd_slice
  import kbd_pkg::*;
(
  // INGRESS STREAM
  input  logic                  ingress_clk,
  input  logic                  ingress_rst_n,
  input  logic [AXIS_W-1:0]     s_axis_tdata,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // LLR STREAM
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic [AXIS_W-1:0]     m_axis_tdata,
  output logic [M_USER_W-1:0]   m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  // SCAN
  input  logic                  scan_en,
  input  logic [NUM_CHAINS-1:0] scan_in,
  output logic [NUM_CHAINS-1:0] scan_out
);

  // RESETS
  logic ingress_rst_n_sync;
  logic core_rst_n_sync;
  logic core_reset;                     // reset of the core's units, ordered by the ingress FIFO
  logic llr_stream_on;

  kbd_reset_sync u_ingress_reset_sync (
    .clk         (ingress_clk),
    .rst_n_raw   (ingress_rst_n),
    .rst_n_sync  (ingress_rst_n_sync)
  );

  kbd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_raw   (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );


  // UNIT CLOCKS
  logic parser_clk;
  logic reduce_clk;
  logic ctx_clk;
  logic stage_clk;
  logic search_clk;
  logic llr_clk;
  logic egress_clk;
  logic parser_on;
  logic reduce_on;
  logic ctx_on;
  logic stage_on;
  logic search_on;
  logic llr_on;
  logic egress_on;
  logic parser_busy;
  logic reduce_busy;
  logic ctx_busy;
  logic stage_busy;
  logic search_busy;
  logic llr_busy;
  logic egress_busy;

  // INGRESS FIFO
  logic               fifo_valid;
  logic               fifo_cut;
  logic [FIFO_W-1:0]  fifo_data;
  logic               fifo_pop;

  kbd_ingress_fifo u_ingress_fifo (
    .ingress_clk        (ingress_clk),
    .ingress_rst_n_sync (ingress_rst_n_sync),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .core_clk           (core_clk),
    .core_rst_n_sync    (core_rst_n_sync),
    .core_reset         (core_reset),
    .llr_stream_on      (llr_stream_on),
    .rd_valid           (fifo_valid),
    .rd_cut             (fifo_cut),
    .rd_data            (fifo_data),
    .rd_pop             (fifo_pop)
  );

  // PARSER
  logic                 stage_wr_valid;
  logic [VECTOR_W-1:0]  stage_wr_data;
  logic                 stage_wr_ready;
  logic                 h_valid;
  logic [H_W-1:0]       h_data;
  logic [7:0]           h_mod;
  logic [SCALE_W-1:0]   h_scale;
  logic [SLOT_W-1:0]    h_slot;
  logic                 h_pop;
  logic                 desc_valid;
  logic [SLOT_W-1:0]    desc_slot;
  logic [COUNT_W-1:0]   desc_count;
  logic                 desc_trunc;
  logic                 desc_pop;

  kbd_parser u_parser (
    .clk            (parser_clk),
    .rst            (core_reset),
    .clock_on       (parser_on),
    .busy           (parser_busy),
    .fifo_valid     (fifo_valid),
    .fifo_cut       (fifo_cut),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .stage_wr_valid (stage_wr_valid),
    .stage_wr_data  (stage_wr_data),
    .stage_wr_ready (stage_wr_ready),
    .h_valid        (h_valid),
    .h_data         (h_data),
    .h_mod          (h_mod),
    .h_scale        (h_scale),
    .h_slot         (h_slot),
    .h_pop          (h_pop),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_count     (desc_count),
    .desc_trunc     (desc_trunc),
    .desc_pop       (desc_pop)
  );

  // REDUCTION ENGINE
  logic               ctx_wr_valid;
  logic [2:0]         ctx_wr_macro;
  logic [SLOT_W-1:0]  ctx_wr_slot;
  logic [AXIS_W-1:0]  ctx_wr_data;
  logic               ctx_wr_ready;

  kbd_reduce u_reduce (
    .clk          (reduce_clk),
    .rst          (core_reset),
    .clock_on     (reduce_on),
    .busy         (reduce_busy),
    .h_valid      (h_valid),
    .h_data       (h_data),
    .h_mod        (h_mod),
    .h_scale      (h_scale),
    .h_slot       (h_slot),
    .h_pop        (h_pop),
    .ctx_wr_valid (ctx_wr_valid),
    .ctx_wr_macro (ctx_wr_macro),
    .ctx_wr_slot  (ctx_wr_slot),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_wr_ready (ctx_wr_ready)
  );

  // CONTEXT STORE
  logic [SLOT_W-1:0]   commit_count;
  logic                q_rd_en;
  logic [SLOT_W-1:0]   q_rd_slot;
  logic [CTX_Q_W-1:0]  q_rd_data;
  logic                l4_rd_en;
  logic [SLOT_W-1:0]   l4_rd_slot;
  logic                l3_rd_en;
  logic [SLOT_W-1:0]   l3_rd_slot;
  logic                l2_rd_en;
  logic [SLOT_W-1:0]   l2_rd_slot;
  logic                l1_rd_en;
  logic [SLOT_W-1:0]   l1_rd_slot;
  logic                llr_rd_en;
  logic [SLOT_W-1:0]   llr_rd_slot;
  logic [AXIS_W-1:0]   ra_rd_data;
  logic [AXIS_W-1:0]   rb_rd_data;
  logic [AXIS_W-1:0]   t_rd_data;

  kbd_context_store u_context_store (
    .clk          (ctx_clk),
    .rst          (core_reset),
    .clock_on     (ctx_on),
    .busy         (ctx_busy),
    .wr_valid     (ctx_wr_valid),
    .wr_macro     (ctx_wr_macro),
    .wr_slot      (ctx_wr_slot),
    .wr_data      (ctx_wr_data),
    .wr_ready     (ctx_wr_ready),
    .commit_count (commit_count),
    .q_rd_en      (q_rd_en),
    .q_rd_slot    (q_rd_slot),
    .q_rd_data    (q_rd_data),
    .l4_rd_en     (l4_rd_en),
    .l4_rd_slot   (l4_rd_slot),
    .l1_rd_en     (l1_rd_en),
    .l1_rd_slot   (l1_rd_slot),
    .l3_rd_en     (l3_rd_en),
    .l3_rd_slot   (l3_rd_slot),
    .l2_rd_en     (l2_rd_en),
    .l2_rd_slot   (l2_rd_slot),
    .llr_rd_en    (llr_rd_en),
    .llr_rd_slot  (llr_rd_slot),
    .ra_rd_data   (ra_rd_data),
    .rb_rd_data   (rb_rd_data),
    .t_rd_data    (t_rd_data)
  );

  // STAGING BUFFER
  logic                stage_valid;
  logic                stage_pop;
  logic [VECTOR_W-1:0] stage_data;

  kbd_staging u_staging (
    .clk      (stage_clk),
    .rst      (core_reset),
    .clock_on (stage_on),
    .busy     (stage_busy),
    .wr_valid (stage_wr_valid),
    .wr_data  (stage_wr_data),
    .wr_ready (stage_wr_ready),
    .rd_valid (stage_valid),
    .rd_pop   (stage_pop),
    .rd_data  (stage_data)
  );

  // SEARCH
  logic [CREDIT_W-1:0]           credit_count;
  logic [3:0]                    frame_cycle;
  logic                          cand_valid;
  logic [3:0]                    cand_index;
  logic [NUM_LAYERS*2*U_W-1:0]   cand_u;
  logic [DIST_W-1:0]             cand_dist;
  logic [SLOT_W-1:0]             cand_slot;
  logic                          cand_last;
  logic                          cand_close;

  kbd_search u_search (
    .clk          (search_clk),
    .rst          (core_reset),
    .clock_on     (search_on),
    .busy         (search_busy),
    .desc_valid   (desc_valid),
    .desc_slot    (desc_slot),
    .desc_count   (desc_count),
    .desc_trunc   (desc_trunc),
    .desc_pop     (desc_pop),
    .commit_count (commit_count),
    .stage_valid  (stage_valid),
    .stage_pop    (stage_pop),
    .stage_data   (stage_data),
    .q_rd_en      (q_rd_en),
    .q_rd_slot    (q_rd_slot),
    .q_rd_data    (q_rd_data),
    .l4_rd_en     (l4_rd_en),
    .l4_rd_slot   (l4_rd_slot),
    .l3_rd_en     (l3_rd_en),
    .l3_rd_slot   (l3_rd_slot),
    .l2_rd_en     (l2_rd_en),
    .l2_rd_slot   (l2_rd_slot),
    .l1_rd_en     (l1_rd_en),
    .l1_rd_slot   (l1_rd_slot),
    .ra_rd_data   (ra_rd_data),
    .rb_rd_data   (rb_rd_data),
    .credit_count (credit_count),
    .frame_cycle  (frame_cycle),
    .cand_valid   (cand_valid),
    .cand_index   (cand_index),
    .cand_u       (cand_u),
    .cand_dist    (cand_dist),
    .cand_slot    (cand_slot),
    .cand_last    (cand_last),
    .cand_close   (cand_close)
  );

  // BACK-TRANSFORM AND LLR
  logic                 llr_valid;
  logic [AXIS_W-1:0]    llr_data;
  logic [M_USER_W-1:0]  llr_user;
  logic                 llr_last;

  kbd_llr u_llr (
    .clk         (llr_clk),
    .rst         (core_reset),
    .clock_on    (llr_on),
    .busy        (llr_busy),
    .frame_cycle (frame_cycle),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_u      (cand_u),
    .cand_dist   (cand_dist),
    .cand_slot   (cand_slot),
    .cand_last   (cand_last),
    .cand_close  (cand_close),
    .llr_rd_en   (llr_rd_en),
    .llr_rd_slot (llr_rd_slot),
    .ra_rd_data  (ra_rd_data),
    .rb_rd_data  (rb_rd_data),
    .t_rd_data   (t_rd_data),
    .out_valid   (llr_valid),
    .out_data    (llr_data),
    .out_user    (llr_user),
    .out_last    (llr_last)
  );

  // EGRESS
  logic                egress_tvalid;
  logic [M_USER_W-1:0] egress_tuser;
  logic                egress_tlast;

  kbd_egress u_egress (
    .clk           (egress_clk),
    .rst           (core_reset),
    .clock_on      (egress_on),
    .busy          (egress_busy),
    .in_valid      (llr_valid),
    .in_data       (llr_data),
    .in_user       (llr_user),
    .in_last       (llr_last),
    .m_axis_tvalid (egress_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (egress_tuser),
    .m_axis_tlast  (egress_tlast),
    .m_axis_tready (m_axis_tready),
    .credit_count  (credit_count)
  );

  // The stream is withdrawn from the edge at which the port reset reaches its synchroniser's
  // output until the units leave reset, tuser and tlast with tvalid.
  assign m_axis_tvalid = egress_tvalid & llr_stream_on;
  assign m_axis_tuser = egress_tuser & {M_USER_W{llr_stream_on}};
  assign m_axis_tlast = egress_tlast & llr_stream_on;

  // CLOCK GATES
  kbd_clock_ctrl u_clock_ctrl (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid),
    .h_valid     (h_valid),
    .parser_busy (parser_busy),
    .reduce_busy (reduce_busy),
    .ctx_busy    (ctx_busy),
    .stage_busy  (stage_busy),
    .search_busy (search_busy),
    .llr_busy    (llr_busy),
    .egress_busy (egress_busy),
    .parser_clk  (parser_clk),
    .reduce_clk  (reduce_clk),
    .ctx_clk     (ctx_clk),
    .stage_clk   (stage_clk),
    .search_clk  (search_clk),
    .llr_clk     (llr_clk),
    .egress_clk  (egress_clk),
    .parser_clock_on (parser_on),
    .reduce_clock_on (reduce_on),
    .ctx_clock_on (ctx_on),
    .stage_clock_on (stage_on),
    .search_clock_on (search_on),
    .llr_clock_on (llr_on),
    .egress_clock_on (egress_on)
  );

  // Chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

endmodule
