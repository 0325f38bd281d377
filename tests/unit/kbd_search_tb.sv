`timescale 1ns / 1ps

module kbd_search_tb;
  import kbd_pkg::*;
  import kbd_model_search_pkg::*;

  localparam int K = KBEST;

  // CLOCKS AND GATE
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic busy;
  logic enable;
  logic gate_open;
  logic search_clk;

  always #0.588 clk = ~clk;

  always_ff @(posedge clk) begin
    enable <= rst | busy;
  end

  always @(negedge clk) begin
    gate_open <= enable;
  end

  assign search_clk = clk & gate_open;

  // DUT PORTS
  logic                 desc_valid;
  logic [SLOT_W-1:0]    desc_slot;
  logic [COUNT_W-1:0]   desc_count;
  logic                 desc_trunc;
  logic                 desc_pop;
  logic [SLOT_W-1:0]    commit_count;
  logic                 stage_valid;
  logic                 stage_pop;
  logic [VECTOR_W-1:0]  stage_data;
  logic                 q_rd_en;
  logic [SLOT_W-1:0]    q_rd_slot;
  logic [CTX_Q_W-1:0]   q_rd_data;
  logic                 l4_rd_en;
  logic [SLOT_W-1:0]    l4_rd_slot;
  logic                 l3_rd_en;
  logic [SLOT_W-1:0]    l3_rd_slot;
  logic                 l2_rd_en;
  logic [SLOT_W-1:0]    l2_rd_slot;
  logic                 l1_rd_en;
  logic [SLOT_W-1:0]    l1_rd_slot;
  logic [AXIS_W-1:0]    ra_rd_data;
  logic [AXIS_W-1:0]    rb_rd_data;
  logic [CREDIT_W-1:0]  credit_count;
  logic [3:0]           frame_cycle;
  logic                 cand_valid;
  logic [3:0]           cand_index;
  logic [63:0]          cand_u;
  logic [DIST_W-1:0]    cand_dist;
  logic [SLOT_W-1:0]    cand_slot;
  logic                 cand_last;
  logic                 cand_close;

  kbd_search u_dut (
    .clk          (search_clk),
    .rst          (rst),
    .clock_on     (enable),
    .busy         (busy),
    .desc_valid   (desc_valid),
    .desc_slot    (desc_slot),
    .desc_count   (desc_count),
    .desc_trunc   (desc_trunc),
    .desc_pop     (desc_pop),
    .commit_count (commit_count),
    .stage_valid  (stage_valid),
    .stage_pop    (stage_pop),
    .stage_data   (stage_data),
    .q_rd_en      (q_rd_en),
    .q_rd_slot    (q_rd_slot),
    .q_rd_data    (q_rd_data),
    .l4_rd_en     (l4_rd_en),
    .l4_rd_slot   (l4_rd_slot),
    .l3_rd_en     (l3_rd_en),
    .l3_rd_slot   (l3_rd_slot),
    .l2_rd_en     (l2_rd_en),
    .l2_rd_slot   (l2_rd_slot),
    .l1_rd_en     (l1_rd_en),
    .l1_rd_slot   (l1_rd_slot),
    .ra_rd_data   (ra_rd_data),
    .rb_rd_data   (rb_rd_data),
    .credit_count (credit_count),
    .frame_cycle  (frame_cycle),
    .cand_valid   (cand_valid),
    .cand_index   (cand_index),
    .cand_u       (cand_u),
    .cand_dist    (cand_dist),
    .cand_slot    (cand_slot),
    .cand_last    (cand_last),
    .cand_close   (cand_close)
  );

  int errors = 0;
  int corrupt = -1;             // +corrupt=N flips a bit of expected beat N, to see the checks fail

  // CONTEXT STORE
  // Read data of macros 3 and 4 are driven only in the cycle two after the read, as the other
  // readers replace them. The Q macros have one reader and hold their data.
  logic [CTX_W-1:0] contexts [256];
  logic             q_read_1;
  logic [7:0]       q_slot_1;
  logic             ra_read_1;
  logic [7:0]       ra_slot_1;
  logic             rb_read_1;
  logic [7:0]       rb_slot_1;
  logic             llr_read;
  logic [7:0]       llr_slot;

  assign llr_read = enable && (frame_cycle == 4'd3);

  always_ff @(posedge clk) begin
    llr_slot <= 8'($urandom);
    q_read_1 <= q_rd_en;
    q_slot_1 <= q_rd_slot;
    ra_read_1 <= l4_rd_en | l1_rd_en | llr_read;
    ra_slot_1 <= l4_rd_en ? l4_rd_slot : (l1_rd_en ? l1_rd_slot : llr_slot);
    rb_read_1 <= l3_rd_en | l2_rd_en | llr_read;
    rb_slot_1 <= l3_rd_en ? l3_rd_slot : (l2_rd_en ? l2_rd_slot : llr_slot);
    if (q_read_1) begin
      q_rd_data <= contexts[q_slot_1][CTX_Q_W-1:0];
    end
    ra_rd_data <= ra_read_1 ? contexts[ra_slot_1][3*AXIS_W +: AXIS_W] : {4{$urandom}};
    rb_rd_data <= rb_read_1 ? contexts[rb_slot_1][4*AXIS_W +: AXIS_W] : {4{$urandom}};
  end

  always_ff @(posedge clk) begin
    if (!rst && (l4_rd_en && l1_rd_en || l3_rd_en && l2_rd_en)) begin
      $display("ERROR: two reads of one macro in one cycle");
      errors++;
    end
  end

  // STAGING
  logic [VECTOR_W-1:0] staging [$];
  logic                stage_read_1;
  logic [VECTOR_W-1:0] stage_word_1;

  always_ff @(posedge clk) begin
    stage_read_1 <= stage_pop;
    if (stage_pop) begin
      if (staging.size() == 0) begin
        $display("ERROR: staging popped while empty");
        errors++;
      end else begin
        stage_word_1 <= staging.pop_front();
      end
    end
    stage_data <= stage_read_1 ? stage_word_1 : {3{$urandom}};
    stage_valid <= staging.size() > 0;
  end

  // DESCRIPTORS AND COMMITS
  typedef struct {
    logic [7:0]  slot;
    logic [11:0] count;
    logic        trunc;
  } descriptor_t;

  descriptor_t descriptors [$];
  int          head_updates = 0;

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      void'(descriptors.pop_front());
    end
    desc_valid <= descriptors.size() > 0;
    desc_slot <= (descriptors.size() > 0) ? descriptors[0].slot : 8'd0;
    desc_count <= (descriptors.size() > 0) ? descriptors[0].count : 12'd0;
    desc_trunc <= (descriptors.size() > 0) ? descriptors[0].trunc : 1'b0;
  end

  // EGRESS AND CREDITS
  int egress_fill = 0;
  int issued = 0;
  int credits = 0;
  int drain_percent = 90;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      egress_fill = 0;
      issued = 0;
      credits = 0;
    end else begin
      if (q_rd_en) begin
        issued++;
      end
      if (cand_valid && cand_index == 4'(K - 1)) begin
        egress_fill++;
      end
      if (egress_fill > 0 && $urandom_range(99) < drain_percent) begin
        egress_fill--;
        credits++;
        credit_count <= credit_count + 1'b1;
      end
      if (egress_fill > EGRESS_DEPTH || issued - credits > EGRESS_DEPTH) begin
        $display("ERROR: credits exceeded: fill %0d issued %0d credits %0d", egress_fill, issued, credits);
        errors++;
      end
    end
  end

  // COVERAGE COUNTS
  int gate_closed_cycles = 0;
  int credit_waits = 0;
  int close_beats = 0;
  int empty_groups = 0;
  int first_issue = -1;
  int last_issue = 0;
  int cycle = 0;
  bit measure_rate = 1'b0;
  int rate_vectors = 0;

  always_ff @(posedge clk) begin
    cycle++;
    if (!rst && !gate_open) begin
      gate_closed_cycles++;
    end
    if (enable && frame_cycle == 4'd0 && desc_valid && commit_count != u_dut.u_issue.finished_count
        && u_dut.u_issue.remaining && stage_valid && !u_dut.u_issue.credit_free) begin
      credit_waits++;
    end
    if (measure_rate && stage_pop) begin
      if (first_issue < 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
      rate_vectors++;
    end
  end

  // EXPECTED BEATS
  typedef struct {
    logic [63:0] u [K];
    logic [13:0] distance [K];
    logic [7:0]  slot;
    logic        last;
    logic        close;
  } beat_t;

  beat_t expected [$];
  int    beats_checked = 0;
  int    candidate_next = 0;

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected candidate");
        errors++;
      end else begin
        if (cand_index != 4'(candidate_next) || frame_cycle != cand_index) begin
          $display("ERROR: candidate index %0d, expected %0d", cand_index, candidate_next);
          errors++;
        end
        if (cand_slot != expected[0].slot || cand_last != expected[0].last
            || cand_close != expected[0].close) begin
          $display("ERROR: beat %0d: slot %0d last %0d close %0d, expected %0d %0d %0d", beats_checked,
                 cand_slot, cand_last, cand_close, expected[0].slot, expected[0].last,
                 expected[0].close);
          errors++;
        end
        if (!expected[0].close && (cand_u != expected[0].u[candidate_next]
            || cand_dist != expected[0].distance[candidate_next])) begin
          $display("ERROR: beat %0d candidate %0d: u %h dist %0d, expected u %h dist %0d", beats_checked,
                 candidate_next, cand_u, cand_dist, expected[0].u[candidate_next],
                 expected[0].distance[candidate_next]);
          errors++;
        end
        if (candidate_next == K - 1) begin
          if (expected[0].close) begin
            close_beats++;
          end
          void'(expected.pop_front());
          beats_checked++;
          candidate_next = 0;
        end else begin
          candidate_next++;
        end
      end
    end else if (!rst && candidate_next != 0) begin
      $display("ERROR: candidates of a vector not on consecutive cycles");
      errors++;
    end
  end

  // CONTEXT GENERATION
  function automatic logic [27:0] pack_complex(input int re, input int im, input int width);
    logic [27:0] value;
    logic [31:0] re_bits;
    logic [31:0] im_bits;
    re_bits = re;
    im_bits = im;
    value = '0;
    for (int n = 0; n < width; n++) begin
      value[n] = re_bits[n];
      value[width + n] = im_bits[n];
    end
    return value;
  endfunction

  // mode 0: random bits, 1: moderate values, 2: diagonal at the range ends
  function automatic logic [CTX_W-1:0] random_context(input int mode);
    logic [CTX_W-1:0] word;
    int diagonal_value [4];
    for (int n = 0; n < CTX_W / 32; n++) begin
      word[32*n +: 32] = $urandom;
    end
    if (mode == 1) begin
      for (int entry = 0; entry < 16; entry++) begin
        word[24*entry +: 24] = 24'(pack_complex($urandom_range(1400) - 700, $urandom_range(1400) - 700, 12));
      end
      word[3*AXIS_W + RA_R12 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      word[3*AXIS_W + RA_R13 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      word[3*AXIS_W + RA_R14 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      word[4*AXIS_W + RB_R23 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      word[4*AXIS_W + RB_R24 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      word[4*AXIS_W + RB_R34 +: 28] = pack_complex($urandom_range(800) - 400, $urandom_range(800) - 400, 14);
      for (int layer = 0; layer < 4; layer++) begin
        diagonal_value[layer] = 200 + $urandom_range(3000);
      end
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        case ($urandom_range(5))
          0: diagonal_value[layer] = 0;
          1: diagonal_value[layer] = 1;
          2: diagonal_value[layer] = 8191;
          3: diagonal_value[layer] = -1 - $urandom_range(8191);
          default: diagonal_value[layer] = $urandom_range(8191);
        endcase
      end
      if (mode == 0 && $urandom_range(1) == 0) begin
        for (int layer = 0; layer < 4; layer++) begin
          diagonal_value[layer] = $urandom_range(8191);
        end
      end
    end
    word[3*AXIS_W + RA_R11 +: 14] = 14'(diagonal_value[0]);
    word[4*AXIS_W + RB_R22 +: 14] = 14'(diagonal_value[1]);
    word[4*AXIS_W + RB_R33 +: 14] = 14'(diagonal_value[2]);
    word[3*AXIS_W + RA_R44 +: 14] = 14'(diagonal_value[3]);
    return word;
  endfunction

  function automatic logic [VECTOR_W-1:0] random_vector(input int mode);
    logic [VECTOR_W-1:0] y;
    for (int r = 0; r < 4; r++) begin
      if (mode == 0) begin
        y[24*r +: 24] = 24'($urandom);
      end else begin
        y[24*r +: 24] = 24'(pack_complex($urandom_range(2400) - 1200, $urandom_range(2400) - 1200, 12));
      end
    end
    return y;
  endfunction

  // Noiseless case: G = I and y = R u for a u of the layers' parities.
  function automatic void noiseless_case(output logic [CTX_W-1:0] word, output logic [VECTOR_W-1:0] y,
                                         output logic [63:0] sent);
    int r_real [4][4];
    int r_imag [4][4];
    int u_real [4];
    int u_imag [4];
    int parity [4];
    int y_real;
    int y_imag;
    bit fits;
    do begin
      word = random_context(0);
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          r_real[row][column] = 0;
          r_imag[row][column] = 0;
          word[24*(4*row+column) +: 24] = (row == column) ? 24'd1024 : 24'd0;
        end
        r_real[row][row] = 150 + $urandom_range(500);
        for (int column = row + 1; column < 4; column++) begin
          r_real[row][column] = $urandom_range(300) - 150;
          r_imag[row][column] = $urandom_range(300) - 150;
        end
        parity[row] = $urandom_range(1);
        u_real[row] = 2 * ($urandom_range(4) - 2) + parity[row];
        u_imag[row] = 2 * ($urandom_range(4) - 2) + parity[row];
      end
      word[3*AXIS_W + RA_R11 +: 14] = 14'(r_real[0][0]);
      word[3*AXIS_W + RA_R12 +: 28] = pack_complex(r_real[0][1], r_imag[0][1], 14);
      word[3*AXIS_W + RA_R13 +: 28] = pack_complex(r_real[0][2], r_imag[0][2], 14);
      word[3*AXIS_W + RA_R14 +: 28] = pack_complex(r_real[0][3], r_imag[0][3], 14);
      word[3*AXIS_W + RA_R44 +: 14] = 14'(r_real[3][3]);
      word[4*AXIS_W + RB_R22 +: 14] = 14'(r_real[1][1]);
      word[4*AXIS_W + RB_R23 +: 28] = pack_complex(r_real[1][2], r_imag[1][2], 14);
      word[4*AXIS_W + RB_R24 +: 28] = pack_complex(r_real[1][3], r_imag[1][3], 14);
      word[4*AXIS_W + RB_R33 +: 14] = 14'(r_real[2][2]);
      word[4*AXIS_W + RB_R34 +: 28] = pack_complex(r_real[2][3], r_imag[2][3], 14);
      word[3*AXIS_W + TAG_HALF_LSB + TAGA_PARITY1] = 1'(parity[0]);
      word[3*AXIS_W + TAG_HALF_LSB + TAGA_PARITY4] = 1'(parity[3]);
      word[4*AXIS_W + TAG_HALF_LSB + TAGB_PARITY2] = 1'(parity[1]);
      word[4*AXIS_W + TAG_HALF_LSB + TAGB_PARITY3] = 1'(parity[2]);
      fits = 1'b1;
      for (int row = 0; row < 4; row++) begin
        y_real = 0;
        y_imag = 0;
        for (int column = row; column < 4; column++) begin
          y_real += r_real[row][column] * u_real[column] - r_imag[row][column] * u_imag[column];
          y_imag += r_real[row][column] * u_imag[column] + r_imag[row][column] * u_real[column];
        end
        if (y_real > 2047 || y_real < -2048 || y_imag > 2047 || y_imag < -2048) begin
          fits = 1'b0;
        end
        y[24*row +: 24] = 24'(pack_complex(y_real, y_imag, 12));
        sent[16*row +: 16] = {8'(u_imag[row]), 8'(u_real[row])};
      end
    end while (!fits);
  endfunction

  // MODEL SELF-TEST
  task automatic model_noiseless_check(input int cases);
    logic [CTX_W-1:0] word;
    logic [VECTOR_W-1:0] y;
    logic [63:0] sent;
    logic [63:0] u [K];
    logic [13:0] distance [K];
    for (int n = 0; n < cases; n++) begin
      noiseless_case(word, y, sent);
      search_vector(word, y, u, distance);
      if (n == corrupt) begin
        u[0][0] = ~u[0][0];
      end
      if (u[0] != sent || distance[0] != 14'd0) begin
        $display("ERROR: model noiseless case %0d: first candidate %h dist %0d, sent %h", n, u[0],
               distance[0], sent);
        errors++;
      end
    end
  endtask

  // GROUPS
  int          group_sequence = 0;
  int          vectors_total = 0;
  int          stage_gap = 0;
  logic [63:0] noiseless_sent [$];

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // One group: descriptor, commit after a delay, vectors into staging, optional truncation.
  task automatic run_group(input int count, input int kept, input bit truncate, input int mode,
                           input int commit_delay);
    logic [7:0] slot;
    logic [CTX_W-1:0] word;
    logic [VECTOR_W-1:0] y;
    logic [63:0] sent;
    beat_t beat;
    int index;
    slot = 8'(group_sequence);
    group_sequence++;
    if (mode == 3) begin
      noiseless_case(word, y, sent);
    end else begin
      word = random_context(mode);
    end
    contexts[slot] = word;
    @(posedge clk);
    descriptors.push_back('{slot: slot, count: 12'(count), trunc: 1'b0});
    index = descriptors.size() - 1;
    fork
      begin
        wait_cycles(commit_delay);
        @(negedge clk);
        commit_count = commit_count + 8'd1;
      end
    join_none
    for (int n = 0; n < (truncate ? kept : count); n++) begin
      if (mode == 3) begin
        noiseless_sent.push_back(sent);
      end else begin
        y = random_vector(mode);
      end
      beat.slot = slot;
      beat.close = 1'b0;
      beat.last = !truncate && (n == count - 1);
      search_vector(word, y, beat.u, beat.distance);
      if (mode == 3 && n == 0 && (beat.u[0] != sent || beat.distance[0] != 14'd0)) begin
        $display("ERROR: noiseless group: model first candidate %h, sent %h", beat.u[0], sent);
        errors++;
      end
      if (beats_checked + expected.size() == corrupt) begin
        beat.distance[1] = ~beat.distance[1];
      end
      expected.push_back(beat);
      staging.push_back(y);
      vectors_total++;
      wait_cycles(stage_gap > 0 ? $urandom_range(stage_gap) : 0);
    end
    if (truncate) begin
      wait_cycles($urandom_range(3 * K));
      for (int n = 0; n < descriptors.size(); n++) begin
        if (descriptors[n].slot == slot) begin
          descriptors[n].count = 12'(kept);
          descriptors[n].trunc = 1'b1;
        end
      end
      beat.slot = slot;
      beat.close = 1'b1;
      beat.last = 1'b1;
      expected.push_back(beat);
    end
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((expected.size() > 0 || busy || gate_open) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: not idle after %0d cycles: %0d beats expected, busy %0d", limit, expected.size(), busy);
      errors++;
    end
  endtask

  // NOISELESS CHECK ON THE RTL
  // The first candidate of each noiseless vector must be the sent u with distance 0.
  logic [63:0] noiseless_seen [$];
  bit          watch_noiseless = 1'b0;

  always_ff @(posedge clk) begin
    if (watch_noiseless && cand_valid && cand_index == 4'd0 && !cand_close) begin
      if (noiseless_sent.size() > 0) begin
        if (cand_u != noiseless_sent[0] || cand_dist != 14'd0) begin
          $display("ERROR: RTL noiseless vector: first candidate %h dist %0d, sent %h", cand_u, cand_dist,
                 noiseless_sent[0]);
          errors++;
        end
        void'(noiseless_sent.pop_front());
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    commit_count = '0;
    for (int n = 0; n < 256; n++) begin
      contexts[n] = '0;
    end
    wait_cycles(5);
    rst <= 1'b0;
    wait_cycles(5);

    model_noiseless_check(200);

    // noiseless vectors through the RTL
    watch_noiseless = 1'b1;
    for (int g = 0; g < 12; g++) begin
      run_group(1, 0, 1'b0, 3, $urandom_range(20));
    end
    wait_idle(5000);
    watch_noiseless = 1'b0;

    // short groups back to back with alternating contexts
    for (int g = 0; g < 40; g++) begin
      run_group(1 + $urandom_range(7), 0, 1'b0, g % 2, $urandom_range(2) == 0 ? 0 : $urandom_range(40));
    end
    wait_idle(20000);

    // empty and truncated groups, slow staging, scarce credits
    stage_gap = 12;
    drain_percent = 15;
    for (int g = 0; g < 40; g++) begin
      case ($urandom_range(4))
        0: begin
          run_group(0, 0, 1'b0, 1, $urandom_range(30));
          empty_groups++;
        end
        1: run_group(3 + $urandom_range(5), 0, 1'b1, 1, $urandom_range(30));
        2: run_group(3 + $urandom_range(5), 1 + $urandom_range(2), 1'b1, 0, $urandom_range(30));
        default: run_group(1 + $urandom_range(7), 0, 1'b0, $urandom_range(2), $urandom_range(200));
      endcase
    end
    wait_idle(40000);

    // sparse groups, so that the clock stops while a context is awaited
    for (int g = 0; g < 8; g++) begin
      run_group(1 + $urandom_range(3), 0, 1'b0, 1, 100 + $urandom_range(200));
      wait_idle(2000);
      wait_cycles($urandom_range(50));
    end

    // long group at full rate
    stage_gap = 0;
    drain_percent = 100;
    measure_rate = 1'b1;
    run_group(60, 0, 1'b0, 1, 0);
    run_group(20, 0, 1'b0, 2, 0);
    wait_idle(20000);
    measure_rate = 1'b0;

    wait_cycles(10);
    if (gate_open) begin
      $display("ERROR: search clock still running when idle");
      errors++;
    end
    $display("K %0d: vectors %0d, beats checked %0d (closing %0d), empty groups %0d", K,
             vectors_total, beats_checked, close_beats, empty_groups);
    $display("cycles %0d, gate closed %0d, credit waits %0d, full-rate run %0d vectors in %0d cycles",
             cycle, gate_closed_cycles, credit_waits, rate_vectors, last_issue - first_issue);
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS kbd_search_tb");
    end else begin
      $fatal(1, "FAIL kbd_search_tb");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL kbd_search_tb: timeout");
  end

endmodule
