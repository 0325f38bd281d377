// Newton-Raphson reciprocal of the reduction engine: seed table and two steps on one 17 x 17 multiplier.
module kbd_reduce_recip
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     start,
  input  logic signed [FIX_W-1:0]  in_x,
  input  logic [1:0]               in_index,

  output logic                     done,        // result valid in this cycle only
  output logic [1:0]               done_index,
  output logic signed [FIX_W-1:0]  result,
  output logic                     busy
);

  localparam int M_W = 17;
  localparam int LAST_STEP = 11;

  function automatic logic [9:0] seed(input logic [3:0] index);
    case (index)
      4'd0: return 10'd496;
      4'd1: return 10'd468;
      4'd2: return 10'd443;
      4'd3: return 10'd420;
      4'd4: return 10'd400;
      4'd5: return 10'd381;
      4'd6: return 10'd364;
      4'd7: return 10'd349;
      4'd8: return 10'd334;
      4'd9: return 10'd321;
      4'd10: return 10'd309;
      4'd11: return 10'd298;
      4'd12: return 10'd287;
      4'd13: return 10'd278;
      4'd14: return 10'd269;
      default: return 10'd260;
    endcase
  endfunction

  logic                    active;
  logic [3:0]              step;
  logic [1:0]              index;
  logic signed [FIX_W-1:0] x;
  logic                    not_positive;
  logic [4:0]              leading;
  logic [M_W-1:0]          mantissa;
  logic [M_W-1:0]          y;
  logic [M_W-1:0]          factor;

  // STEP COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      step <= step + 4'd1;
      if (step == 4'(LAST_STEP - 1)) active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= in_x;
      index <= in_index;
    end
  end

  // NORMALISATION
  logic [4:0]     leading_next;
  logic [24:0]    normalised;

  always_comb begin
    leading_next = '0;
    for (int b = 0; b < 25; b++) begin
      if (x[b]) leading_next = 5'(b);
    end
    normalised = x[24:0] << (5'd24 - leading_next);
  end

  always_ff @(posedge clk) begin
    if (active && step == 4'd0) begin
      not_positive <= x[FIX_W-1] || (x == '0);
      leading <= leading_next;
      mantissa <= normalised[24:8];
    end
  end

  // MULTIPLIER
  // Steps 2-3, 4-5, 6-7 and 8-9 are the four multiplications m*y0, y0*e0, m*y1 and y1*e1, each
  // in two stages: chunk products, then their sum.
  logic              multiply_second;   // the second operand pair, y times e
  logic [M_W-1:0]    operand_a;
  logic [M_W-1:0]    operand_b;
  logic [M_W+8:0]    part_low;
  logic [M_W+7:0]    part_high;
  logic [2*M_W-1:0]  product;
  logic [M_W-1:0]    shifted;

  always_comb begin
    multiply_second = !step[1];
    operand_a = multiply_second ? y : mantissa;
    operand_b = multiply_second ? factor : y;
    product = (2*M_W)'(part_low) + ((2*M_W)'(part_high) << 9);
    shifted = M_W'(product >> 16);
  end

  always_ff @(posedge clk) begin
    if (active && !step[0]) begin
      part_low <= operand_a * operand_b[8:0];
      part_high <= operand_a * operand_b[16:9];
    end
  end

  always_ff @(posedge clk) begin
    if (active && step == 4'd1) y <= {seed(mantissa[15:12]), 7'd0};
    else if (active && step >= 4'd3 && step <= 4'd9 && step[0]) begin
      if (step[1]) factor <= ~shifted;
      else y <= shifted;
    end
  end

  // RESULT
  logic [M_W+9:0] scaled;

  always_comb begin
    if (leading <= 5'd10) scaled = (M_W+10)'(y) << (5'd10 - leading);
    else scaled = ((M_W+10)'(y) + ((M_W+10)'(1) << (leading - 5'd11))) >> (leading - 5'd10);
  end

  always_comb begin
    if (not_positive) result = '0;
    else if (scaled > (M_W+10)'(2**(FIX_W-1) - 1)) result = FIX_W'(2**(FIX_W-1) - 1);
    else result = FIX_W'(scaled);
  end

  assign done = active && (step == 4'(LAST_STEP - 1));
  assign done_index = index;
  assign busy = active;

endmodule
