// Reduction engine: sorted QR and complex LLL of one group's channel, written as its context word.
module kbd_reduce
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clock_on,
  output logic                 busy,

  // channel matrix from the parser
  input  logic                 h_valid,
  input  logic [H_W-1:0]       h_data,
  input  logic [7:0]           h_mod,
  input  logic [SCALE_W-1:0]   h_scale,
  input  logic [SLOT_W-1:0]    h_slot,
  output logic                 h_pop,

  // context store write
  output logic                 ctx_wr_valid,
  output logic [2:0]           ctx_wr_macro,
  output logic [SLOT_W-1:0]    ctx_wr_slot,
  output logic [AXIS_W-1:0]    ctx_wr_data,
  input  logic                 ctx_wr_ready
);

  typedef logic signed [FIX_W-1:0] fix_t;

  // GROUP FIELDS
  logic [7:0]          modulation;
  logic [SCALE_W-1:0]  scale;
  logic [SLOT_W-1:0]   slot;

  always_ff @(posedge clk) begin
    if (h_pop) begin
      modulation <= h_mod;
      scale <= h_scale;
      slot <= h_slot;
    end
  end

  // UNITS
  op_t                                  op;
  logic                                 cordic_load;
  logic [1:0]                           cordic_mode;
  logic [1:0]                           cordic_pivot;
  logic [1:0]                           cordic_row;
  logic                                 swap;
  logic [1:0]                           swap_a;
  logic [1:0]                           swap_b;
  logic                                 swap_clear;
  logic                                 clear;
  logic [4:0]                           clear_index;
  logic                                 recip_start;
  logic [1:0]                           recip_index;
  logic                                 format_start;
  logic                                 format_done;
  logic                                 format_busy;
  logic                                 cap;
  logic                                 t_bound;
  logic                                 sequencer_busy;

  logic [W_ENTRIES-1:0][CPLX_W-1:0]     w;
  logic [T_ENTRIES-1:0][3:0]            t_re;
  logic [T_ENTRIES-1:0][3:0]            t_im;
  logic [3:0][FIX_W-1:0]                rinv;
  logic [3:0][FIX_W-1:0]                norm;
  logic signed [FIX_W-FIX_FRAC-1:0]     mu_re;
  logic signed [FIX_W-FIX_FRAC-1:0]     mu_im;
  logic signed [CORDIC_W-1:0]           bound;
  logic                                 t_fail;

  logic                                 result_valid;
  logic [CPLX_W-1:0]                    result;
  dest_t                                result_dest;
  logic [4:0]                           result_dest_index;

  fix_t                                 cordic_x;
  fix_t                                 cordic_y;
  fix_t                                 cordic_z;
  logic                                 cordic_below;
  fix_t                                 cordic_norm;
  fix_t                                 unit_x;
  fix_t                                 unit_y;
  fix_t                                 unit_z;
  logic                                 cordic_busy;

  logic                                 recip_done;
  logic [1:0]                           recip_done_index;
  fix_t                                 recip_result;
  logic                                 recip_busy;

  kbd_reduce_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .clock_on         (clock_on),
    .h_valid          (h_valid),
    .h_pop            (h_pop),
    .norm             (norm),
    .mu_re            (mu_re),
    .mu_im            (mu_im),
    .t_fail           (t_fail),
    .cordic_below     (cordic_below),
    .format_done      (format_done),
    .op               (op),
    .cordic_load      (cordic_load),
    .cordic_mode      (cordic_mode),
    .cordic_pivot     (cordic_pivot),
    .cordic_row       (cordic_row),
    .swap             (swap),
    .swap_a           (swap_a),
    .swap_b           (swap_b),
    .swap_clear       (swap_clear),
    .clear            (clear),
    .clear_index      (clear_index),
    .recip_start      (recip_start),
    .recip_index      (recip_index),
    .format_start     (format_start),
    .cap              (cap),
    .t_bound          (t_bound),
    .busy             (sequencer_busy)
  );

  kbd_reduce_regfile u_regfile (
    .clk               (clk),
    .load              (h_pop),
    .load_h            (h_data),
    .result_valid      (result_valid),
    .result            (result),
    .result_dest       (result_dest),
    .result_dest_index (result_dest_index),
    .swap              (swap),
    .swap_a            (swap_a),
    .swap_b            (swap_b),
    .swap_clear        (swap_clear),
    .clear             (clear),
    .clear_index       (clear_index),
    .recip_done        (recip_done),
    .recip_index       (recip_done_index),
    .recip_result      (recip_result),
    .w                 (w),
    .t_re              (t_re),
    .t_im              (t_im),
    .rinv              (rinv),
    .norm              (norm),
    .mu_re             (mu_re),
    .mu_im             (mu_im),
    .bound             (bound),
    .t_fail            (t_fail)
  );

  // OPERANDS
  function automatic logic [CPLX_W-1:0] t_word(input logic [3:0] re, input logic [3:0] im);
    return {FIX_W'($signed(im)) <<< FIX_FRAC, FIX_W'($signed(re)) <<< FIX_FRAC};
  endfunction

  function automatic fix_t column_scale(input logic [1:0] code);
    case (code)
      MOD_QAM16: return SCALE_QAM16;
      MOD_QAM64: return SCALE_QAM64;
      default: return SCALE_QPSK;
    endcase
  endfunction

  logic [CPLX_W-1:0] operand_a;
  logic [CPLX_W-1:0] operand_b;
  logic [CPLX_W-1:0] operand_c;

  always_comb begin
    if (op.b_index[5]) begin
      if (op.b_index[4]) operand_b = {{FIX_W{1'b0}}, cordic_norm};
      else operand_b = t_word(t_re[op.b_index[3:0]], t_im[op.b_index[3:0]]);
    end else begin
      operand_b = w[op.b_index[4:0]];
    end

    case (op.a_source)
      A_COLUMN_SCALE: operand_a = {{FIX_W{1'b0}}, column_scale(modulation[2*op.a_index +: 2])};
      A_INV_GAIN: operand_a = {{FIX_W{1'b0}}, INV_GAIN};
      A_LOVASZ_GAIN: operand_a = {{FIX_W{1'b0}}, LOVASZ_GAIN};
      A_RINV: operand_a = {{FIX_W{1'b0}}, rinv[op.a_index]};
      A_MU: operand_a = {mu_im, {FIX_FRAC{1'b0}}, mu_re, {FIX_FRAC{1'b0}}};
      A_UNIT_W: operand_a = {unit_z, unit_y};
      A_UNIT_X: operand_a = {{FIX_W{1'b0}}, unit_x};
      A_UNIT_P: operand_a = {unit_y, unit_x};
      default: operand_a = operand_b;
    endcase

    case (op.c_source)
      C_HALF: operand_c = {FIX_HALF, FIX_HALF};
      C_W: operand_c = w[op.c_index];
      C_T: operand_c = t_word(t_re[op.c_index[3:0]], t_im[op.c_index[3:0]]);
      default: operand_c = '0;
    endcase
  end

  kbd_reduce_cmul u_cmul (
    .clk               (clk),
    .rst               (rst),
    .issue_valid       (op.valid),
    .issue_a           (operand_a),
    .issue_b           (operand_b),
    .issue_c           (operand_c),
    .issue_forward     (op.c_source == C_FORWARD),
    .issue_conj_a      (op.conj_a),
    .issue_negate      (op.negate),
    .issue_dual        (op.dual),
    .issue_dest        (op.dest),
    .issue_dest_index  (op.dest_index),
    .result_valid      (result_valid),
    .result            (result),
    .result_dest       (result_dest),
    .result_dest_index (result_dest_index)
  );

  // CORDIC INPUTS
  // The LLL vector takes R(k-1,k) from the multiplier's last stage, the preview of its size
  // reduction, in the cycle that the product leaves the pipeline.
  always_comb begin
    cordic_x = w[9*cordic_pivot][FIX_W-1:0];
    case (cordic_mode)
      2'd0: begin
        cordic_y = w[9*cordic_pivot][CPLX_W-1:FIX_W];
        cordic_z = '0;
      end
      2'd1: begin
        cordic_y = w[{cordic_row, 1'b0, cordic_pivot}][FIX_W-1:0];
        cordic_z = w[{cordic_row, 1'b0, cordic_pivot}][CPLX_W-1:FIX_W];
      end
      default: begin
        cordic_y = result[FIX_W-1:0];
        cordic_z = result[CPLX_W-1:FIX_W];
      end
    endcase
  end

  kbd_reduce_cordic u_cordic (
    .clk    (clk),
    .rst    (rst),
    .load   (cordic_load),
    .in_x   (cordic_x),
    .in_y   (cordic_y),
    .in_z   (cordic_z),
    .bound  (bound),
    .below  (cordic_below),
    .norm   (cordic_norm),
    .unit_x (unit_x),
    .unit_y (unit_y),
    .unit_z (unit_z),
    .busy   (cordic_busy)
  );

  kbd_reduce_recip u_recip (
    .clk        (clk),
    .rst        (rst),
    .start      (recip_start),
    .in_x       (w[9*recip_index][FIX_W-1:0]),
    .in_index   (recip_index),
    .done       (recip_done),
    .done_index (recip_done_index),
    .result     (recip_result),
    .busy       (recip_busy)
  );

  kbd_reduce_format u_format (
    .clk          (clk),
    .rst          (rst),
    .clock_on     (clock_on),
    .start        (format_start),
    .w            (w),
    .t_re         (t_re),
    .t_im         (t_im),
    .modulation   (modulation),
    .scale        (scale),
    .slot         (slot),
    .cap          (cap),
    .t_bound      (t_bound),
    .ctx_wr_valid (ctx_wr_valid),
    .ctx_wr_macro (ctx_wr_macro),
    .ctx_wr_slot  (ctx_wr_slot),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_wr_ready (ctx_wr_ready),
    .done         (format_done),
    .busy         (format_busy)
  );

  assign busy = sequencer_busy || cordic_busy || recip_busy || format_busy;

endmodule
