// Shared complex multiplier of the reduction engine: four 26 x 26 products, result in cycle t+4.
module kbd_reduce_cmul
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // issue
  input  logic                issue_valid,
  input  logic [CPLX_W-1:0]   issue_a,
  input  logic [CPLX_W-1:0]   issue_b,
  input  logic [CPLX_W-1:0]   issue_c,
  input  logic                issue_forward,   // add the previous forward value instead of C
  input  logic                issue_conj_a,
  input  logic                issue_negate,
  input  logic                issue_dual,
  input  dest_t               issue_dest,
  input  logic [4:0]          issue_dest_index,

  // result, in the last stage
  output logic                result_valid,
  output logic [CPLX_W-1:0]   result,
  output dest_t               result_dest,
  output logic [4:0]          result_dest_index
);

  localparam int CHUNKS = 4;
  localparam int PART_W = 34;
  localparam int PRODUCT_W = 2 * FIX_W;

  typedef logic signed [FIX_W-1:0] fix_t;

  // OPERAND STAGE
  logic               s0_valid;
  fix_t               s0_a_re;
  fix_t               s0_a_im;
  fix_t               s0_b_re;
  fix_t               s0_b_im;
  fix_t               s0_d_re;
  fix_t               s0_d_im;
  logic [CPLX_W-1:0]  s0_c;
  logic               s0_forward;
  logic               s0_conj_a;
  logic               s0_negate;
  logic               s0_dual;
  dest_t              s0_dest;
  logic [4:0]         s0_dest_index;
  logic [CPLX_W-1:0]  previous_b;

  always_ff @(posedge clk) begin
    if (rst) s0_valid <= 1'b0;
    else s0_valid <= issue_valid;
  end

  // The dual mode multiplies the coefficient x by B and by the previous operation's B, so the
  // second pair of products takes x in place of the imaginary coefficient.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s0_a_re <= issue_a[FIX_W-1:0];
      s0_a_im <= issue_dual ? issue_a[FIX_W-1:0] : issue_a[CPLX_W-1:FIX_W];
      s0_b_re <= issue_b[FIX_W-1:0];
      s0_b_im <= issue_b[CPLX_W-1:FIX_W];
      s0_d_re <= issue_dual ? previous_b[FIX_W-1:0] : issue_b[FIX_W-1:0];
      s0_d_im <= issue_dual ? previous_b[CPLX_W-1:FIX_W] : issue_b[CPLX_W-1:FIX_W];
      s0_c <= issue_c;
      s0_forward <= issue_forward;
      s0_conj_a <= issue_conj_a;
      s0_negate <= issue_negate;
      s0_dual <= issue_dual;
      s0_dest <= issue_dest;
      s0_dest_index <= issue_dest_index;
      previous_b <= issue_b;
    end
  end

  // PARTIAL PRODUCTS
  // Products 0 to 3 are a_re*b_re, a_im*d_im, a_re*b_im and a_im*d_re. B is cut into chunks of
  // 7, 7, 6 and 6 bits, the top one signed, and each chunk product is formed in this stage.
  function automatic logic signed [PART_W-1:0] chunk_product(input fix_t a, input fix_t b, input int chunk);
    logic signed [7:0] piece;
    case (chunk)
      0: piece = $signed({1'b0, b[6:0]});
      1: piece = $signed({1'b0, b[13:7]});
      2: piece = $signed({2'b00, b[19:14]});
      default: piece = $signed({{2{b[25]}}, b[25:20]});
    endcase
    return PART_W'(a * piece);
  endfunction

  logic                            s1_valid;
  logic signed [PART_W-1:0]        s1_part [4][CHUNKS];
  logic [CPLX_W-1:0]               s1_c;
  logic                            s1_forward;
  logic                            s1_conj_a;
  logic                            s1_negate;
  logic                            s1_dual;
  dest_t                           s1_dest;
  logic [4:0]                      s1_dest_index;

  always_ff @(posedge clk) begin
    if (rst) s1_valid <= 1'b0;
    else s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        s1_part[0][chunk] <= chunk_product(s0_a_re, s0_b_re, chunk);
        s1_part[1][chunk] <= chunk_product(s0_a_im, s0_d_im, chunk);
        s1_part[2][chunk] <= chunk_product(s0_a_re, s0_b_im, chunk);
        s1_part[3][chunk] <= chunk_product(s0_a_im, s0_d_re, chunk);
      end
      s1_c <= s0_c;
      s1_forward <= s0_forward;
      s1_conj_a <= s0_conj_a;
      s1_negate <= s0_negate;
      s1_dual <= s0_dual;
      s1_dest <= s0_dest;
      s1_dest_index <= s0_dest_index;
    end
  end

  // PRODUCT SUMS
  logic                            s2_valid;
  logic signed [PRODUCT_W-1:0]     s2_product [4];
  logic [CPLX_W-1:0]               s2_c;
  logic                            s2_forward;
  logic                            s2_conj_a;
  logic                            s2_negate;
  logic                            s2_dual;
  dest_t                           s2_dest;
  logic [4:0]                      s2_dest_index;

  always_ff @(posedge clk) begin
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int p = 0; p < 4; p++) begin
        s2_product[p] <= PRODUCT_W'(s1_part[p][0])
                       + (PRODUCT_W'(s1_part[p][1]) <<< 7)
                       + (PRODUCT_W'(s1_part[p][2]) <<< 14)
                       + (PRODUCT_W'(s1_part[p][3]) <<< 20);
      end
      s2_c <= s1_c;
      s2_forward <= s1_forward;
      s2_conj_a <= s1_conj_a;
      s2_negate <= s1_negate;
      s2_dual <= s1_dual;
      s2_dest <= s1_dest;
      s2_dest_index <= s1_dest_index;
    end
  end

  // ROUNDING AND ADDEND
  localparam int SUM_W = PRODUCT_W + 2;

  function automatic fix_t round_add(input logic signed [SUM_W-1:0] product, input fix_t addend);
    logic signed [SUM_W+1:0] sum;
    logic signed [SUM_W-FIX_FRAC+1:0] value;
    sum = (SUM_W+2)'(product) + (SUM_W+2)'(1 <<< (FIX_FRAC - 1)) + ((SUM_W+2)'(addend) <<< FIX_FRAC);
    value = sum[SUM_W+1:FIX_FRAC];
    if (value > (SUM_W-FIX_FRAC+2)'(2**(FIX_W-1) - 1)) return fix_t'(2**(FIX_W-1) - 1);
    if (value < -(SUM_W-FIX_FRAC+2)'(2**(FIX_W-1))) return fix_t'(-(2**(FIX_W-1)));
    return fix_t'(value);
  endfunction

  logic [CPLX_W-1:0]         forward;
  logic signed [SUM_W-1:0]   sum_re;
  logic signed [SUM_W-1:0]   sum_im;
  logic signed [SUM_W-1:0]   term_re;
  logic signed [SUM_W-1:0]   term_im;
  logic [CPLX_W-1:0]         addend;
  fix_t                      result_re;
  fix_t                      result_im;
  fix_t                      side_re;
  fix_t                      side_im;

  always_comb begin
    term_re = s2_dual ? '0 : (s2_conj_a ? SUM_W'(s2_product[1]) : -SUM_W'(s2_product[1]));
    term_im = s2_dual ? '0 : (s2_conj_a ? -SUM_W'(s2_product[3]) : SUM_W'(s2_product[3]));
    sum_re = SUM_W'(s2_product[0]) + term_re;
    sum_im = SUM_W'(s2_product[2]) + term_im;
    if (s2_negate) begin
      sum_re = -sum_re;
      sum_im = -sum_im;
    end
    addend = s2_forward ? forward : s2_c;
    result_re = round_add(sum_re, addend[FIX_W-1:0]);
    result_im = round_add(sum_im, addend[CPLX_W-1:FIX_W]);
    side_re = round_add(SUM_W'(s2_product[3]), '0);
    side_im = round_add(SUM_W'(s2_product[1]), '0);
  end

  always_ff @(posedge clk) begin
    if (s2_valid) forward <= s2_dual ? {side_im, side_re} : {result_im, result_re};
  end

  assign result_valid = s2_valid;
  assign result = {result_im, result_re};
  assign result_dest = s2_dest;
  assign result_dest_index = s2_dest_index;

endmodule
