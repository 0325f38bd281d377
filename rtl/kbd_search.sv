// Search unit with issue, rotation by Q^H and four K-best layers on a fixed frame schedule.
module kbd_search
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clock_on,
  output logic                   busy,

  input  logic                   desc_valid,
  input  logic [SLOT_W-1:0]      desc_slot,
  input  logic [COUNT_W-1:0]     desc_count,
  input  logic                   desc_trunc,
  output logic                   desc_pop,

  input  logic [SLOT_W-1:0]      commit_count,

  input  logic                   stage_valid,
  output logic                   stage_pop,
  input  logic [VECTOR_W-1:0]    stage_data,

  output logic                   q_rd_en,
  output logic [SLOT_W-1:0]      q_rd_slot,
  input  logic [CTX_Q_W-1:0]     q_rd_data,
  output logic                   l4_rd_en,
  output logic [SLOT_W-1:0]      l4_rd_slot,
  output logic                   l3_rd_en,
  output logic [SLOT_W-1:0]      l3_rd_slot,
  output logic                   l2_rd_en,
  output logic [SLOT_W-1:0]      l2_rd_slot,
  output logic                   l1_rd_en,
  output logic [SLOT_W-1:0]      l1_rd_slot,
  input  logic [AXIS_W-1:0]      ra_rd_data,
  input  logic [AXIS_W-1:0]      rb_rd_data,

  input  logic [CREDIT_W-1:0]    credit_count,

  output logic [3:0]             frame_cycle,

  output logic                   cand_valid,
  output logic [3:0]             cand_index,
  output logic [63:0]            cand_u,
  output logic [DIST_W-1:0]      cand_dist,
  output logic [SLOT_W-1:0]      cand_slot,
  output logic                   cand_last,
  output logic                   cand_close
);

  localparam int K = KBEST;

  // FRAME SCHEDULE
  // Cycles after the issue cycle. The pad puts layer 1's first survivor on frame cycle 0.
  localparam int PAD = (K - (55 % K)) % K;
  localparam int T3_4 = 8 + PAD;
  localparam int T3_3 = T3_4 + 13;
  localparam int T3_2 = T3_3 + K + 12;
  localparam int T3_1 = T3_2 + K + 12;
  localparam int OUT_START = T3_1 + K + 10;
  localparam int RECORDS = (OUT_START - 2) / K + 1;
  localparam int ROTATE_START = 2;
  localparam int ROW_CYCLES = (K >= 8) ? 2 : 1;          // a row in two cycles when the frame has room
  localparam int ROTATED_FIRST = 5 + ROW_CYCLES;

  // Latest capture at read frame cycle + 2 that still lies in T3 - 4 - K .. T3 - 5.
  function automatic int capture_time(input int t3, input int read_cycle);
    int latest;
    latest = t3 - 5;
    return latest - ((latest - read_cycle - 2) % K);
  endfunction

  // Layer 4 takes the real part of its root one cycle ahead of the imaginary part, so its
  // constants are due one cycle early.
  localparam int ROOT_AHEAD = 1;
  localparam int CAPTURE_4 = capture_time(T3_4 - ROOT_AHEAD, 1);
  localparam int CAPTURE_3 = capture_time(T3_3, 1);
  localparam int CAPTURE_2 = capture_time(T3_2, 2);
  localparam int CAPTURE_1 = capture_time(T3_1, 2);

  // Rows of y~ wait in shift registers that advance once per frame.
  function automatic int rotated_ready(input int layer);
    return ROTATED_FIRST + ROW_CYCLES * (4 - layer);
  endfunction

  function automatic int rotated_needed(input int layer);
    case (layer)
      4: return T3_4 - 1 - ROOT_AHEAD;
      3: return T3_3 - 2;
      2: return T3_2 - 2;
      default: return T3_1 - 2;
    endcase
  endfunction

  // Depth 0 takes the row straight from the rotation, which holds it for ROW_CYCLES cycles.
  function automatic int rotated_depth(input int layer);
    if (rotated_needed(layer) <= rotated_ready(layer)) begin
      return 0;
    end
    return (rotated_needed(layer) - rotated_ready(layer) - 1) / K + 1;
  endfunction

  // ISSUE
  logic [RECORDS-1:0] record_valid;
  logic [SLOT_W-1:0]  record_slot [RECORDS];
  logic [RECORDS-1:0] record_close;
  logic               out_valid;
  logic [SLOT_W-1:0]  out_slot;
  logic               out_last;
  logic               out_close;

  kbd_search_issue #(
    .K       (K),
    .RECORDS (RECORDS)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .clock_on     (clock_on),
    .busy         (busy),
    .frame_cycle  (frame_cycle),
    .desc_valid   (desc_valid),
    .desc_slot    (desc_slot),
    .desc_count   (desc_count),
    .desc_trunc   (desc_trunc),
    .desc_pop     (desc_pop),
    .commit_count (commit_count),
    .stage_valid  (stage_valid),
    .stage_pop    (stage_pop),
    .credit_count (credit_count),
    .q_rd_en      (q_rd_en),
    .q_rd_slot    (q_rd_slot),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_close (record_close),
    .out_valid    (out_valid),
    .out_slot     (out_slot),
    .out_last     (out_last),
    .out_close    (out_close)
  );

  // FRAME EVENTS
  // An event at cycle t after the issue belongs to record (t - 1) / K and frame cycle t mod K.
  function automatic logic at_cycle(input int t, input logic [3:0] cycle,
                                    input logic [RECORDS-1:0] valid);
    return (cycle == 4'(t % K)) && valid[(t - 1) / K];
  endfunction

  logic rotate_start;
  logic constants_4;
  logic constants_3;
  logic constants_2;
  logic constants_1;
  logic capture_4;
  logic capture_3;
  logic capture_2;
  logic capture_1;
  logic root_valid;

  assign rotate_start = at_cycle(ROTATE_START, frame_cycle, record_valid & ~record_close);
  assign constants_4 = at_cycle(T3_4 - 4 - ROOT_AHEAD, frame_cycle, record_valid);
  assign constants_3 = at_cycle(T3_3 - 4, frame_cycle, record_valid);
  assign constants_2 = at_cycle(T3_2 - 4, frame_cycle, record_valid);
  assign constants_1 = at_cycle(T3_1 - 4, frame_cycle, record_valid);
  assign capture_4 = at_cycle(CAPTURE_4, frame_cycle, record_valid);
  assign capture_3 = at_cycle(CAPTURE_3, frame_cycle, record_valid);
  assign capture_2 = at_cycle(CAPTURE_2, frame_cycle, record_valid);
  assign capture_1 = at_cycle(CAPTURE_1, frame_cycle, record_valid);
  assign root_valid = at_cycle(T3_4 - 1 - ROOT_AHEAD, frame_cycle, record_valid);

  // CONTEXT READS
  assign l4_rd_en = clock_on && at_cycle(CAPTURE_4 - 2, frame_cycle, record_valid);
  assign l3_rd_en = clock_on && at_cycle(CAPTURE_3 - 2, frame_cycle, record_valid);
  assign l2_rd_en = clock_on && at_cycle(CAPTURE_2 - 2, frame_cycle, record_valid);
  assign l1_rd_en = clock_on && at_cycle(CAPTURE_1 - 2, frame_cycle, record_valid);
  assign l4_rd_slot = record_slot[(CAPTURE_4 - 3) / K];
  assign l3_rd_slot = record_slot[(CAPTURE_3 - 3) / K];
  assign l2_rd_slot = record_slot[(CAPTURE_2 - 3) / K];
  assign l1_rd_slot = record_slot[(CAPTURE_1 - 3) / K];

  // ROTATION
  logic        rotated_valid;
  logic [1:0]  rotated_row;
  logic [31:0] rotated_value;

  kbd_rotate #(
    .ROW_CYCLES (ROW_CYCLES)
  ) u_rotate (
    .clk       (clk),
    .rst       (rst),
    .start     (rotate_start),
    .y         (stage_data),
    .g         (q_rd_data),
    .out_valid (rotated_valid),
    .out_row   (rotated_row),
    .out_value (rotated_value)
  );

  // ROTATED ROW DELAYS
  logic [31:0] rotated_layer [4];

  for (genvar layer = 1; layer <= 4; layer++) begin : g_delay
    localparam int DEPTH = rotated_depth(layer);
    localparam int READY = rotated_ready(layer);

    if (DEPTH == 0) begin : g_direct
      assign rotated_layer[layer-1] = rotated_value;
    end else begin : g_held
      logic [31:0] held [DEPTH];

      always_ff @(posedge clk) begin
        if (frame_cycle == 4'(READY % K)) begin
          held[0] <= rotated_value;
          for (int n = 1; n < DEPTH; n++) begin
            held[n] <= held[n-1];
          end
        end
      end

      assign rotated_layer[layer-1] = held[DEPTH-1];
    end
  end

  // LAYERS
  logic        child4_valid;
  logic        child4_first;
  logic [15:0] child4_path;
  logic [15:0] child4_copy;
  logic [13:0] child4_dist;
  logic        child3_valid;
  logic        child3_first;
  logic [31:0] child3_path;
  logic [31:0] child3_copy;
  logic [13:0] child3_dist;
  logic        child2_valid;
  logic        child2_first;
  logic [47:0] child2_path;
  logic [47:0] child2_copy;
  logic [13:0] child2_dist;
  logic        child1_valid;
  logic        child1_first;
  logic [63:0] child1_path;
  logic [63:0] child1_copy;
  logic [13:0] child1_dist;

  kbd_layer #(
    .LAYER         (4),
    .K             (K),
    .EARLY_CAPTURE (CAPTURE_4 == T3_4 - ROOT_AHEAD - 4 - K)
  ) u_layer4 (
    .clk             (clk),
    .rst             (rst),
    .context_load    (capture_4),
    .context_data    (ra_rd_data),
    .constants_start (constants_4),
    .rotated         (rotated_layer[3]),
    .parent_valid    (root_valid),
    .parent_first    (1'b1),
    .parent_path     (16'd0),
    .parent_copy     (16'd0),
    .parent_dist     (14'd0),
    .child_valid     (child4_valid),
    .child_first     (child4_first),
    .child_path      (child4_path),
    .child_copy      (child4_copy),
    .child_dist      (child4_dist)
  );

  kbd_layer #(
    .LAYER         (3),
    .K             (K),
    .EARLY_CAPTURE (CAPTURE_3 == T3_3 - 4 - K)
  ) u_layer3 (
    .clk             (clk),
    .rst             (rst),
    .context_load    (capture_3),
    .context_data    (rb_rd_data),
    .constants_start (constants_3),
    .rotated         (rotated_layer[2]),
    .parent_valid    (child4_valid),
    .parent_first    (child4_first),
    .parent_path     (child4_path),
    .parent_copy     (child4_copy),
    .parent_dist     (child4_dist),
    .child_valid     (child3_valid),
    .child_first     (child3_first),
    .child_path      (child3_path),
    .child_copy      (child3_copy),
    .child_dist      (child3_dist)
  );

  kbd_layer #(
    .LAYER         (2),
    .K             (K),
    .EARLY_CAPTURE (CAPTURE_2 == T3_2 - 4 - K)
  ) u_layer2 (
    .clk             (clk),
    .rst             (rst),
    .context_load    (capture_2),
    .context_data    (rb_rd_data),
    .constants_start (constants_2),
    .rotated         (rotated_layer[1]),
    .parent_valid    (child3_valid),
    .parent_first    (child3_first),
    .parent_path     (child3_path),
    .parent_copy     (child3_copy),
    .parent_dist     (child3_dist),
    .child_valid     (child2_valid),
    .child_first     (child2_first),
    .child_path      (child2_path),
    .child_copy      (child2_copy),
    .child_dist      (child2_dist)
  );

  kbd_layer #(
    .LAYER         (1),
    .K             (K),
    .EARLY_CAPTURE (CAPTURE_1 == T3_1 - 4 - K)
  ) u_layer1 (
    .clk             (clk),
    .rst             (rst),
    .context_load    (capture_1),
    .context_data    (ra_rd_data),
    .constants_start (constants_1),
    .rotated         (rotated_layer[0]),
    .parent_valid    (child2_valid),
    .parent_first    (child2_first),
    .parent_path     (child2_path),
    .parent_copy     (child2_copy),
    .parent_dist     (child2_dist),
    .child_valid     (child1_valid),
    .child_first     (child1_first),
    .child_path      (child1_path),
    .child_copy      (child1_copy),
    .child_dist      (child1_dist)
  );

  // CANDIDATES
  assign cand_valid = out_valid && clock_on;
  assign cand_index = frame_cycle;
  assign cand_u = child1_path;
  assign cand_dist = child1_dist;
  assign cand_slot = out_slot;
  assign cand_last = out_last;
  assign cand_close = out_close;

endmodule
