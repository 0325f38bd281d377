// One K-best layer unit with parent preparation, frontier and survivor output.
module kbd_layer
  import kbd_pkg::*;
#(
  parameter int LAYER = 1,
  parameter int K = KBEST,
  parameter bit EARLY_CAPTURE = 1'b0,                 // capture K cycles before constants_start
  localparam int COLUMNS = 4 - LAYER,                 // interference columns
  localparam int IN_W = (COLUMNS > 0) ? 16 * COLUMNS : 16,
  localparam int OUT_W = 16 * (COLUMNS + 1)
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    context_load,      // two cycles after the layer's read
  input  logic [AXIS_W-1:0]       context_data,      // macro 3 for layers 1 and 4, else macro 4
  input  logic                    constants_start,   // T3 - 4
  input  logic [31:0]             rotated,           // y~ row, imaginary in the high half

  input  logic                    parent_valid,
  input  logic                    parent_first,
  input  logic [IN_W-1:0]         parent_path,
  input  logic [IN_W-1:0]         parent_copy,       // same as parent_path, own driver
  input  logic [DIST_W-1:0]       parent_dist,

  output logic                    child_valid,
  output logic                    child_first,
  output logic [OUT_W-1:0]        child_path,
  output logic [OUT_W-1:0]        child_copy,        // for the next layer's products
  output logic [DIST_W-1:0]       child_dist
);

  localparam int ARRAY_COLUMNS = (COLUMNS > 0) ? COLUMNS : 1;
  localparam int PARTS = (LAYER == 4) ? 1 : 2;        // layer 4 prepares one part a cycle
  localparam int SLOTS = (LAYER == 4) ? 1 : K;
  localparam int SHADOW = (SLOTS > 1) ? SLOTS - 1 : 1;
  localparam int MAX_DIST = (1 << DIST_W) - 1;

  // CONTEXT FIELDS
  function automatic int diagonal_lsb(input int layer);
    case (layer)
      4: return RA_R44;
      3: return RB_R33;
      2: return RB_R22;
      default: return RA_R11;
    endcase
  endfunction

  function automatic int off_lsb(input int layer, input int column);
    case (layer)
      3: return RB_R34;
      2: return (column == 0) ? RB_R23 : RB_R24;
      default: return (column == 0) ? RA_R12 : ((column == 1) ? RA_R13 : RA_R14);
    endcase
  endfunction

  function automatic int parity_bit(input int layer);
    case (layer)
      4: return TAG_HALF_LSB + TAGA_PARITY4;
      3: return TAG_HALF_LSB + TAGB_PARITY3;
      2: return TAG_HALF_LSB + TAGB_PARITY2;
      default: return TAG_HALF_LSB + TAGA_PARITY1;
    endcase
  endfunction

  localparam int DIAG_LSB = diagonal_lsb(LAYER);
  localparam int PARITY_BIT = parity_bit(LAYER);

  // SATURATION AND QUANTISATION
  function automatic logic signed [17:0] saturate18(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sd131071;
    end
    if (value < -26'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [9:0] saturate10(input logic signed [30:0] value);
    if (value > 31'sd511) begin
      return 10'sd511;
    end
    if (value < -31'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic [8:0] quantize(input logic [16:0] magnitude);
    if (magnitude[16:4] > 13'd511) begin
      return 9'd511;
    end
    return magnitude[12:4];
  endfunction

  // CONTEXT CAPTURE
  logic [12:0] capture_diagonal;
  logic        capture_parity;
  logic [27:0] capture_off [ARRAY_COLUMNS];
  logic signed [13:0] diagonal_code;

  assign diagonal_code = context_data[DIAG_LSB +: R_W];

  always_ff @(posedge clk) begin
    if (context_load) begin
      capture_diagonal <= diagonal_code[13] ? 13'd0 : diagonal_code[12:0];
      capture_parity <= context_data[PARITY_BIT];
      for (int column = 0; column < ARRAY_COLUMNS; column++) begin
        capture_off[column] <= context_data[off_lsb(LAYER, column) +: 2 * R_W];
      end
    end
  end

  // PER-VECTOR CONSTANTS
  // A register loaded at the end of cycle T3 - 4 + s serves stage s for K cycles. Only the
  // stages that use a constant hold one, and no hop between them is longer than K = 6.
  logic [9:0]  step;
  logic [9:1]  step_delay;
  logic [12:0] diagonal_0;
  logic [12:0] diagonal_4;
  logic [12:0] diagonal_7;
  logic [12:0] diagonal_9;
  logic        parity_0;
  logic        parity_6;
  logic [27:0] off_early [ARRAY_COLUMNS];
  logic [27:0] off_1 [ARRAY_COLUMNS];
  logic [31:0] rotated_2;
  logic [3:0]  shift_5 [PARTS];       // a copy a part, for the load of the shifters
  logic [11:0] x1;
  logic [3:0]  shift;

  assign step = {step_delay, constants_start};

  always_ff @(posedge clk) begin
    step_delay <= step[8:0];
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      diagonal_0 <= capture_diagonal;
      parity_0 <= capture_parity;
    end
    if (step[4]) begin
      diagonal_4 <= diagonal_0;
    end
    if (step[6]) begin
      parity_6 <= parity_0;
    end
    if (step[7]) begin
      diagonal_7 <= diagonal_4;
    end
    if (step[9]) begin
      diagonal_9 <= diagonal_7;
    end
    if (step[2]) begin
      rotated_2 <= rotated;
    end
    if (step[5]) begin
      for (int part = 0; part < PARTS; part++) begin
        shift_5[part] <= shift;
      end
    end
  end

  // The capture register holds for K cycles, so a capture exactly K + 1 cycles ahead of stage 1
  // needs one more register on the way.
  if (EARLY_CAPTURE) begin : g_off_early
    always_ff @(posedge clk) begin
      if (step[0]) begin
        off_early <= capture_off;
      end
    end
  end else begin : g_off_direct
    assign off_early = capture_off;
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      off_1 <= off_early;
    end
  end

  kbd_layer_recip u_recip (
    .clk      (clk),
    .start    (constants_start),
    .diagonal (capture_diagonal),
    .x1       (x1),
    .shift    (shift)
  );

  // PREPARATION PIPELINE
  logic [10:1] valid;
  logic [10:1] first;
  logic [IN_W-1:0]   path [1:10];
  logic [DIST_W-1:0] distance [1:10];

  logic signed [18:0] product_rr [ARRAY_COLUMNS][2];  // [low nibble, high nibble] of u
  logic signed [18:0] product_ii [ARRAY_COLUMNS][2];
  logic signed [18:0] product_ri [ARRAY_COLUMNS][2];
  logic signed [18:0] product_ir [ARRAY_COLUMNS][2];
  logic signed [25:0] b_2 [PARTS];
  logic signed [17:0] b18 [3:7][PARTS];
  logic signed [24:0] centre_low_3 [PARTS];
  logic signed [24:0] centre_high_3 [PARTS];
  logic signed [30:0] centre_4 [PARTS];
  logic signed [9:0]  half_5 [PARTS];
  logic signed [7:0]  point [6:10][PARTS];
  logic signed [21:0] scaled_7 [PARTS];
  logic               sign [8:10][PARTS];
  logic [15:0]        magnitude_8 [PARTS];
  logic [8:0]         quantized_9 [PARTS][3];
  logic [DIST_W-1:0]  square_10 [PARTS][3];

  logic               second_part;                  // layer 4 only
  logic [10:2]        imag;                         // layer 4 only

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid[10:2] <= valid[9:1];
      first[10:2] <= first[9:1];
      if (LAYER == 4) begin
        valid[1] <= 1'b0;
        first[1] <= 1'b0;
        valid[2] <= parent_valid || second_part;
        first[2] <= parent_valid || second_part;
      end else begin
        valid[1] <= parent_valid;
        first[1] <= parent_valid & parent_first;
      end
    end
  end

  // Layer 4 runs the real part of its root one cycle ahead of the imaginary part.
  if (LAYER == 4) begin : g_root_parts
    always_ff @(posedge clk) begin
      if (rst) begin
        second_part <= 1'b0;
        imag <= '0;
      end else begin
        second_part <= parent_valid;
        imag <= {imag[9:2], second_part};
      end
    end
  end else begin : g_both_parts
    assign second_part = 1'b0;
    assign imag = '0;
  end

  if (LAYER == 4) begin : g_root_path
    always_comb begin
      for (int s = 1; s <= 10; s++) begin
        path[s] = '0;
        distance[s] = '0;
      end
    end
  end else begin : g_parent_path
    always_ff @(posedge clk) begin
      if (parent_valid) begin
        path[1] <= parent_path;
        distance[1] <= parent_dist;
      end
      for (int s = 2; s <= 10; s++) begin
        if (valid[s-1]) begin
          path[s] <= path[s-1];
          distance[s] <= distance[s-1];
        end
      end
    end
  end

  // S1: INTERFERENCE PRODUCTS
  // Each R(i,j) u(j) is split on the nibbles of u, so that no stage holds a whole 14 x 8 product.
  // The products of R(i,j) real take u from parent_path and those of R(i,j) imaginary from
  // parent_copy, which halves the load on each register of the layer above.
  logic signed [4:0] u_real_low [ARRAY_COLUMNS];
  logic signed [4:0] u_imag_low [ARRAY_COLUMNS];
  logic signed [3:0] u_real_high [ARRAY_COLUMNS];
  logic signed [3:0] u_imag_high [ARRAY_COLUMNS];
  logic signed [4:0] copy_real_low [ARRAY_COLUMNS];
  logic signed [4:0] copy_imag_low [ARRAY_COLUMNS];
  logic signed [3:0] copy_real_high [ARRAY_COLUMNS];
  logic signed [3:0] copy_imag_high [ARRAY_COLUMNS];

  always_comb begin
    for (int column = 0; column < ARRAY_COLUMNS; column++) begin
      u_real_low[column] = {1'b0, parent_path[16*column +: 4]};
      u_real_high[column] = parent_path[16*column+4 +: 4];
      u_imag_low[column] = {1'b0, parent_path[16*column+8 +: 4]};
      u_imag_high[column] = parent_path[16*column+12 +: 4];
      copy_real_low[column] = {1'b0, parent_copy[16*column +: 4]};
      copy_real_high[column] = parent_copy[16*column+4 +: 4];
      copy_imag_low[column] = {1'b0, parent_copy[16*column+8 +: 4]};
      copy_imag_high[column] = parent_copy[16*column+12 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (parent_valid) begin
      for (int column = 0; column < COLUMNS; column++) begin
        product_rr[column][0] <= $signed(off_1[column][13:0]) * u_real_low[column];
        product_ii[column][0] <= $signed(off_1[column][27:14]) * copy_imag_low[column];
        product_ri[column][0] <= $signed(off_1[column][13:0]) * u_imag_low[column];
        product_ir[column][0] <= $signed(off_1[column][27:14]) * copy_real_low[column];
        product_rr[column][1] <= $signed(off_1[column][13:0]) * u_real_high[column];
        product_ii[column][1] <= $signed(off_1[column][27:14]) * copy_imag_high[column];
        product_ri[column][1] <= $signed(off_1[column][13:0]) * u_imag_high[column];
        product_ir[column][1] <= $signed(off_1[column][27:14]) * copy_real_high[column];
      end
    end
  end

  // S2: INTERFERENCE SUM
  logic signed [25:0] sum_real;
  logic signed [25:0] sum_imag;

  always_comb begin
    sum_real = 26'($signed(rotated_2[15:0]));
    sum_imag = 26'($signed(rotated_2[31:16]));
    for (int column = 0; column < COLUMNS; column++) begin
      sum_real = sum_real - 26'(product_rr[column][0]) - (26'(product_rr[column][1]) <<< 4)
                 + 26'(product_ii[column][0]) + (26'(product_ii[column][1]) <<< 4);
      sum_imag = sum_imag - 26'(product_ri[column][0]) - (26'(product_ri[column][1]) <<< 4)
                 - 26'(product_ir[column][0]) - (26'(product_ir[column][1]) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    if (LAYER == 4) begin
      if (parent_valid) begin
        b_2[0] <= 26'($signed(rotated[15:0]));
      end else if (second_part) begin
        b_2[0] <= 26'($signed(rotated[31:16]));
      end
    end else if (valid[1]) begin
      b_2[0] <= sum_real;
      b_2[PARTS-1] <= sum_imag;
    end
  end

  // S3 AND S4: CENTRE PRODUCT
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[2]) begin
        b18[3][part] <= saturate18(b_2[part]);
        centre_low_3[part] <= saturate18(b_2[part]) * $signed({1'b0, x1[5:0]});
        centre_high_3[part] <= saturate18(b_2[part]) * $signed({1'b0, x1[11:6]});
      end
      if (valid[3]) begin
        b18[4][part] <= b18[3][part];
        centre_4[part] <= 31'(centre_low_3[part]) + (31'(centre_high_3[part]) <<< 6);
      end
    end
  end

  // S5: CENTRE SHIFT
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[4]) begin
        b18[5][part] <= b18[4][part];
        half_5[part] <= saturate10(centre_4[part] >>> (5'd11 + 5'(shift_5[part])));
      end
    end
  end

  // S6: NEAREST POINT OF THE PARITY
  logic signed [10:0] rounded [PARTS];
  logic signed [9:0]  raw_point [PARTS];
  logic signed [9:0]  limit;

  always_comb begin
    limit = parity_6 ? 10'sd125 : 10'sd124;
    for (int part = 0; part < PARTS; part++) begin
      rounded[part] = 11'(half_5[part]) + 11'sd2 - (parity_6 ? 11'sd2 : 11'sd0);
      raw_point[part] = 10'(rounded[part] >>> 2) * 10'sd2 + (parity_6 ? 10'sd1 : 10'sd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[5]) begin
        b18[6][part] <= b18[5][part];
        if (raw_point[part] > limit) begin
          point[6][part] <= 8'(limit);
        end else if (raw_point[part] < -limit) begin
          point[6][part] <= 8'(-limit);
        end else begin
          point[6][part] <= 8'(raw_point[part]);
        end
      end
    end
  end

  // S7: DIAGONAL TIMES POINT
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[6]) begin
        b18[7][part] <= b18[6][part];
        point[7][part] <= point[6][part];
        scaled_7[part] <= $signed({1'b0, diagonal_7}) * point[6][part];
      end
    end
  end

  // S8: RESIDUAL OF THE NEAREST POINT
  logic signed [22:0] residual [PARTS];
  logic [22:0]        residual_magnitude [PARTS];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      residual[part] = 23'(b18[7][part]) - 23'(scaled_7[part]);
      residual_magnitude[part] = residual[part][22] ? 23'(-residual[part]) : 23'(residual[part]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[7]) begin
        point[8][part] <= point[7][part];
        sign[8][part] <= ~residual[part][22];
        magnitude_8[part] <= (residual_magnitude[part] > 23'd65535) ? 16'hffff : residual_magnitude[part][15:0];
      end
    end
  end

  // S9: RESIDUALS OF THE THREE CHILDREN
  logic signed [16:0] near_difference [PARTS];
  logic [16:0]        child_magnitude [PARTS][3];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      near_difference[part] = $signed({1'b0, magnitude_8[part]}) - $signed({3'b0, diagonal_9, 1'b0});
      child_magnitude[part][0] = {1'b0, magnitude_8[part]};
      child_magnitude[part][1] = near_difference[part][16] ? 17'(-near_difference[part]) : 17'(near_difference[part]);
      child_magnitude[part][2] = {1'b0, magnitude_8[part]} + {3'b0, diagonal_9, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[8]) begin
        point[9][part] <= point[8][part];
        sign[9][part] <= sign[8][part];
        for (int a = 0; a < 3; a++) begin
          quantized_9[part][a] <= quantize(child_magnitude[part][a]);
        end
      end
    end
  end

  // S10: SQUARES
  logic [17:0] squared [PARTS][3];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int a = 0; a < 3; a++) begin
        squared[part][a] = quantized_9[part][a] * quantized_9[part][a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (valid[9]) begin
        point[10][part] <= point[9][part];
        sign[10][part] <= sign[9][part];
        for (int a = 0; a < 3; a++) begin
          square_10[part][a] <= squared[part][a][17:4];
        end
      end
    end
  end

  // S11: PARENT DISTANCE ADDED
  logic              prepared_valid;
  logic              prepared_first_parent;
  logic [DIST_W-1:0] real_square [3];
  logic [DIST_W-1:0] imag_square [3];
  logic [7:0]        prepared_point [2];
  logic              prepared_sign [2];
  logic [DIST_W-1:0] prepared_real [3];
  logic [DIST_W-1:0] prepared_imag [3];
  logic [DIST_W-1:0] prepared_first;
  logic [DIST_W:0]   real_sum [3];
  logic [DIST_W+1:0] first_sum;

  if (LAYER == 4) begin : g_root_entry
    logic [DIST_W-1:0] held_square [3];
    logic [7:0]        held_point;
    logic              held_sign;

    always_ff @(posedge clk) begin
      if (valid[10] && !imag[10]) begin
        held_square <= square_10[0];
        held_point <= point[10][0];
        held_sign <= sign[10][0];
      end
    end

    assign prepared_valid = valid[10] && imag[10];
    assign prepared_first_parent = 1'b1;
    assign real_square = held_square;
    assign imag_square = square_10[0];
    assign prepared_point[0] = held_point;
    assign prepared_point[1] = point[10][0];
    assign prepared_sign[0] = held_sign;
    assign prepared_sign[1] = sign[10][0];
  end else begin : g_parent_entry
    assign prepared_valid = valid[10];
    assign prepared_first_parent = first[10];
    assign real_square = square_10[0];
    assign imag_square = square_10[PARTS-1];
    assign prepared_point[0] = point[10][0];
    assign prepared_point[1] = point[10][PARTS-1];
    assign prepared_sign[0] = sign[10][0];
    assign prepared_sign[1] = sign[10][PARTS-1];
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      real_sum[a] = {1'b0, distance[10]} + {1'b0, real_square[a]};
      prepared_real[a] = real_sum[a][DIST_W] ? DIST_W'(MAX_DIST) : real_sum[a][DIST_W-1:0];
      prepared_imag[a] = imag_square[a];
    end
    first_sum = {2'b0, distance[10]} + {2'b0, real_square[0]} + {2'b0, imag_square[0]};
    prepared_first = (first_sum > (DIST_W+2)'(MAX_DIST)) ? DIST_W'(MAX_DIST) : first_sum[DIST_W-1:0];
  end

  // SHADOW BANKS
  // The last slot goes straight into the active registers, so the dynamic shadow has one slot fewer.
  logic [3:0]        slot_next;
  logic [3:0]        slot;
  logic              load_active;
  logic              load_paths;

  logic [DIST_W-1:0] shadow_real [SHADOW][3];
  logic [DIST_W-1:0] shadow_imag [SHADOW][3];
  logic [IN_W-1:0]   shadow_path [SLOTS];
  logic [7:0]        shadow_point [SLOTS][2];
  logic              shadow_sign [SLOTS][2];

  assign slot = prepared_first_parent ? 4'd0 : slot_next;
  assign load_active = prepared_valid && (slot == 4'(SLOTS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= 4'd0;
      load_paths <= 1'b0;
    end else begin
      if (prepared_valid) begin
        slot_next <= slot + 4'd1;
      end
      load_paths <= load_active;
    end
  end

  always_ff @(posedge clk) begin
    if (prepared_valid) begin
      for (int p = 0; p < SLOTS; p++) begin
        if (slot == 4'(p)) begin
          shadow_path[p] <= path[10];
          shadow_point[p] <= prepared_point;
          shadow_sign[p] <= prepared_sign;
        end
      end
      for (int p = 0; p < SLOTS - 1; p++) begin
        if (slot == 4'(p)) begin
          shadow_real[p] <= prepared_real;
          shadow_imag[p] <= prepared_imag;
        end
      end
    end
  end

  // FRONTIER
  logic [DIST_W-1:0] active_real [SLOTS][3];
  logic [DIST_W-1:0] active_imag [SLOTS][3];
  logic [DIST_W-1:0] current [SLOTS];
  logic [3:0]        child [SLOTS];
  logic [DIST_W-1:0] next_dist [SLOTS];
  logic [IN_W-1:0]   bank_path [SLOTS];
  logic [7:0]        bank_point [SLOTS][2];
  logic              bank_sign [SLOTS][2];

  localparam int ARITY = (SLOTS > 8) ? 3 : ((SLOTS > 1) ? 2 : 1);

  logic              select_active;
  logic [3:0]        select_count;
  logic [SLOTS-1:0]  win;
  logic [DIST_W-1:0] root_dist [ARITY];
  logic [1:0]        root_choice;

  // Each slot keeps the one-hot (a, b) of its next child, so that the next distance is one
  // choice and one add from registers. The pair after that is looked up for the write-back.
  logic [2:0] real_select [SLOTS];
  logic [2:0] imag_select [SLOTS];
  logic [1:0] later_real [SLOTS];
  logic [1:0] later_imag [SLOTS];

  // At the load, the adder of every slot but the last forms the first distance of its new
  // parent from the shadow bank, which keeps no first distance of its own.
  for (genvar p = 0; p < SLOTS; p++) begin : g_enum
    localparam int BANK = (p < SHADOW) ? p : 0;

    kbd_layer_enum u_enum (
      .child        (child[p] + 4'd2),
      .real_index   (later_real[p]),
      .imag_index   (later_imag[p]),
      .real_select  (real_select[p]),
      .imag_select  (imag_select[p]),
      .real_dist    (active_real[p]),
      .imag_dist    (active_imag[p]),
      .restart      (load_active && (p < SLOTS - 1)),
      .restart_real (shadow_real[BANK][0]),
      .restart_imag (shadow_imag[BANK][0]),
      .distance     (next_dist[p])
    );
  end

  if (SLOTS > 1) begin : g_select
    kbd_layer_select #(
      .SLOTS (SLOTS)
    ) u_select (
      .distance    (current),
      .win         (win),
      .root_dist   (root_dist),
      .root_choice (root_choice)
    );
  end else begin : g_root
    assign win = 1'b1;
    assign root_choice = 2'd0;
    always_comb begin
      for (int branch_index = 0; branch_index < ARITY; branch_index++) begin
        root_dist[branch_index] = current[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_active <= 1'b0;
      select_count <= 4'd0;
    end else if (load_active) begin
      select_active <= 1'b1;
      select_count <= 4'd0;
    end else if (select_active) begin
      select_count <= select_count + 4'd1;
      if (select_count == 4'(K - 1)) begin
        select_active <= 1'b0;
      end
    end
  end

  // SELECTION LOOP
  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (load_active) begin
        child[p] <= 4'd0;
        real_select[p] <= 3'b010;
        imag_select[p] <= 3'b001;
        if (p == SLOTS - 1) begin
          active_real[p] <= prepared_real;
          active_imag[p] <= prepared_imag;
          current[p] <= prepared_first;
        end else begin
          active_real[p] <= shadow_real[p];
          active_imag[p] <= shadow_imag[p];
          current[p] <= next_dist[p];
        end
      end else if (select_active && win[p]) begin
        child[p] <= child[p] + 4'd1;
        current[p] <= next_dist[p];
        real_select[p] <= 3'b001 << later_real[p];
        imag_select[p] <= 3'b001 << later_imag[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_paths) begin
      bank_path <= shadow_path;
      bank_point <= shadow_point;
      bank_sign <= shadow_sign;
    end
  end

  // WINNER REGISTER
  logic              emit_valid;
  logic              emit_first;
  logic [SLOTS-1:0]  emit_win;
  logic [3:0]        emit_children [SLOTS];
  logic [DIST_W-1:0] emit_root_dist [ARITY];
  logic [1:0]        emit_root_choice;
  logic [DIST_W-1:0] emit_dist;
  logic [3:0]        emit_child;
  logic [IN_W-1:0]   emit_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_first <= 1'b0;
    end else begin
      emit_valid <= select_active;
      emit_first <= select_active && (select_count == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (select_active) begin
      emit_win <= win;
      emit_children <= child;
      emit_root_dist <= root_dist;
      emit_root_choice <= root_choice;
    end
  end

  always_comb begin
    emit_dist = emit_root_dist[0];
    for (int branch_index = 1; branch_index < ARITY; branch_index++) begin
      if (emit_root_choice == 2'(branch_index)) begin
        emit_dist = emit_root_dist[branch_index];
      end
    end
  end

  // SURVIVOR OUTPUT
  logic [1:0]        emit_real_index;
  logic [1:0]        emit_imag_index;
  logic [DIST_W-1:0] unused_dist;
  logic [7:0]        emit_point [2];
  logic              emit_sign [2];
  logic [7:0]        survivor [2];
  logic [1:0]        emit_index [2];

  kbd_layer_enum u_emit_order (
    .child        (emit_child),
    .real_index   (emit_real_index),
    .imag_index   (emit_imag_index),
    .real_select  (3'b001),
    .imag_select  (3'b001),
    .real_dist    (active_real[0]),
    .imag_dist    (active_imag[0]),
    .restart      (1'b0),
    .restart_real (active_real[0][0]),
    .restart_imag (active_imag[0][0]),
    .distance     (unused_dist)
  );

  always_comb begin
    emit_child = 4'd0;
    emit_path = '0;
    emit_point[0] = 8'd0;
    emit_point[1] = 8'd0;
    emit_sign[0] = 1'b0;
    emit_sign[1] = 1'b0;
    for (int p = 0; p < SLOTS; p++) begin
      emit_child = emit_child | ({4{emit_win[p]}} & emit_children[p]);
      emit_path = emit_path | ({IN_W{emit_win[p]}} & bank_path[p]);
      for (int part = 0; part < 2; part++) begin
        emit_point[part] = emit_point[part] | ({8{emit_win[p]}} & bank_point[p][part]);
        emit_sign[part] = emit_sign[part] | (emit_win[p] & bank_sign[p][part]);
      end
    end
  end

  always_comb begin
    emit_index[0] = emit_real_index;
    emit_index[1] = emit_imag_index;
    for (int part = 0; part < 2; part++) begin
      case (emit_index[part])
        2'd1: survivor[part] = emit_point[part] + (emit_sign[part] ? 8'd2 : -8'd2);
        2'd2: survivor[part] = emit_point[part] - (emit_sign[part] ? 8'd2 : -8'd2);
        default: survivor[part] = emit_point[part];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      child_valid <= 1'b0;
      child_first <= 1'b0;
    end else begin
      child_valid <= emit_valid;
      child_first <= emit_first;
    end
  end

  logic [OUT_W-1:0] survivor_path;

  if (COLUMNS > 0) begin : g_extend
    assign survivor_path = OUT_W'({emit_path, survivor[1], survivor[0]});
  end else begin : g_start
    assign survivor_path = OUT_W'({survivor[1], survivor[0]});
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      child_dist <= emit_dist;
      child_path <= survivor_path;
    end
  end

  // Layer 1 drives the candidate port and needs no copy.
  if (LAYER > 1) begin : g_copy
    always_ff @(posedge clk) begin
      if (emit_valid) begin
        child_copy <= survivor_path;
      end
    end
  end else begin : g_no_copy
    assign child_copy = child_path;
  end

endmodule
