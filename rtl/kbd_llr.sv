// LLR unit: context read, back-transform and max-log LLR of each vector's K candidates.
module kbd_llr
  import kbd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clock_on,
  output logic                        busy,
  input  logic [3:0]                  frame_cycle,

  input  logic                        cand_valid,
  input  logic [3:0]                  cand_index,
  input  logic [NUM_LAYERS*2*U_W-1:0] cand_u,
  input  logic [DIST_W-1:0]           cand_dist,
  input  logic [SLOT_W-1:0]           cand_slot,
  input  logic                        cand_last,
  input  logic                        cand_close,

  output logic                        llr_rd_en,
  output logic [SLOT_W-1:0]           llr_rd_slot,
  input  logic [AXIS_W-1:0]           ra_rd_data,
  input  logic [AXIS_W-1:0]           rb_rd_data,
  input  logic [AXIS_W-1:0]           t_rd_data,

  output logic                        out_valid,
  output logic [AXIS_W-1:0]           out_data,
  output logic [M_USER_W-1:0]         out_user,
  output logic                        out_last
);

  localparam int DELAY = 6;                     // candidate 0 meets T captured in frame cycle 5
  localparam logic [3:0] READ_INDEX = 4'd2;     // in the input register during frame cycle 3
  localparam logic [3:0] FINAL_INDEX = 4'(KBEST - 1);
  localparam int U_BITS = NUM_LAYERS * 2 * U_W;
  localparam int BITS = 6 * NUM_LAYERS;

  // CANDIDATE DELAY LINE
  logic [DELAY-1:0]  delay_valid;
  logic [DELAY-1:0]  delay_first;
  logic [DELAY-1:0]  delay_final;
  logic [U_BITS-1:0] delay_u [DELAY];
  logic [DIST_W-1:0] delay_dist [DELAY];

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[DELAY-2:0], cand_valid};
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= (cand_index == 4'd0);
    delay_final[0] <= (cand_index == FINAL_INDEX);
    delay_u[0] <= cand_u;
    delay_dist[0] <= cand_dist;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_first[stage] <= delay_first[stage-1];
      delay_final[stage] <= delay_final[stage-1];
      delay_u[stage] <= delay_u[stage-1];
      delay_dist[stage] <= delay_dist[stage-1];
    end
  end

  // CONTEXT READ
  logic [2:0]        read_stage;              // frame cycles 3, 4 and 5
  logic              read_last;
  logic              read_close;

  always_ff @(posedge clk) begin
    if (rst)
      read_stage <= '0;
    else
      read_stage <= {read_stage[1:0], cand_valid & (cand_index == READ_INDEX)};
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_index == READ_INDEX) begin
      llr_rd_slot <= cand_slot;
      read_last <= cand_last;
      read_close <= cand_close;
    end
  end

  assign llr_rd_en = read_stage[0] & clock_on;

  // CONTEXT CAPTURE
  logic [AXIS_W-1:0]  context_transform;
  logic [7:0]         context_modulation;
  logic [SCALE_W-1:0] context_scale;
  logic               context_cap;
  logic [SLOT_W-1:0]  context_slot;
  logic               context_last;
  logic               context_close;

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      context_transform <= t_rd_data;
      context_modulation <= ra_rd_data[TAG_HALF_LSB + TAGA_MOD +: 8];
      context_cap <= ra_rd_data[TAG_HALF_LSB + TAGA_CAP];
      context_scale <= rb_rd_data[TAG_HALF_LSB + TAGB_SCALE +: SCALE_W];
      context_slot <= llr_rd_slot;
      context_last <= read_last;
      context_close <= read_close;
    end
  end

  // BACK-TRANSFORM
  logic              check_valid;
  logic              check_first;
  logic              check_final;
  logic              check_inside;
  logic [BITS-1:0]   check_bits;
  logic [DIST_W-1:0] check_dist;
  logic              backtransform_busy;

  kbd_backtransform u_backtransform (
    .clk        (clk),
    .rst        (rst),
    .busy       (backtransform_busy),
    .in_valid   (delay_valid[DELAY-1]),
    .in_first   (delay_first[DELAY-1]),
    .in_final   (delay_final[DELAY-1]),
    .in_u       (delay_u[DELAY-1]),
    .in_dist    (delay_dist[DELAY-1]),
    .transform  (context_transform),
    .modulation (context_modulation),
    .out_valid  (check_valid),
    .out_first  (check_first),
    .out_final  (check_final),
    .out_inside (check_inside),
    .out_bits   (check_bits),
    .out_dist   (check_dist)
  );

  // VECTOR FIELDS AT THE MINIMA
  logic [7:0]         vector_modulation;
  logic [SCALE_W-1:0] vector_scale;
  logic               vector_cap;
  logic [SLOT_W-1:0]  vector_slot;
  logic               vector_last;
  logic               vector_close;

  always_ff @(posedge clk) begin
    if (check_valid && check_first) begin
      vector_modulation <= context_modulation;
      vector_scale <= context_scale;
      vector_cap <= context_cap;
      vector_slot <= context_slot;
      vector_last <= context_last;
      vector_close <= context_close;
    end
  end

  // MINIMA
  logic              minimum_done;
  logic              have_best;
  logic [DIST_W-1:0] best_dist;
  logic [BITS-1:0]   best_bits;
  logic [DIST_W-1:0] counter_dist [BITS];
  logic [BITS-1:0]   counter_seen;
  logic              minimum_busy;

  kbd_llr_minimum u_minimum (
    .clk          (clk),
    .rst          (rst),
    .busy         (minimum_busy),
    .in_valid     (check_valid),
    .in_first     (check_first),
    .in_final     (check_final),
    .in_inside    (check_inside),
    .in_bits      (check_bits),
    .in_dist      (check_dist),
    .done         (minimum_done),
    .have_best    (have_best),
    .best_dist    (best_dist),
    .best_bits    (best_bits),
    .counter_dist (counter_dist),
    .counter_seen (counter_seen)
  );

  // SCALING AND BEAT
  logic scale_valid;
  logic scale_busy;

  kbd_llr_scale u_scale (
    .clk          (clk),
    .rst          (rst),
    .busy         (scale_busy),
    .load         (minimum_done),
    .have_best    (have_best),
    .best_dist    (best_dist),
    .best_bits    (best_bits),
    .counter_dist (counter_dist),
    .counter_seen (counter_seen),
    .modulation   (vector_modulation),
    .scale        (vector_scale),
    .cap          (vector_cap),
    .slot         (vector_slot),
    .last         (vector_last),
    .close        (vector_close),
    .out_valid    (scale_valid),
    .out_data     (out_data),
    .out_user     (out_user),
    .out_last     (out_last)
  );

  assign out_valid = scale_valid & clock_on;

  assign busy = (|delay_valid) | (|read_stage) | backtransform_busy | minimum_busy | scale_busy;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && cand_valid)
      assert (cand_index == frame_cycle)
        else $error("kbd_llr: cand_index %0d in frame cycle %0d", cand_index, frame_cycle);
  end

endmodule
