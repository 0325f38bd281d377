// Sequencer of the reduction engine: fixed schedule of the sorted QR, the LLL iterations and the write.
module kbd_reduce_sequencer
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clock_on,

  input  logic                                  h_valid,
  output logic                                  h_pop,

  // status
  input  logic [3:0][FIX_W-1:0]                 norm,
  input  logic signed [FIX_W-FIX_FRAC-1:0]      mu_re,
  input  logic signed [FIX_W-FIX_FRAC-1:0]      mu_im,
  input  logic                                  t_fail,
  input  logic                                  cordic_below,
  input  logic                                  format_done,

  // multiplier operation
  output op_t                                   op,

  // CORDIC load
  output logic                                  cordic_load,
  output logic [1:0]                            cordic_mode,     // 0 phase, 1 Givens, 2 LLL
  output logic [1:0]                            cordic_pivot,
  output logic [1:0]                            cordic_row,

  // register file
  output logic                                  swap,
  output logic [1:0]                            swap_a,
  output logic [1:0]                            swap_b,
  output logic                                  swap_clear,
  output logic                                  clear,
  output logic [4:0]                            clear_index,

  // reciprocal
  output logic                                  recip_start,
  output logic [1:0]                            recip_index,

  // formatter
  output logic                                  format_start,
  output logic                                  cap,
  output logic                                  t_bound,

  output logic                                  busy
);

  localparam logic [1:0] CORDIC_PHASE = 2'd0;
  localparam logic [1:0] CORDIC_GIVENS = 2'd1;
  localparam logic [1:0] CORDIC_LLL = 2'd2;

  // QR timing, in cycles of the state counter
  localparam int SCALE_END = 18;
  localparam int STEP_THETA = 30;
  localparam int STEP_NEXT = 34;
  localparam int QR_LAST_WAIT = 45;

  // LLL timing, in cycles of the iteration
  localparam int LLL_BOUND = 1;
  localparam int LLL_LOAD = 7;
  localparam int LLL_DECIDE = 22;
  localparam int LLL_SWAP = 37;
  localparam int LLL_RECIP_TOP = 41;
  localparam int LLL_RECIP_BOTTOM = 53;

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    NORM,
    STEP,
    LLL,
    FORMAT,
    WRITE
  } state_t;

  state_t      state;
  logic [6:0]  count;
  logic [1:0]  column;                   // QR column i
  logic [1:0]  step_row;                 // row r of the Givens step, i for the phase step

  // NORMS
  logic [1:0]  norm_column;
  logic [1:0]  norm_row;
  logic [4:0]  norm_ops;
  logic [1:0]  best;

  always_comb begin
    norm_ops = 5'((4 - column) * (4 - column));
    best = column;
    for (int j = 1; j < 4; j++) begin
      if (2'(j) > column && $signed(norm[j]) < $signed(norm[best])) best = 2'(j);
    end
  end

  // ROTATION STREAM
  logic        stream_active;
  logic        stream_phase;             // phase multiply of one row, else a rotation
  logic [2:0]  stream_column;
  logic [1:0]  stream_sub;
  logic [1:0]  stream_top;
  logic [1:0]  stream_bottom;
  logic [1:0]  stream_f;
  logic [1:0]  stream_s;
  logic        stream_go;
  logic        stream_go_phase;
  logic [2:0]  stream_go_column;
  logic [1:0]  stream_go_top;
  logic [1:0]  stream_go_bottom;
  logic [1:0]  stream_go_f;
  logic [1:0]  stream_go_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
    end else if (stream_go) begin
      stream_active <= 1'b1;
      stream_phase <= stream_go_phase;
      stream_column <= stream_go_column;
      stream_sub <= '0;
      stream_top <= stream_go_top;
      stream_bottom <= stream_go_bottom;
      stream_f <= stream_go_f;
      stream_s <= stream_go_s;
    end else if (stream_active) begin
      if (stream_phase || stream_sub == 2'd2) begin
        stream_sub <= '0;
        stream_column <= stream_column + 3'd1;
        if (stream_column == 3'd7) stream_active <= 1'b0;
      end else begin
        stream_sub <= stream_sub + 2'd1;
      end
    end
  end

  // LLL STATE
  logic [1:0]  k;
  logic [4:0]  iterations;
  logic        swap_decided;
  logic        stop_seen;
  logic [6:0]  stop_cycle;

  // size-reduction chain
  logic        a_active;
  logic        a_first;                  // the step with l = k-1
  logic        a_finished;
  logic [1:0]  a_l;
  logic [3:0]  a_cnt;
  logic        mu_zero;
  logic        mu_bad;
  logic [3:0]  first_t;
  logic [3:0]  first_r;
  logic [3:0]  r_op;
  logic [1:0]  r_row;

  assign mu_zero = (mu_re == '0) && (mu_im == '0);
  assign mu_bad = (mu_re > 13'(MAX_MU)) || (mu_re < -13'(MAX_MU)) || (mu_im > 13'(MAX_MU)) || (mu_im < -13'(MAX_MU));
  assign first_t = a_first ? 4'd5 : 4'd4;
  assign first_r = first_t + 4'd4;
  assign r_op = a_cnt - first_r;
  assign r_row = (r_op < 4'(a_l)) ? a_l - 2'd1 - r_op[1:0] : a_l;

  // decisions of this cycle
  logic        a_mu_check;
  logic        a_stop_now;
  logic        a_done_now;
  logic        a_next_step;
  logic        a_mu_now;                 // a MU operation issues in this cycle
  logic [1:0]  a_mu_l;
  logic        a_t_op;
  logic        a_r_op;
  logic        a_preview;
  logic        swap_now;
  logic        iteration_end;
  logic [1:0]  k_next;
  logic        lll_over;

  always_comb begin
    a_mu_check = a_active && (a_cnt == 4'd4);
    a_stop_now = 1'b0;
    a_done_now = 1'b0;
    a_next_step = 1'b0;
    a_mu_now = 1'b0;
    a_mu_l = a_l;
    a_t_op = 1'b0;
    a_r_op = 1'b0;
    a_preview = 1'b0;
    if (a_active) begin
      if (a_cnt == 4'd0) a_mu_now = 1'b1;
      if (a_mu_check) begin
        if (mu_bad) begin
          a_stop_now = 1'b1;
        end else begin
          a_preview = a_first;
          if (mu_zero) begin
            if (a_l == 2'd0) a_done_now = 1'b1;
            else begin
              a_next_step = 1'b1;
              if (!a_first) begin
                a_mu_now = 1'b1;
                a_mu_l = a_l - 2'd1;
              end
            end
          end
        end
      end
      if (!(a_mu_check && (mu_bad || mu_zero)) && a_cnt >= first_t && a_cnt < first_t + 4'd4) a_t_op = 1'b1;
      if (a_cnt >= first_r && a_cnt <= first_r + 4'(a_l)) a_r_op = 1'b1;
      if (a_cnt == first_t + 4'd7 && t_fail) a_stop_now = 1'b1;
      if (a_cnt == first_t + 4'd8) begin
        if (a_l == 2'd0) a_done_now = 1'b1;
        else begin
          a_next_step = 1'b1;
          a_mu_now = 1'b1;
          a_mu_l = a_l - 2'd1;
        end
      end
    end
  end

  always_comb begin
    swap_now = (count == 7'(LLL_DECIDE)) ? cordic_below : swap_decided;
    iteration_end = 1'b0;
    k_next = k;
    if (state == LLL && !stop_seen && !a_stop_now) begin
      if (swap_now && count >= 7'(LLL_DECIDE)) begin
        if (count == 7'(64 - 3 * k)) iteration_end = 1'b1;
        k_next = (k == 2'd1) ? 2'd1 : k - 2'd1;
      end else if (count >= 7'(LLL_DECIDE) && (a_finished || a_done_now)) begin
        iteration_end = 1'b1;
        k_next = k + 2'd1;
      end
    end
  end

  // The reduction is over when k passes the last column (k_next wraps to 0) or the cap is reached.
  assign lll_over = (k_next == 2'd0) || (iterations == 5'(MAX_ITERATIONS));

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      a_active <= 1'b0;
      cap <= 1'b0;
      t_bound <= 1'b0;
    end else begin
      count <= count + 7'd1;
      case (state)
        IDLE: begin
          count <= '0;
          if (h_pop) state <= SCALE;
        end

        SCALE: begin
          if (count == 7'(SCALE_END)) begin
            state <= NORM;
            count <= '0;
            column <= '0;
            norm_column <= '0;
            norm_row <= '0;
          end
        end

        NORM: begin
          if (count < 7'(norm_ops)) begin
            if (norm_row == 2'd3) begin
              norm_row <= column;
              norm_column <= norm_column + 2'd1;
            end else begin
              norm_row <= norm_row + 2'd1;
            end
          end
          if (count == 7'(norm_ops) + 7'd3) begin
            state <= STEP;
            count <= '0;
            step_row <= column;
          end
        end

        STEP: begin
          if (count == 7'(STEP_NEXT - 1) && step_row != 2'd3) begin
            step_row <= step_row + 2'd1;
            count <= '0;
          end else if (step_row == 2'd3) begin
            if (column == 2'd3) begin
              if (count == 7'(QR_LAST_WAIT)) begin
                state <= LLL;
                count <= '0;
                k <= 2'd1;
                iterations <= 5'd1;
                swap_decided <= 1'b0;
                stop_seen <= 1'b0;
                a_active <= 1'b1;
                a_first <= 1'b1;
                a_finished <= 1'b0;
                a_l <= 2'd0;
                a_cnt <= '0;
                cap <= 1'b0;
                t_bound <= 1'b0;
              end
            end else if (count == 7'(STEP_THETA + 2) + 7'(22 - 3 * column)) begin
              column <= column + 2'd1;
              count <= '0;
              if (column == 2'd2) begin
                state <= STEP;
                step_row <= 2'd3;
              end else begin
                state <= NORM;
                norm_column <= column + 2'd1;
                norm_row <= column + 2'd1;
              end
            end
          end
        end

        LLL: begin
          // size-reduction chain
          if (a_stop_now || a_done_now) a_active <= 1'b0;
          if (a_done_now) a_finished <= 1'b1;
          if (a_next_step) begin
            a_l <= a_l - 2'd1;
            a_first <= 1'b0;
            a_cnt <= a_mu_now ? 4'd1 : 4'd0;
          end else begin
            a_cnt <= a_cnt + 4'd1;
          end
          if (a_stop_now) begin
            stop_seen <= 1'b1;
            stop_cycle <= count;
          end
          if (count == 7'(LLL_DECIDE)) swap_decided <= cordic_below;

          if (stop_seen && count == stop_cycle + 7'd3) begin
            state <= FORMAT;
            t_bound <= 1'b1;
          end else if (iteration_end) begin
            if (lll_over) begin
              state <= FORMAT;
              cap <= (k_next != 2'd0);
            end else begin
              count <= '0;
              k <= k_next;
              iterations <= iterations + 5'd1;
              swap_decided <= 1'b0;
              a_active <= 1'b1;
              a_first <= 1'b1;
              a_finished <= 1'b0;
              a_l <= k_next - 2'd1;
              a_cnt <= '0;
            end
          end
        end

        FORMAT: state <= WRITE;

        WRITE: begin
          if (format_done) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign h_pop = (state == IDLE) && h_valid && clock_on;
  assign format_start = (state == FORMAT);
  assign busy = (state != IDLE) || stream_active;

  // OPERATIONS
  always_comb begin
    op = '0;
    op.a_source = A_INV_GAIN;
    op.c_source = C_ZERO;
    op.dest = D_NONE;
    stream_go = 1'b0;
    stream_go_phase = 1'b0;
    stream_go_column = '0;
    stream_go_top = '0;
    stream_go_bottom = '0;
    stream_go_f = '0;
    stream_go_s = '0;
    cordic_load = 1'b0;
    cordic_mode = CORDIC_PHASE;
    cordic_pivot = column;
    cordic_row = step_row;
    swap = 1'b0;
    swap_a = column;
    swap_b = best;
    swap_clear = 1'b0;
    clear = 1'b0;
    clear_index = '0;
    recip_start = 1'b0;
    recip_index = column;

    if (stream_active) begin
      op.valid = 1'b1;
      if (stream_phase) begin
        op.a_source = A_UNIT_P;
        op.conj_a = 1'b1;
        op.b_index = {1'b0, stream_top, stream_column};
        op.dest = D_W;
        op.dest_index = {stream_top, stream_column};
      end else begin
        case (stream_sub)
          2'd0: begin
            op.a_source = A_UNIT_W;
            op.conj_a = 1'b1;
            op.b_index = {1'b0, stream_f, stream_column};
          end
          2'd1: begin
            op.a_source = A_UNIT_X;
            op.dual = 1'b1;
            op.b_index = {1'b0, stream_s, stream_column};
            op.c_source = C_FORWARD;
            op.dest = D_W;
            op.dest_index = {stream_top, stream_column};
          end
          default: begin
            op.a_source = A_UNIT_W;
            op.negate = 1'b1;
            op.b_index = {1'b0, stream_s, stream_column};
            op.c_source = C_FORWARD;
            op.dest = D_W;
            op.dest_index = {stream_bottom, stream_column};
          end
        endcase
      end
    end

    case (state)
      SCALE: begin
        if (count < 7'd16) begin
          op.valid = 1'b1;
          op.a_source = A_COLUMN_SCALE;
          op.a_index = count[1:0];
          op.b_index = {1'b0, count[3:2], 1'b0, count[1:0]};
          op.dest = D_W;
          op.dest_index = {count[3:2], 1'b0, count[1:0]};
        end
      end

      NORM: begin
        if (count < 7'(norm_ops)) begin
          op.valid = 1'b1;
          op.a_source = A_SQUARE;
          op.conj_a = 1'b1;
          op.b_index = {1'b0, norm_row, 1'b0, norm_column};
          op.c_source = (norm_row == column) ? C_ZERO : C_FORWARD;
          op.dest = (norm_row == 2'd3) ? D_NORM : D_NONE;
          op.dest_index = {3'd0, norm_column};
        end
        if (count == 7'(norm_ops) + 7'd3 && best != column) swap = 1'b1;
      end

      STEP: begin
        if (count == 7'd0) begin
          cordic_load = 1'b1;
          cordic_mode = (step_row == column) ? CORDIC_PHASE : CORDIC_GIVENS;
        end
        if (count == 7'(STEP_THETA)) begin
          op.valid = 1'b1;
          op.a_source = A_INV_GAIN;
          op.b_index = B_NORM;
          op.dest = D_W;
          op.dest_index = {column, 1'b0, column};
          stream_go = 1'b1;
          stream_go_phase = (step_row == column);
          stream_go_column = {1'b0, column} + 3'd1;
          stream_go_top = column;
          stream_go_bottom = step_row;
          stream_go_f = step_row;
          stream_go_s = column;
          if (step_row != column) begin
            clear = 1'b1;
            clear_index = {step_row, 1'b0, column};
          end
        end
        if (count == 7'(STEP_NEXT) && step_row == 2'd3) recip_start = 1'b1;
      end

      LLL: begin
        if (a_mu_now) begin
          op.valid = 1'b1;
          op.a_source = A_RINV;
          op.a_index = a_mu_l;
          op.b_index = {1'b0, a_mu_l, 1'b0, k};
          op.c_source = C_HALF;
          op.dest = D_MU;
        end else if (a_preview) begin
          op.valid = 1'b1;
          op.a_source = A_MU;
          op.negate = 1'b1;
          op.b_index = {1'b0, k - 2'd1, 1'b0, k - 2'd1};
          op.c_source = C_W;
          op.c_index = {k - 2'd1, 1'b0, k};
        end else if (a_t_op) begin
          op.valid = 1'b1;
          op.a_source = A_MU;
          op.negate = 1'b1;
          op.b_index = 6'd32 + {2'd0, a_cnt[1:0] - first_t[1:0], a_l};
          op.c_source = C_T;
          op.c_index = {1'b0, a_cnt[1:0] - first_t[1:0], k};
          op.dest = D_T_ROW;
          op.dest_index = {1'b0, a_cnt[1:0] - first_t[1:0], k};
        end else if (a_r_op) begin
          op.valid = 1'b1;
          op.a_source = A_MU;
          op.negate = 1'b1;
          op.b_index = {1'b0, r_row, 1'b0, a_l};
          op.c_source = C_W;
          op.c_index = {r_row, 1'b0, k};
          op.dest = D_W_GATED;
          op.dest_index = {r_row, 1'b0, k};
        end else if (count == 7'(LLL_BOUND)) begin
          op.valid = 1'b1;
          op.a_source = A_LOVASZ_GAIN;
          op.b_index = {1'b0, k - 2'd1, 1'b0, k - 2'd1};
          op.dest = D_BOUND;
        end

        if (count == 7'(LLL_LOAD)) begin
          cordic_load = 1'b1;
          cordic_mode = CORDIC_LLL;
          cordic_pivot = k;
        end

        if (swap_decided && !stop_seen && count == 7'(LLL_SWAP)) begin
          swap = 1'b1;
          swap_a = k - 2'd1;
          swap_b = k;
          swap_clear = 1'b1;
          op.valid = 1'b1;
          op.a_source = A_INV_GAIN;
          op.b_index = B_NORM;
          op.c_source = C_ZERO;
          op.negate = 1'b0;
          op.dest = D_W;
          op.dest_index = {k - 2'd1, 1'b0, k - 2'd1};
          stream_go = 1'b1;
          stream_go_phase = 1'b0;
          stream_go_column = {1'b0, k};
          stream_go_top = k - 2'd1;
          stream_go_bottom = k;
          stream_go_f = k - 2'd1;
          stream_go_s = k;
        end
        if (swap_decided && !stop_seen && count == 7'(LLL_RECIP_TOP)) begin
          recip_start = 1'b1;
          recip_index = k - 2'd1;
        end
        if (swap_decided && !stop_seen && count == 7'(LLL_RECIP_BOTTOM)) begin
          recip_start = 1'b1;
          recip_index = k;
        end
      end

      default: ;
    endcase
  end

endmodule
