// Register file of the reduction engine: working matrix [R | G], transform T and the scalars.
module kbd_reduce_regfile
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                                  clk,

  // load at the pop
  input  logic                                  load,
  input  logic [H_W-1:0]                        load_h,

  // multiplier results
  input  logic                                  result_valid,
  input  logic [CPLX_W-1:0]                     result,
  input  dest_t                                 result_dest,
  input  logic [4:0]                            result_dest_index,

  // column exchange in R and T, with W(b, a) cleared when swap_clear is set
  input  logic                                  swap,
  input  logic [1:0]                            swap_a,
  input  logic [1:0]                            swap_b,
  input  logic                                  swap_clear,

  // direct clear of one W entry
  input  logic                                  clear,
  input  logic [4:0]                            clear_index,

  // reciprocal results
  input  logic                                  recip_done,
  input  logic [1:0]                            recip_index,
  input  logic signed [FIX_W-1:0]               recip_result,

  output logic [W_ENTRIES-1:0][CPLX_W-1:0]      w,
  output logic [T_ENTRIES-1:0][3:0]             t_re,
  output logic [T_ENTRIES-1:0][3:0]             t_im,
  output logic [3:0][FIX_W-1:0]                 rinv,
  output logic [3:0][FIX_W-1:0]                 norm,
  output logic signed [FIX_W-FIX_FRAC-1:0]      mu_re,
  output logic signed [FIX_W-FIX_FRAC-1:0]      mu_im,
  output logic signed [CORDIC_W-1:0]            bound,
  output logic                                  t_fail
);

  localparam int INT_W = FIX_W - FIX_FRAC;

  logic signed [FIX_W-1:0] result_re;
  logic signed [FIX_W-1:0] result_im;
  logic signed [INT_W-1:0] integer_re;
  logic signed [INT_W-1:0] integer_im;
  logic                    in_range;
  logic [1:0]              t_row;
  logic [1:0]              t_column;
  logic                    write_w;
  logic signed [FIX_W-1:0] bound_word;

  assign result_re = result[FIX_W-1:0];
  assign result_im = result[CPLX_W-1:FIX_W];
  assign integer_re = result_re[FIX_W-1:FIX_FRAC];
  assign integer_im = result_im[FIX_W-1:FIX_FRAC];
  assign in_range = (integer_re <= INT_W'(MAX_T)) && (integer_re >= -INT_W'(MAX_T))
                 && (integer_im <= INT_W'(MAX_T)) && (integer_im >= -INT_W'(MAX_T));
  assign t_row = result_dest_index[3:2];
  assign t_column = result_dest_index[1:0];
  assign write_w = result_valid && ((result_dest == D_W) || (result_dest == D_W_GATED && !t_fail));

  // WORKING MATRIX
  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          logic [CPLX_IQ_W-1:0] entry;
          entry = load_h[CPLX_IQ_W*(4*r+c) +: CPLX_IQ_W];
          w[8*r+c] <= {FIX_W'($signed(entry[2*IQ_W-1:IQ_W])) <<< 2, FIX_W'($signed(entry[IQ_W-1:0])) <<< 2};
          w[8*r+4+c] <= (r == c) ? CPLX_W'(FIX_ONE) : '0;
        end
      end
    end else begin
      if (write_w) w[result_dest_index] <= result;
      if (clear) w[clear_index] <= '0;
      if (swap) begin
        for (int r = 0; r < 4; r++) begin
          w[8*r+swap_a] <= w[8*r+swap_b];
          w[8*r+swap_b] <= w[8*r+swap_a];
        end
        if (swap_clear) w[8*swap_b+swap_a] <= '0;
      end
    end
  end

  // TRANSFORM
  // A size-reduction step writes its T column only when all four rows are in range, so rows
  // 0 to 2 wait in the stage until row 3 arrives.
  logic [2:0][3:0] stage_re;
  logic [2:0][3:0] stage_im;

  always_ff @(posedge clk) begin
    if (result_valid && result_dest == D_T_ROW) begin
      if (t_row == 2'd0) t_fail <= !in_range;
      else t_fail <= t_fail || !in_range;
      if (t_row != 2'd3) begin
        stage_re[t_row] <= integer_re[3:0];
        stage_im[t_row] <= integer_im[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          t_re[4*r+c] <= (r == c) ? 4'd1 : 4'd0;
          t_im[4*r+c] <= 4'd0;
        end
      end
    end else if (result_valid && result_dest == D_T_ROW && t_row == 2'd3 && !t_fail && in_range) begin
      for (int r = 0; r < 3; r++) begin
        t_re[4*r+t_column] <= stage_re[r];
        t_im[4*r+t_column] <= stage_im[r];
      end
      t_re[12+t_column] <= integer_re[3:0];
      t_im[12+t_column] <= integer_im[3:0];
    end else if (swap) begin
      for (int r = 0; r < 4; r++) begin
        t_re[4*r+swap_a] <= t_re[4*r+swap_b];
        t_im[4*r+swap_a] <= t_im[4*r+swap_b];
        t_re[4*r+swap_b] <= t_re[4*r+swap_a];
        t_im[4*r+swap_b] <= t_im[4*r+swap_a];
      end
    end
  end

  // SCALARS
  always_ff @(posedge clk) begin
    if (result_valid && result_dest == D_NORM) norm[result_dest_index[1:0]] <= result_re;
    if (result_valid && result_dest == D_MU) begin
      mu_re <= integer_re;
      mu_im <= integer_im;
    end
    if (result_valid && result_dest == D_BOUND) bound_word <= result_re;
    if (recip_done) rinv[recip_index] <= recip_result;
  end

  // The CORDIC compares its unrounded state, so rnd(x, 5) < D becomes x < 32 D - 16. The bound
  // is formed a cycle after D, long before the comparison.
  always_ff @(posedge clk) begin
    bound <= (CORDIC_W'(bound_word) <<< CORDIC_GUARD) - CORDIC_W'(16);
  end

endmodule
