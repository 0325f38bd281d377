// Householder CORDIC of the reduction engine: 3-D vectoring and its inverse, one micro-rotation a cycle.
module kbd_reduce_cordic
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        load,
  input  logic signed [FIX_W-1:0]     in_x,
  input  logic signed [FIX_W-1:0]     in_y,
  input  logic signed [FIX_W-1:0]     in_z,

  input  logic signed [CORDIC_W-1:0]  bound,        // swap threshold in the state format
  output logic                        below,        // x of the state is below the bound
  output logic signed [FIX_W-1:0]     norm,         // held from cycle L+16
  output logic signed [FIX_W-1:0]     unit_x,
  output logic signed [FIX_W-1:0]     unit_y,
  output logic signed [FIX_W-1:0]     unit_z,
  output logic                        busy
);

  typedef logic signed [CORDIC_W-1:0] state_t;

  typedef enum logic [1:0] {
    IDLE,
    VECTOR,
    INVERSE,
    OUTPUT
  } phase_t;

  phase_t                 phase;
  logic [3:0]             shift;            // micro-rotation i minus 1
  logic                   first_inverse;
  state_t                 x;
  state_t                 y;
  state_t                 z;
  logic [CORDIC_STEPS-1:0] sign_y;          // 1 for -1, the latest rotation in bit 0
  logic [CORDIC_STEPS-1:0] sign_z;
  logic                   negated;
  logic                   zero_input;

  // MICRO-ROTATION
  state_t   x_in;
  state_t   y_in;
  state_t   z_in;
  logic     minus_y;
  logic     minus_z;
  logic [4:0] long_shift;
  state_t   x_short;
  state_t   y_short;
  state_t   z_short;
  state_t   x_long;
  state_t   y_long;
  state_t   z_long;
  state_t   x_next;
  state_t   y_next;
  state_t   z_next;

  always_comb begin
    x_in = first_inverse ? CORDIC_START : x;
    y_in = first_inverse ? '0 : y;
    z_in = first_inverse ? '0 : z;
    minus_y = (phase == VECTOR) ? y[CORDIC_W-1] : sign_y[0];
    minus_z = (phase == VECTOR) ? z[CORDIC_W-1] : sign_z[0];
    long_shift = {shift, 1'b1};
    x_short = x_in >>> shift;
    y_short = y_in >>> shift;
    z_short = z_in >>> shift;
    x_long = x_in >>> long_shift;
    y_long = y_in >>> long_shift;
    z_long = z_in >>> long_shift;
    x_next = x_in - x_long + (minus_y ? -y_short : y_short) + (minus_z ? -z_short : z_short);
    y_next = -y_in + (minus_y ? -x_short : x_short) + ((minus_y ^ minus_z) ? -z_long : z_long);
    z_next = -z_in + (minus_z ? -x_short : x_short) + ((minus_y ^ minus_z) ? -y_long : y_long);
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      first_inverse <= 1'b0;
    end else if (load) begin
      phase <= VECTOR;
      first_inverse <= 1'b0;
    end else begin
      case (phase)
        VECTOR: begin
          if (shift == 4'(CORDIC_STEPS - 1)) begin
            phase <= INVERSE;
            first_inverse <= 1'b1;
          end
        end
        INVERSE: begin
          first_inverse <= 1'b0;
          if (shift == 4'd0) phase <= OUTPUT;
        end
        OUTPUT: phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      negated <= in_x[FIX_W-1];
      zero_input <= (in_x == '0) && (in_y == '0) && (in_z == '0);
      x <= (in_x[FIX_W-1] ? -state_t'(in_x) : state_t'(in_x)) <<< CORDIC_GUARD;
      y <= state_t'(in_y) <<< CORDIC_GUARD;
      z <= state_t'(in_z) <<< CORDIC_GUARD;
      shift <= '0;
    end else if (phase == VECTOR) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      sign_y <= {sign_y[CORDIC_STEPS-2:0], y[CORDIC_W-1]};
      sign_z <= {sign_z[CORDIC_STEPS-2:0], z[CORDIC_W-1]};
      if (shift != 4'(CORDIC_STEPS - 1)) shift <= shift + 4'd1;
    end else if (phase == INVERSE) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      sign_y <= sign_y >> 1;
      sign_z <= sign_z >> 1;
      if (shift != 4'd0) shift <= shift - 4'd1;
    end
  end

  // NORM
  function automatic logic signed [FIX_W-1:0] to_fix(input state_t value);
    logic signed [CORDIC_W:0] rounded;
    rounded = ((CORDIC_W+1)'(value) + (CORDIC_W+1)'(1 <<< (CORDIC_GUARD - 1))) >>> CORDIC_GUARD;
    if (rounded > (CORDIC_W+1)'(2**(FIX_W-1) - 1)) return FIX_W'(2**(FIX_W-1) - 1);
    if (rounded < -(CORDIC_W+1)'(2**(FIX_W-1))) return FIX_W'(-(2**(FIX_W-1)));
    return FIX_W'(rounded);
  endfunction

  // The norm leaves the state when the inverse starts, so it is held at that edge.
  always_ff @(posedge clk) begin
    if (first_inverse) norm <= to_fix(x);
  end

  assign below = (x < bound);

  // UNIT VECTOR
  state_t x_clamped;

  always_comb begin
    x_clamped = x[CORDIC_W-1] ? '0 : x;
    if (negated) x_clamped = -x_clamped;
  end

  always_ff @(posedge clk) begin
    if (phase == OUTPUT) begin
      unit_x <= zero_input ? FIX_ONE : to_fix(x_clamped);
      unit_y <= zero_input ? '0 : to_fix(y);
      unit_z <= zero_input ? '0 : to_fix(z);
    end
  end

  assign busy = (phase != IDLE);

endmodule
