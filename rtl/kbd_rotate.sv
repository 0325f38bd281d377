// Rotation of a received vector by Q^H, one row in one or two cycles.
module kbd_rotate
  import kbd_pkg::*;
#(
  parameter int ROW_CYCLES = 1,                // 2 halves the multipliers, needs K >= 8
  localparam int COLUMNS = 4 / ROW_CYCLES,     // entries of a row per cycle
  localparam int PART_W = COLUMNS * CPLX_IQ_W
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,        // y and G valid, row 4 taken in this cycle
  input  logic [VECTOR_W-1:0]   y,
  input  logic [CTX_Q_W-1:0]    g,            // held until the next read of the Q macros
  output logic                  out_valid,
  output logic [1:0]            out_row,      // 3 first, then 2, 1, 0
  output logic [31:0]           out_value     // imaginary in the high half
);

  localparam int STEPS = 4 * ROW_CYCLES;

  logic [VECTOR_W-1:0] y_held;
  logic [3:0]          steps_left;
  logic                take;
  logic [3:0]          take_step;            // 0 for row 4, first part
  logic [1:0]          take_row;
  logic [1:0]          take_part;
  logic                part_valid;
  logic                part_first;
  logic                part_last;
  logic [1:0]          part_row;
  logic [PART_W-1:0]   g_part;
  logic [PART_W-1:0]   y_part;
  logic [PART_W-1:0]   y_copy;               // for the products of G imaginary

  // STEP SEQUENCE
  assign take = start || (steps_left != 4'd0);
  assign take_step = start ? 4'd0 : 4'(STEPS) - steps_left;
  assign take_row = 2'd3 - 2'(take_step / ROW_CYCLES);
  assign take_part = 2'(take_step % ROW_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 4'd0;
      part_valid <= 1'b0;
    end else begin
      part_valid <= take;
      if (start) begin
        steps_left <= 4'(STEPS - 1);
      end else if (steps_left != 4'd0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      y_held <= y;
    end
    if (take) begin
      g_part <= g[VECTOR_W*take_row + PART_W*take_part +: PART_W];
      part_row <= take_row;
      part_first <= (take_part == 2'd0);
      part_last <= (take_part == 2'(ROW_CYCLES - 1));
    end
  end

  // Two copies of the y part halve the load on each register.
  if (ROW_CYCLES == 1) begin : g_whole_rows
    assign y_part = y_held;
    assign y_copy = y_held;
  end else begin : g_half_rows
    logic [PART_W-1:0] y_next;

    assign y_next = start ? y[PART_W-1:0] : y_held[PART_W*take_part +: PART_W];

    always_ff @(posedge clk) begin
      if (take) begin
        y_part <= y_next;
        y_copy <= y_next;
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each 12 x 12 product is split on the six low and six high bits of y.
  logic signed [11:0] g_real [COLUMNS];
  logic signed [11:0] g_imag [COLUMNS];
  logic signed [6:0]  y_real_low [COLUMNS];
  logic signed [6:0]  y_imag_low [COLUMNS];
  logic signed [5:0]  y_real_high [COLUMNS];
  logic signed [5:0]  y_imag_high [COLUMNS];
  logic signed [6:0]  copy_real_low [COLUMNS];
  logic signed [6:0]  copy_imag_low [COLUMNS];
  logic signed [5:0]  copy_real_high [COLUMNS];
  logic signed [5:0]  copy_imag_high [COLUMNS];
  logic signed [19:0] real_low [COLUMNS];
  logic signed [19:0] real_high [COLUMNS];
  logic signed [19:0] imag_low [COLUMNS];
  logic signed [19:0] imag_high [COLUMNS];
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_row;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      g_real[c] = g_part[24*c +: 12];
      g_imag[c] = g_part[24*c+12 +: 12];
      y_real_low[c] = {1'b0, y_part[24*c +: 6]};
      y_imag_low[c] = {1'b0, y_part[24*c+12 +: 6]};
      y_real_high[c] = y_part[24*c+6 +: 6];
      y_imag_high[c] = y_part[24*c+18 +: 6];
      copy_real_low[c] = {1'b0, y_copy[24*c +: 6]};
      copy_imag_low[c] = {1'b0, y_copy[24*c+12 +: 6]};
      copy_real_high[c] = y_copy[24*c+6 +: 6];
      copy_imag_high[c] = y_copy[24*c+18 +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_row <= part_row;
      product_first <= part_first;
      product_last <= part_last;
      for (int c = 0; c < COLUMNS; c++) begin
        real_low[c] <= 20'(g_real[c] * y_real_low[c]) - 20'(g_imag[c] * copy_imag_low[c]);
        real_high[c] <= 20'(g_real[c] * y_real_high[c]) - 20'(g_imag[c] * copy_imag_high[c]);
        imag_low[c] <= 20'(g_real[c] * y_imag_low[c]) + 20'(g_imag[c] * copy_real_low[c]);
        imag_high[c] <= 20'(g_real[c] * y_imag_high[c]) + 20'(g_imag[c] * copy_real_high[c]);
      end
    end
  end

  // ROW SUM
  // With two parts a row, the first part's sum waits in the row register for the second.
  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic signed [27:0] row_real;
  logic signed [27:0] row_imag;
  logic               sum_valid;
  logic [1:0]         sum_row;

  always_comb begin
    sum_real = product_first ? 28'sd0 : row_real;
    sum_imag = product_first ? 28'sd0 : row_imag;
    for (int c = 0; c < COLUMNS; c++) begin
      sum_real = sum_real + 28'(real_low[c]) + (28'(real_high[c]) <<< 6);
      sum_imag = sum_imag + 28'(imag_low[c]) + (28'(imag_high[c]) <<< 6);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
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
