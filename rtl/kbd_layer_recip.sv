// Reciprocal of one layer's diagonal entry by a seed table and one Newton-Raphson step.
module kbd_layer_recip
  import kbd_pkg::*;
(
  input  logic        clk,
  input  logic        start,      // diagonal valid, first of four steps
  input  logic [12:0] diagonal,   // max(R(i,i), 0)
  output logic [11:0] x1,         // about 4096 * 4096 / mantissa
  output logic [3:0]  shift       // leading-one position of the diagonal
);

  logic [2:0] step;

  logic [7:0]  factor;       // x0 from the seed table
  logic [12:0] operand;      // the mantissa, then 2^21 - t scaled
  logic [3:0]  shift_0;
  logic        zero_0;

  logic [20:0] t_1;
  logic [3:0]  shift_1;
  logic        zero_1;

  logic [3:0]  shift_2;
  logic        zero_2;

  logic [3:0]  leading;
  logic [12:0] normalised;
  logic [7:0]  seed;
  logic [20:0] product;

  // STEP STROBES
  always_ff @(posedge clk) begin
    step <= {step[1:0], start};
  end

  // NORMALISE AND SEED
  always_comb begin
    leading = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (diagonal[bit_index]) begin
        leading = 4'(bit_index);
      end
    end
    normalised = diagonal << (4'd12 - leading);
  end

  always_comb begin
    case (normalised[11:8])
      4'd0: seed = 8'd248;
      4'd1: seed = 8'd234;
      4'd2: seed = 8'd221;
      4'd3: seed = 8'd210;
      4'd4: seed = 8'd200;
      4'd5: seed = 8'd191;
      4'd6: seed = 8'd182;
      4'd7: seed = 8'd174;
      4'd8: seed = 8'd167;
      4'd9: seed = 8'd161;
      4'd10: seed = 8'd155;
      4'd11: seed = 8'd149;
      4'd12: seed = 8'd144;
      4'd13: seed = 8'd139;
      4'd14: seed = 8'd134;
      default: seed = 8'd130;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      factor <= seed;
      shift_0 <= leading;
      zero_0 <= (diagonal == 13'd0);
    end
  end

  // The operand is the mantissa for the first product and 2^21 - t, scaled, for the second.
  always_ff @(posedge clk) begin
    if (start) begin
      operand <= normalised;
    end else if (step[1]) begin
      operand <= 13'((22'h200000 - {1'b0, t_1}) >> 8);
    end
  end

  // One multiplier serves both products, m x0 in step 0 and x0 e in step 2.
  assign product = factor * operand;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      t_1 <= product;
      shift_1 <= shift_0;
      zero_1 <= zero_0;
    end
  end

  // TWO MINUS PRODUCT
  always_ff @(posedge clk) begin
    if (step[1]) begin
      shift_2 <= shift_1;
      zero_2 <= zero_1;
    end
  end

  // SECOND PRODUCT
  always_ff @(posedge clk) begin
    if (step[2]) begin
      x1 <= zero_2 ? 12'd0 : product[19:8];
      shift <= zero_2 ? 4'd0 : shift_2;
    end
  end

endmodule
