// Scaling, rounding and saturation of the 24 LLRs of a vector, one stream a cycle.
module kbd_llr_scale
  import kbd_pkg::*;
#(
  parameter int LANES = 6,
  parameter int BITS = LANES * NUM_LAYERS
)
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  busy,

  input  logic                  load,
  input  logic                  have_best,
  input  logic [DIST_W-1:0]     best_dist,
  input  logic [BITS-1:0]       best_bits,
  input  logic [DIST_W-1:0]     counter_dist [BITS],
  input  logic [BITS-1:0]       counter_seen,
  input  logic [7:0]            modulation,
  input  logic [SCALE_W-1:0]    scale,
  input  logic                  cap,
  input  logic [SLOT_W-1:0]     slot,
  input  logic                  last,
  input  logic                  close,

  output logic                  out_valid,
  output logic [AXIS_W-1:0]     out_data,
  output logic [M_USER_W-1:0]   out_user,
  output logic                  out_last
);

  localparam int DELTA_W = 8;
  localparam int PRODUCT_W = DELTA_W + 4;
  localparam int FIELDS_W = BITS * LLR_W;
  localparam int STREAM_FIELDS_W = LANES * LLR_W;

  // DIFFERENCE SNAPSHOT
  logic [DELTA_W-1:0]  snap_delta [NUM_LAYERS][LANES];
  logic [LANES-1:0]    snap_negative [NUM_LAYERS];
  logic [LANES-1:0]    snap_agreed [NUM_LAYERS];
  logic [7:0]          vector_modulation;
  logic [SCALE_W-1:0]  vector_scale;
  logic                vector_small_scale;        // scale below 16
  logic                vector_zero;
  logic [M_USER_W-1:0] vector_user;
  logic                vector_last;
  logic                step_active;
  logic [1:0]          step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step <= 2'd0;
    end else if (load) begin
      step_active <= 1'b1;
      step <= 2'd0;
    end else if (step_active) begin
      step_active <= (step != 2'd3);
      step <= step + 2'd1;
    end
  end

  // The snapshot moves down one stream every cycle after the load, so stream s is at the
  // bottom in step s.
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_LAYERS; j++) begin
      for (int b = 0; b < LANES; b++) begin
        if (load) begin
          logic [DIST_W-1:0] difference;
          difference = counter_dist[LANES*j+b] - best_dist;
          snap_delta[j][b] <= (difference[DIST_W-1:DELTA_W] != '0) ? '1 : difference[DELTA_W-1:0];
          snap_negative[j][b] <= best_bits[LANES*j+b];
          snap_agreed[j][b] <= ~counter_seen[LANES*j+b];
        end else if (j < NUM_LAYERS - 1) begin
          snap_delta[j][b] <= snap_delta[j+1][b];
          snap_negative[j][b] <= snap_negative[j+1][b];
          snap_agreed[j][b] <= snap_agreed[j+1][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      vector_modulation <= modulation;
      vector_scale <= scale;
      vector_small_scale <= (scale[7:4] == 4'd0);
      vector_zero <= ~have_best | close;
      vector_user[MUSER_TAG +: SLOT_W] <= slot;
      vector_user[MUSER_TRUNC] <= close;
      vector_user[MUSER_NOCAND] <= ~have_best & ~close;
      vector_user[MUSER_CAP] <= cap;
      vector_last <= last | close;
    end
  end

  // PRODUCT
  // A product of 232 or more saturates. With a scale of 16 or more that happens for every
  // difference of 16 or more, so one 8 x 4 product covers both cases: the difference times the
  // low nibble of a small scale, or the low nibble of a small difference times a large scale.
  logic                 product_valid;
  logic [1:0]           product_stream;
  logic [PRODUCT_W-1:0] product [LANES];
  logic [LANES-1:0]     product_saturate;
  logic [LANES-1:0]     product_negative;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= step_active;
  end

  always_ff @(posedge clk) begin
    product_stream <= step;
    product_negative <= snap_negative[0];
    for (int b = 0; b < LANES; b++) begin
      logic [DELTA_W-1:0] wide;
      logic [3:0]         narrow;
      logic [DELTA_W-1:0] delta;
      delta = snap_delta[0][b];
      wide = vector_small_scale ? delta : vector_scale;
      narrow = vector_small_scale ? vector_scale[3:0] : delta[3:0];
      product[b] <= PRODUCT_W'(wide) * PRODUCT_W'(narrow);
      product_saturate[b] <= snap_agreed[0][b] | (~vector_small_scale & (delta[7:4] != 4'd0));
    end
  end

  // ROUNDING AND SATURATION
  logic             round_valid;
  logic [1:0]       round_stream;
  logic [3:0]       round_magnitude [LANES];
  logic [LANES-1:0] round_negative;

  always_ff @(posedge clk) begin
    if (rst)
      round_valid <= 1'b0;
    else
      round_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    round_stream <= product_stream;
    round_negative <= product_negative;
    for (int b = 0; b < LANES; b++) begin
      logic [PRODUCT_W-1:0] sum;

      // Adding 8 rounds half up at the four fraction bits of the scale.
      sum = product[b] + PRODUCT_W'(8);
      if (product_saturate[b] || sum[PRODUCT_W-1:8] != '0 || sum[7:4] == 4'hf)
        round_magnitude[b] <= 4'd15;
      else
        round_magnitude[b] <= sum[7:4];
    end
  end

  // FIELDS
  logic [STREAM_FIELDS_W-1:0] stream_fields;
  logic [FIELDS_W-1:0]        fields;
  logic [2:0]                 used_bits;

  always_comb begin
    case (vector_modulation[2*round_stream +: 2])
      MOD_QPSK:  used_bits = 3'd2;
      MOD_QAM16: used_bits = 3'd4;
      MOD_QAM64: used_bits = 3'd6;
      default:   used_bits = 3'd0;
    endcase
    for (int b = 0; b < LANES; b++) begin
      logic [LLR_W-1:0] magnitude;
      magnitude = {1'b0, round_magnitude[b]};
      if (vector_zero || b >= int'(used_bits))
        stream_fields[LLR_W*b +: LLR_W] = '0;
      else if (round_negative[b])
        stream_fields[LLR_W*b +: LLR_W] = -magnitude;
      else
        stream_fields[LLR_W*b +: LLR_W] = magnitude;
    end
  end

  // Streams enter at the top and move down, so stream 0 ends in the lowest fields.
  always_ff @(posedge clk) begin
    fields <= {stream_fields, fields[FIELDS_W-1:STREAM_FIELDS_W]};
    if (round_valid && round_stream == 2'd3) begin
      out_user <= vector_user;
      out_last <= vector_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= round_valid && round_stream == 2'd3;
  end

  assign out_data = {{(AXIS_W - FIELDS_W){1'b0}}, fields};
  assign busy = step_active | product_valid | round_valid | out_valid;

endmodule
