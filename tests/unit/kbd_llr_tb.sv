// Unit testbench of the LLR unit and the egress against the reference model.
module kbd_llr_tb;
  import kbd_pkg::*;
  import kbd_model_llr_pkg::*;

  localparam int PHASES = 6;
  localparam int ERROR_LIMIT = 10;

  typedef struct packed {
    logic [KBEST-1:0][63:0]       u;
    logic [KBEST-1:0][DIST_W-1:0] distance;
    logic [SLOT_W-1:0]            slot;
    logic                         last;
    logic                         close;
  } vector_t;

  typedef struct packed {
    logic [AXIS_W-1:0]   data;
    logic [M_USER_W-1:0] user;
    logic                last;
  } beat_t;

  // CLOCK, RESET AND UNIT GATES
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic llr_clock_on = 1'b1;
  logic egress_clock_on = 1'b1;
  logic llr_gate_open = 1'b1;
  logic egress_gate_open = 1'b1;
  logic llr_clk;
  logic egress_clk;

  always #1 clk = ~clk;

  // The enables change only at rising edges, so sampling them at the falling edge acts as the
  // clock gate's latch.
  always @(negedge clk) begin
    llr_gate_open <= llr_clock_on;
    egress_gate_open <= egress_clock_on;
  end

  assign llr_clk = clk & llr_gate_open;
  assign egress_clk = clk & egress_gate_open;

  // DEVICES UNDER TEST
  logic [3:0]           frame_cycle = '0;
  logic                 cand_valid = 1'b0;
  logic [3:0]           cand_index = '0;
  logic [63:0]          cand_u = '0;
  logic [DIST_W-1:0]    cand_dist = '0;
  logic [SLOT_W-1:0]    cand_slot = '0;
  logic                 cand_last = 1'b0;
  logic                 cand_close = 1'b0;
  logic                 llr_rd_en;
  logic [SLOT_W-1:0]    llr_rd_slot;
  logic [AXIS_W-1:0]    ra_rd_data = '0;
  logic [AXIS_W-1:0]    rb_rd_data = '0;
  logic [AXIS_W-1:0]    t_rd_data = '0;
  logic                 llr_valid;
  logic [AXIS_W-1:0]    llr_data;
  logic [M_USER_W-1:0]  llr_user;
  logic                 llr_last;
  logic                 llr_busy;
  logic                 egress_busy;
  logic                 m_axis_tvalid;
  logic [AXIS_W-1:0]    m_axis_tdata;
  logic [M_USER_W-1:0]  m_axis_tuser;
  logic                 m_axis_tlast;
  logic                 m_axis_tready = 1'b0;
  logic [CREDIT_W-1:0]  credit_count;

  kbd_llr u_llr (
    .clk         (llr_clk),
    .rst         (rst),
    .clock_on    (llr_clock_on),
    .busy        (llr_busy),
    .frame_cycle (frame_cycle),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_u      (cand_u),
    .cand_dist   (cand_dist),
    .cand_slot   (cand_slot),
    .cand_last   (cand_last),
    .cand_close  (cand_close),
    .llr_rd_en   (llr_rd_en),
    .llr_rd_slot (llr_rd_slot),
    .ra_rd_data  (ra_rd_data),
    .rb_rd_data  (rb_rd_data),
    .t_rd_data   (t_rd_data),
    .out_valid   (llr_valid),
    .out_data    (llr_data),
    .out_user    (llr_user),
    .out_last    (llr_last)
  );

  kbd_egress u_egress (
    .clk           (egress_clk),
    .rst           (rst),
    .clock_on      (egress_clock_on),
    .busy          (egress_busy),
    .in_valid      (llr_valid),
    .in_data       (llr_data),
    .in_user       (llr_user),
    .in_last       (llr_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .credit_count  (credit_count)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "kbd_llr_tb: stopped after %0d errors", errors);
  endfunction

  // TRANSFORM WITH ITS INVERSE
  int t_real [4][4];
  int t_imag [4][4];
  int v_real [4][4];
  int v_imag [4][4];

  function automatic void make_transform();
    int operations;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        t_real[r][c] = (r == c) ? 1 : 0;
        t_imag[r][c] = 0;
        v_real[r][c] = (r == c) ? 1 : 0;
        v_imag[r][c] = 0;
      end
    end

    // Column operations on T and the matching row operations on V keep T V = I.
    operations = $urandom_range(0, 10);
    for (int n = 0; n < operations; n++) begin
      int saved_real [4][4];
      int saved_imag [4][4];
      int inverse_real [4][4];
      int inverse_imag [4][4];
      int a;
      int b;
      int mu_real;
      int mu_imag;
      bit too_large;
      saved_real = t_real;
      saved_imag = t_imag;
      inverse_real = v_real;
      inverse_imag = v_imag;
      a = $urandom_range(0, 3);
      b = $urandom_range(0, 3);
      case ($urandom_range(0, 2))
        0: begin
          for (int r = 0; r < 4; r++) begin
            t_real[r][a] = saved_real[r][b];
            t_imag[r][a] = saved_imag[r][b];
            t_real[r][b] = saved_real[r][a];
            t_imag[r][b] = saved_imag[r][a];
            v_real[a][r] = inverse_real[b][r];
            v_imag[a][r] = inverse_imag[b][r];
            v_real[b][r] = inverse_real[a][r];
            v_imag[b][r] = inverse_imag[a][r];
          end
        end
        1: begin
          for (int r = 0; r < 4; r++) begin
            t_real[r][a] = -saved_imag[r][a];
            t_imag[r][a] = saved_real[r][a];
            v_real[a][r] = inverse_imag[a][r];
            v_imag[a][r] = -inverse_real[a][r];
          end
        end
        default: begin
          if (a != b) begin
            mu_real = int'($urandom_range(0, 2)) - 1;
            mu_imag = int'($urandom_range(0, 2)) - 1;
            for (int r = 0; r < 4; r++) begin
              t_real[r][a] += mu_real * saved_real[r][b] - mu_imag * saved_imag[r][b];
              t_imag[r][a] += mu_real * saved_imag[r][b] + mu_imag * saved_real[r][b];
              v_real[b][r] -= mu_real * inverse_real[a][r] - mu_imag * inverse_imag[a][r];
              v_imag[b][r] -= mu_real * inverse_imag[a][r] + mu_imag * inverse_real[a][r];
            end
          end
        end
      endcase
      too_large = 1'b0;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          if (t_real[r][c] > 7 || t_real[r][c] < -7 || t_imag[r][c] > 7 || t_imag[r][c] < -7)
            too_large = 1'b1;
      if (too_large) begin
        t_real = saved_real;
        t_imag = saved_imag;
        v_real = inverse_real;
        v_imag = inverse_imag;
      end
    end

    // T V = I
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        int sum_real;
        int sum_imag;
        sum_real = 0;
        sum_imag = 0;
        for (int k = 0; k < 4; k++) begin
          sum_real += t_real[r][k] * v_real[k][c] - t_imag[r][k] * v_imag[k][c];
          sum_imag += t_real[r][k] * v_imag[k][c] + t_imag[r][k] * v_real[k][c];
        end
        if (sum_real != ((r == c) ? 1 : 0) || sum_imag != 0)
          fail("testbench transform is not inverted by its inverse");
      end
    end
  endfunction

  // GROUPS AND VECTORS
  logic [767:0] contexts [256];
  logic [7:0]   group_modulation;
  logic [7:0]   next_slot = '0;
  vector_t      pending [$];
  int           groups_made = 0;

  function automatic logic [767:0] make_context(input logic [7:0] modulation,
                                                input logic [7:0] scale, input logic cap);
    logic [767:0] word;
    for (int i = 0; i < 24; i++)
      word[32*i +: 32] = $urandom();
    word[3*AXIS_W + TAG_HALF_LSB +: 16] = {5'd0, cap, modulation, 2'($urandom_range(0, 3))};
    word[4*AXIS_W + TAG_HALF_LSB +: 16] = {6'd0, scale, 2'($urandom_range(0, 3))};
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        word[5*AXIS_W + 8*(4*r+c) +: 4] = 4'(t_real[r][c]);
        word[5*AXIS_W + 8*(4*r+c) + 4 +: 4] = 4'(t_imag[r][c]);
      end
    end
    return word;
  endfunction

  function automatic int limit_of(input logic [1:0] code);
    case (code)
      MOD_QPSK:  return 1;
      MOD_QAM16: return 3;
      MOD_QAM64: return 7;
      default:   return 8;
    endcase
  endfunction

  // Candidates are constellation points mapped through T^-1. Some are moved outside the
  // constellation or to an even coordinate, and some vectors have random u throughout.
  function automatic vector_t make_vector(input logic [7:0] slot, input logic last);
    vector_t vector;
    int style;
    int distance_style;
    style = $urandom_range(0, 99);
    distance_style = $urandom_range(0, 2);
    vector.slot = slot;
    vector.last = last;
    vector.close = 1'b0;
    for (int k = 0; k < KBEST; k++) begin
      int x_real [4];
      int x_imag [4];
      bit fits;
      for (int j = 0; j < 4; j++) begin
        int limit;
        limit = limit_of(group_modulation[2*j +: 2]);
        if (limit > 7) begin
          x_real[j] = int'($urandom_range(0, 16)) - 8;
          x_imag[j] = int'($urandom_range(0, 16)) - 8;
        end else begin
          x_real[j] = 2 * int'($urandom_range(0, limit)) - limit;
          x_imag[j] = 2 * int'($urandom_range(0, limit)) - limit;
        end
      end
      if (style < 8 || $urandom_range(0, 99) < 20) begin
        int j;
        j = $urandom_range(0, 3);
        case ($urandom_range(0, 2))
          0: x_real[j] += ($urandom_range(0, 1) == 0) ? 1 : -1;
          1: x_imag[j] += ($urandom_range(0, 1) == 0) ? 2 : -2;
          default: x_real[j] = limit_of(group_modulation[2*j +: 2]) + 2;
        endcase
        if (style < 8)
          x_imag[j] = 9;
      end
      fits = 1'b1;
      for (int c = 0; c < 4; c++) begin
        int u_real;
        int u_imag;
        u_real = 0;
        u_imag = 0;
        for (int r = 0; r < 4; r++) begin
          u_real += v_real[c][r] * x_real[r] - v_imag[c][r] * x_imag[r];
          u_imag += v_real[c][r] * x_imag[r] + v_imag[c][r] * x_real[r];
        end
        if (u_real > 127 || u_real < -128 || u_imag > 127 || u_imag < -128)
          fits = 1'b0;
        vector.u[k][16*c +: 16] = {8'(u_imag), 8'(u_real)};
      end
      if (!fits || (style >= 8 && style < 14))
        vector.u[k] = {$urandom(), $urandom()};
      case (distance_style)
        0: vector.distance[k] = DIST_W'($urandom_range(0, 63));
        1: vector.distance[k] = DIST_W'($urandom_range(0, 2000));
        default: vector.distance[k] = ($urandom_range(0, 9) == 0) ? '1 : DIST_W'($urandom());
      endcase
      if (k > 0 && $urandom_range(0, 4) == 0)
        vector.distance[k] = vector.distance[$urandom_range(0, k - 1)];
    end
    return vector;
  endfunction

  function automatic void make_group();
    int size;
    bit truncated;
    logic [7:0] scale;
    logic [7:0] slot;
    for (int j = 0; j < 4; j++)
      group_modulation[2*j +: 2] = ($urandom_range(0, 32) == 0) ? MOD_RESERVED
                                                               : 2'($urandom_range(0, 2));
    case ($urandom_range(0, 3))
      0: scale = 8'd16;
      1: scale = 8'($urandom_range(0, 32));
      2: scale = ($urandom_range(0, 1) == 0) ? 8'd0 : 8'd255;
      default: scale = 8'($urandom_range(0, 255));
    endcase
    make_transform();
    slot = next_slot;
    next_slot++;
    contexts[slot] = make_context(group_modulation, scale, 1'($urandom_range(0, 1)));
    size = $urandom_range(0, 6);
    truncated = (size == 0) || ($urandom_range(0, 3) == 0);
    for (int n = 0; n < size; n++)
      pending.push_back(make_vector(slot, !truncated && n == size - 1));
    if (truncated) begin
      vector_t closing;
      // The closing beat carries tlast even if cand_last is missing.
      closing = make_vector(slot, $urandom_range(0, 3) != 0);
      closing.close = 1'b1;
      pending.push_back(closing);
    end
    groups_made++;
  endfunction

  function automatic beat_t expected_beat(input vector_t vector);
    beat_t beat;
    logic [767:0] word;
    logic [63:0] u [KBEST];
    logic [13:0] distance [KBEST];
    logic no_candidate;
    word = contexts[vector.slot];
    for (int k = 0; k < KBEST; k++) begin
      u[k] = vector.u[k];
      distance[k] = vector.distance[k];
    end
    llr_vector(word, u, distance, beat.data, no_candidate);
    if (vector.close) begin
      beat.data = '0;
      no_candidate = 1'b0;
    end
    beat.user = {word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP], no_candidate, vector.close,
                 vector.slot};
    beat.last = vector.last | vector.close;
    return beat;
  endfunction

  // MODEL CHECK ON TYPED-IN CASES
  // T = I, every stream 16-QAM. Candidate 0 is 1+1j on every stream (distance 10), candidate 1
  // has stream 1 real part 3 (distance 13), candidate 2 has stream 1 real part -1 (distance 40),
  // and the rest are outside with distance 0.
  function automatic void check_model_case(input logic [7:0] scale, input int field_b2,
                                           input bit all_outside);
    logic [767:0] word;
    logic [63:0] u [KBEST];
    logic [13:0] distance [KBEST];
    logic [127:0] data;
    logic [127:0] expected;
    logic no_candidate;
    make_transform_identity();
    word = make_context(8'h55, scale, 1'b0);
    for (int k = 0; k < KBEST; k++) begin
      u[k] = {4{8'sd1, 8'sd1}};
      distance[k] = 14'd0;
      if (k >= 3 || all_outside)
        u[k][16 +: 8] = 8'sd5;
    end
    u[0][0 +: 8] = 8'sd1;
    distance[0] = 14'd10;
    u[1][0 +: 8] = 8'sd3;
    distance[1] = 14'd13;
    u[2][0 +: 8] = -8'sd1;
    distance[2] = 14'd40;
    llr_vector(word, u, distance, data, no_candidate);
    expected = '0;
    if (!all_outside) begin
      for (int j = 0; j < 4; j++)
        for (int b = 0; b < 4; b++)
          expected[5*(6*j+b) +: 5] = 5'd15;
      expected[5*2 +: 5] = 5'(field_b2);
    end
    if (data !== expected || no_candidate !== all_outside)
      fail($sformatf("model case scale %0d: got %h, expected %h", scale, data, expected));
  endfunction

  function automatic void make_transform_identity();
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        t_real[r][c] = (r == c) ? 1 : 0;
        t_imag[r][c] = 0;
      end
    end
  endfunction

  // SEARCH AND CONTEXT STORE STAND-INS
  int      phase = 0;
  int      issue_percent = 100;
  bit      issuing = 1'b0;
  vector_t current;
  bit      frame_active = 1'b0;
  logic [CREDIT_W-1:0] issued_count = '0;
  int      vectors_issued = 0;
  beat_t   expected [$];
  logic    read_pending = 1'b0;
  logic [SLOT_W-1:0] read_slot = '0;

  always @(posedge clk) begin
    int next_frame;
    bit next_active;
    logic [CREDIT_W-1:0] in_flight;
    next_frame = (int'(frame_cycle) == KBEST - 1) ? 0 : int'(frame_cycle) + 1;
    next_active = frame_active;
    in_flight = issued_count - credit_count;
    if (rst) begin
      next_frame = 0;
      next_active = 1'b0;
    end else if (next_frame == 0) begin
      // With tready high the loop is only the unit's own part, so credits must never run out.
      if (phase == 0 && issuing && int'(in_flight) >= EGRESS_DEPTH)
        fail("issue waited for a credit with m_axis_tready high");
      next_active = 1'b0;
      if (issuing && int'(in_flight) < EGRESS_DEPTH && $urandom_range(0, 99) < issue_percent) begin
        if (pending.size() == 0)
          make_group();
        current = pending.pop_front();
        expected.push_back(expected_beat(current));
        next_active = 1'b1;
        issued_count <= issued_count + 1'b1;
        vectors_issued++;
      end
    end
    frame_active <= next_active;
    frame_cycle <= 4'(next_frame);
    cand_valid <= next_active;
    cand_index <= 4'(next_frame);
    cand_u <= next_active ? current.u[next_frame] : 64'($urandom());
    cand_dist <= next_active ? current.distance[next_frame] : DIST_W'($urandom());
    cand_slot <= current.slot;
    cand_last <= current.last;
    cand_close <= current.close;
    llr_clock_on <= rst | llr_busy | next_active;
    egress_clock_on <= rst | egress_busy | llr_busy;

    // Read data is valid only in the second cycle after the read.
    read_pending <= llr_rd_en;
    read_slot <= llr_rd_slot;
    if (read_pending) begin
      ra_rd_data <= contexts[read_slot][3*AXIS_W +: AXIS_W];
      rb_rd_data <= contexts[read_slot][4*AXIS_W +: AXIS_W];
      t_rd_data <= contexts[read_slot][5*AXIS_W +: AXIS_W];
    end else begin
      ra_rd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      rb_rd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      t_rd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // DECODER STAND-IN
  int stall_left = 0;

  always @(posedge clk) begin
    case (phase)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(0, 1) == 1);
      2: m_axis_tready <= ~m_axis_tready;
      3: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          m_axis_tready <= 1'b0;
        end else if ($urandom_range(0, 99) < 3) begin
          stall_left <= $urandom_range(20, 80);
          m_axis_tready <= 1'b0;
        end else
          m_axis_tready <= 1'b1;
      end
      4: m_axis_tready <= ($urandom_range(0, 4) == 0);
      default: m_axis_tready <= ($urandom_range(0, 3) != 0);
    endcase
  end

  // PORT CHECKS
  int    beats_checked = 0;
  int    closing_beats = 0;
  int    empty_beats = 0;
  int    fields_between = 0;
  int    fields_limit = 0;
  int    handshakes = 0;
  bit    stalled = 1'b0;
  beat_t stalled_beat;
  logic  handshake_seen = 1'b0;
  logic [CREDIT_W-1:0] expected_credit = '0;

  always @(posedge clk) begin
    beat_t beat;
    beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (rst) begin
      stalled <= 1'b0;
      handshake_seen <= 1'b0;
      expected_credit <= '0;
    end else begin
      if (stalled && (!m_axis_tvalid || beat !== stalled_beat))
        fail("beat changed or withdrawn before it was taken");
      if (m_axis_tvalid && m_axis_tready) begin
        if (!egress_gate_open)
          fail("handshake while the egress clock is stopped");
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          beat_t wanted;
          wanted = expected.pop_front();
          if (beat !== wanted)
            fail($sformatf("beat %0d: got data %h user %h last %b, expected data %h user %h last %b",
                           beats_checked, beat.data, beat.user, beat.last,
                           wanted.data, wanted.user, wanted.last));
        end
        beats_checked++;
        closing_beats += int'(beat.user[MUSER_TRUNC]);
        empty_beats += int'(beat.user[MUSER_NOCAND]);
        for (int i = 0; i < 24; i++) begin
          logic signed [LLR_W-1:0] field;
          field = beat.data[LLR_W*i +: LLR_W];
          if (field == 15 || field == -15)
            fields_limit++;
          else if (field != 0)
            fields_between++;
        end
      end
      stalled <= m_axis_tvalid && !m_axis_tready;
      stalled_beat <= beat;

      if (credit_count !== expected_credit)
        fail($sformatf("credit count %0d, expected %0d", credit_count, expected_credit));
      handshake_seen <= m_axis_tvalid & m_axis_tready;
      expected_credit <= expected_credit + CREDIT_W'(handshake_seen);
      if (handshake_seen)
        handshakes++;
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    int vectors_per_phase;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%d", vectors_per_phase))
      vectors_per_phase = 400;

    check_model_case(8'd16, 3, 1'b0);
    check_model_case(8'd20, 4, 1'b0);
    check_model_case(8'd8, 2, 1'b0);
    check_model_case(8'd255, 15, 1'b0);
    check_model_case(8'd16, 0, 1'b1);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0
        || credit_count !== '0 || llr_valid !== 1'b0 || llr_rd_en !== 1'b0
        || llr_busy !== 1'b0 || egress_busy !== 1'b0)
      fail("outputs not cleared by reset");

    for (phase = 0; phase < PHASES; phase++) begin
      issue_percent = (phase % 2 == 0) ? 100 : 60;
      issuing = 1'b1;
      while (vectors_issued < (phase + 1) * vectors_per_phase)
        @(posedge clk);
    end
    issuing = 1'b0;
    phase = 0;

    // DRAIN
    for (int cycle = 0; cycle < 2000 && (expected.size() != 0 || llr_busy || egress_busy);
         cycle++)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));
    if (llr_busy || egress_busy)
      fail("units still busy after the drain");
    if (llr_gate_open || egress_gate_open)
      fail("unit clocks still running after the drain");
    if (credit_count !== issued_count)
      fail($sformatf("credit count %0d after %0d vectors", credit_count, vectors_issued));
    if (handshakes != vectors_issued)
      fail($sformatf("%0d credits for %0d vectors", handshakes, vectors_issued));

    $display("kbd_llr_tb: seed %0d, %0d groups, %0d beats checked, %0d errors", seed,
             groups_made, beats_checked, errors);
    $display("kbd_llr_tb: %0d closing, %0d without candidate, fields %0d at +-15, %0d between",
             closing_beats, empty_beats, fields_limit, fields_between);
    if (errors != 0)
      $fatal(1, "kbd_llr_tb: FAIL");
    $display("kbd_llr_tb: PASS");
    $finish;
  end

endmodule
