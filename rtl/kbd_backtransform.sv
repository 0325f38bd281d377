// Back-transform x = T u of one candidate a cycle, with the constellation check and bit decode.
module kbd_backtransform
  import kbd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  output logic                          busy,

  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_final,
  input  logic [NUM_LAYERS*2*U_W-1:0]   in_u,
  input  logic [DIST_W-1:0]             in_dist,
  input  logic [AXIS_W-1:0]             transform,      // captured macro 5 word
  input  logic [2*NUM_LAYERS-1:0]       modulation,     // valid while in_first is high

  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_final,
  output logic                          out_inside,
  output logic [6*NUM_LAYERS-1:0]       out_bits,       // bit b of stream j at 6j+b
  output logic [DIST_W-1:0]             out_dist
);

  localparam int PART_W = T_W + U_W + 1;                // two 4x8 products, 13 bits
  localparam int X_W = PART_W + 2;                      // sum of four, 15 bits

  // PRODUCT STAGE
  logic                     product_valid;
  logic                     product_first;
  logic                     product_final;
  logic [DIST_W-1:0]        product_dist;
  logic [2*NUM_LAYERS-1:0]  product_modulation;
  logic signed [PART_W-1:0] part_real [NUM_LAYERS][NUM_LAYERS];
  logic signed [PART_W-1:0] part_imag [NUM_LAYERS][NUM_LAYERS];

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  // Datapath registers load every cycle because the valid flags qualify them downstream.
  always_ff @(posedge clk) begin
    product_first <= in_first;
    product_final <= in_final;
    product_dist <= in_dist;
    for (int row = 0; row < NUM_LAYERS; row++) begin
      for (int column = 0; column < NUM_LAYERS; column++) begin
        logic signed [T_W-1:0] t_real;
        logic signed [T_W-1:0] t_imag;
        logic signed [U_W-1:0] u_real;
        logic signed [U_W-1:0] u_imag;
        t_real = transform[8*(4*row+column) +: T_W];
        t_imag = transform[8*(4*row+column)+4 +: T_W];
        u_real = in_u[2*U_W*column +: U_W];
        u_imag = in_u[2*U_W*column+U_W +: U_W];
        part_real[row][column] <= PART_W'(t_real * u_real) - PART_W'(t_imag * u_imag);
        part_imag[row][column] <= PART_W'(t_real * u_imag) + PART_W'(t_imag * u_real);
      end
    end
    if (in_valid && in_first)
      product_modulation <= modulation;
  end

  // ROW SUM STAGE
  logic                     sum_valid;
  logic                     sum_first;
  logic                     sum_final;
  logic [DIST_W-1:0]        sum_dist;
  logic [2*NUM_LAYERS-1:0]  sum_modulation;
  logic signed [X_W-1:0]    x_real [NUM_LAYERS];
  logic signed [X_W-1:0]    x_imag [NUM_LAYERS];

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_final <= product_final;
    sum_dist <= product_dist;
    for (int row = 0; row < NUM_LAYERS; row++) begin
      x_real[row] <= X_W'(part_real[row][0]) + X_W'(part_real[row][1])
                   + X_W'(part_real[row][2]) + X_W'(part_real[row][3]);
      x_imag[row] <= X_W'(part_imag[row][0]) + X_W'(part_imag[row][1])
                   + X_W'(part_imag[row][2]) + X_W'(part_imag[row][3]);
    end
    if (product_valid && product_first)
      sum_modulation <= product_modulation;
  end

  // CHECK AND DECODE STAGE
  logic [2*NUM_LAYERS-1:0] coordinate_ok;
  logic [6*NUM_LAYERS-1:0] bits;

  always_comb begin
    for (int j = 0; j < NUM_LAYERS; j++) begin
      logic [1:0] code;
      code = sum_modulation[2*j +: 2];
      for (int part = 0; part < 2; part++) begin
        logic [X_W-1:0] value;
        logic           within_1;
        logic           within_3;
        logic           within_7;
        logic           sign;
        logic [1:0]     level;
        value = (part == 0) ? x_real[j] : x_imag[j];

        // An odd value is within +-L (L = 2^n - 1) when bits X_W-1 down to n are all equal.
        within_1 = (value[X_W-1:1] == '0) || (value[X_W-1:1] == '1);
        within_3 = (value[X_W-1:2] == '0) || (value[X_W-1:2] == '1);
        within_7 = (value[X_W-1:3] == '0) || (value[X_W-1:3] == '1);
        case (code)
          MOD_QPSK:  coordinate_ok[2*j+part] = value[0] & within_1;
          MOD_QAM16: coordinate_ok[2*j+part] = value[0] & within_3;
          MOD_QAM64: coordinate_ok[2*j+part] = value[0] & within_7;
          default:   coordinate_ok[2*j+part] = 1'b1;
        endcase

        sign = value[X_W-1];
        level = value[2:1] ^ {2{sign}};
        bits[6*j+part] = sign;
        bits[6*j+2+part] = (code == MOD_QAM16) ? level[0] : level[1];
        bits[6*j+4+part] = ~(level[1] ^ level[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    out_first <= sum_first;
    out_final <= sum_final;
    out_dist <= sum_dist;
    out_inside <= &coordinate_ok;
    out_bits <= bits;
  end

  assign busy = product_valid | sum_valid | out_valid;

endmodule
