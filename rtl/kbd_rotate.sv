// Rotation of a received vector by Q^H, one row per cycle.
module kbd_rotate
  import kbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,        // y and G valid, row 4 taken in this cycle
  input  logic [VECTOR_W-1:0]   y,
  input  logic [CTX_Q_W-1:0]    g,            // held until the next read of the Q macros
  output logic                  out_valid,
  output logic [1:0]            out_row,      // 3 first, then 2, 1, 0
  output logic [31:0]           out_value     // imaginary in the high half
);

  logic [VECTOR_W-1:0] y_held;
  logic [1:0]          rows_left;
  logic                row_valid;
  logic [1:0]          row_index;
  logic [VECTOR_W-1:0] row;
  logic                take_row;
  logic [1:0]          take_index;

  // ROW SEQUENCE
  assign take_row = start || (rows_left != 2'd0);
  assign take_index = start ? 2'd3 : rows_left - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left <= 2'd0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= take_row;
      if (start) begin
        rows_left <= 2'd3;
      end else if (rows_left != 2'd0) begin
        rows_left <= rows_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      y_held <= y;
    end
    if (take_row) begin
      row <= g[VECTOR_W*take_index +: VECTOR_W];
      row_index <= take_index;
    end
  end

  // PARTIAL PRODUCTS
  // Each 12 x 12 product is split on the six low and six high bits of y.
  logic signed [11:0] g_real [4];
  logic signed [11:0] g_imag [4];
  logic signed [6:0]  y_real_low [4];
  logic signed [6:0]  y_imag_low [4];
  logic signed [5:0]  y_real_high [4];
  logic signed [5:0]  y_imag_high [4];
  logic signed [19:0] real_low [4];
  logic signed [19:0] real_high [4];
  logic signed [19:0] imag_low [4];
  logic signed [19:0] imag_high [4];
  logic               product_valid;
  logic [1:0]         product_row;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      g_real[c] = row[24*c +: 12];
      g_imag[c] = row[24*c+12 +: 12];
      y_real_low[c] = {1'b0, y_held[24*c +: 6]};
      y_imag_low[c] = {1'b0, y_held[24*c+12 +: 6]};
      y_real_high[c] = y_held[24*c+6 +: 6];
      y_imag_high[c] = y_held[24*c+18 +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      product_row <= row_index;
      for (int c = 0; c < 4; c++) begin
        real_low[c] <= 20'(g_real[c] * y_real_low[c]) - 20'(g_imag[c] * y_imag_low[c]);
        real_high[c] <= 20'(g_real[c] * y_real_high[c]) - 20'(g_imag[c] * y_imag_high[c]);
        imag_low[c] <= 20'(g_real[c] * y_imag_low[c]) + 20'(g_imag[c] * y_real_low[c]);
        imag_high[c] <= 20'(g_real[c] * y_imag_high[c]) + 20'(g_imag[c] * y_real_high[c]);
      end
    end
  end

  // ROW SUM
  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic signed [27:0] row_real;
  logic signed [27:0] row_imag;
  logic               sum_valid;
  logic [1:0]         sum_row;

  always_comb begin
    sum_real = 28'sd0;
    sum_imag = 28'sd0;
    for (int c = 0; c < 4; c++) begin
      sum_real = sum_real + 28'(real_low[c]) + (28'(real_high[c]) <<< 6);
      sum_imag = sum_imag + 28'(imag_low[c]) + (28'(imag_high[c]) <<< 6);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      row_real <= sum_real;
      row_imag <= sum_imag;
      sum_row <= product_row;
    end
  end

  // ROUND TO THE SCALE OF R
  function automatic logic [15:0] round_saturate(input logic signed [27:0] value);
    logic signed [27:0] shifted;
    shifted = (value + 28'sd512) >>> 10;
    if (shifted > 28'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -28'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_row <= sum_row;
      out_value <= {round_saturate(row_imag), round_saturate(row_real)};
    end
  end

endmodule
