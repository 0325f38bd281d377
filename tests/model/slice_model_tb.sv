module slice_model_tb;
  import kbd_pkg::*;
  import kbd_model_pkg::*;
  import kbd_slice_tb_stimulus_pkg::*;

  int failures = 0;
  int checks = 0;

  // T from a context word
  function automatic void read_transform(input logic [CTX_W-1:0] context_word, output int t_re [4][4],
                                         output int t_im [4][4]);
    for (int r = 0; r < NUM_LAYERS; r++)
      for (int c = 0; c < NUM_LAYERS; c++) begin
        t_re[r][c] = int'($signed(context_word[5*AXIS_W + 8*(4*r+c) +: T_W]));
        t_im[r][c] = int'($signed(context_word[5*AXIS_W + 8*(4*r+c) + T_W +: T_W]));
      end
  endfunction

  function automatic logic is_permutation(input logic [CTX_W-1:0] context_word);
    int t_re [4][4];
    int t_im [4][4];
    read_transform(context_word, t_re, t_im);
    for (int r = 0; r < NUM_LAYERS; r++) begin
      int row_ones;
      int col_ones;
      row_ones = 0;
      col_ones = 0;
      for (int c = 0; c < NUM_LAYERS; c++) begin
        if (t_im[r][c] != 0 || (t_re[r][c] != 0 && t_re[r][c] != 1))
          return 1'b0;
        row_ones += t_re[r][c];
        col_ones += t_re[c][r];
      end
      if (row_ones != 1 || col_ones != 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string modulation_name(input logic [7:0] modulation);
    string name;
    name = "";
    for (int j = 0; j < NUM_LAYERS; j++) begin
      if (j > 0)
        name = {name, "/"};
      case (modulation[2*j +: 2])
        MOD_QPSK:  name = {name, "QPSK"};
        MOD_QAM16: name = {name, "16QAM"};
        MOD_QAM64: name = {name, "64QAM"};
        default:   name = {name, "reserved"};
      endcase
    end
    return name;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // NOISELESS GROUP
  // Sends one group of noiseless vectors and checks that every expected beat decodes to the
  // transmitted bits, with the group's tag and tlast on its last vector.
  task automatic noiseless_group(slice_model model, stimulus source, input string label,
                                 input logic [7:0] modulation, input logic swapping, input int vectors);
    logic [H_W-1:0] channel;
    logic [23:0] sent [$];
    logic [23:0] mask;
    group_t group;
    int first;

    if (swapping)
      channel = source.swapping_channel(modulation, 0.4);
    else
      channel = source.orthogonal_channel(modulation, 0.4);
    mask = carried_bits(modulation);

    first = model.expected.size();
    model.push(config_beat(modulation, 8'd64, vectors));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    // a draw that would clip a received coordinate is drawn again
    for (int v = 0; v < vectors; v++) begin
      logic [23:0] bits;
      logic [VECTOR_W-1:0] y;
      logic clipped;
      do begin
        bits = source.symbols(modulation);
        y = source.receive(channel, modulation, bits, 0.0, clipped);
      end while (clipped);
      sent.push_back(bits);
      model.push(data_beat({32'd0, y}, v == vectors - 1));
    end

    group = model.groups[$];
    checks++;
    if (swapping && group.iterations <= NUM_LAYERS - 1)
      fail($sformatf("%s %s: no swap in %0d iterations", label, modulation_name(modulation), group.iterations));
    if (swapping && is_permutation(group.context_word))
      fail($sformatf("%s %s: swapping channel left T a permutation (%0d iterations)", label,
                     modulation_name(modulation), group.iterations));
    if (!swapping && !is_permutation(group.context_word))
      fail($sformatf("%s %s: orthogonal channel gave a T that is not a permutation", label,
                     modulation_name(modulation)));

    if (model.expected.size() != first + vectors) begin
      fail($sformatf("%s %s: %0d beats expected for %0d vectors", label, modulation_name(modulation),
                     model.expected.size() - first, vectors));
      return;
    end

    for (int v = 0; v < vectors; v++) begin
      expected_t item;
      logic [23:0] bits;
      logic [23:0] unknown;
      item = model.expected[first + v];
      hard_decisions(item.beat.tdata, modulation, bits, unknown);
      checks++;
      if (((bits ^ sent[v]) & mask) != 0 || (unknown & mask) != 0 || item.beat.tuser[MUSER_NOCAND])
        fail($sformatf("%s %s vector %0d: sent %06h decided %06h unknown %06h tuser %03h", label,
                       modulation_name(modulation), v, sent[v] & mask, bits & mask, unknown & mask,
                       item.beat.tuser));
      if (item.beat.tuser[MUSER_TAG +: SLOT_W] != group.slot || item.beat.tlast != (v == vectors - 1))
        fail($sformatf("%s vector %0d: tag %0d tlast %0d, group slot %0d", label, v,
                       item.beat.tuser[MUSER_TAG +: SLOT_W], item.beat.tlast, group.slot));
    end
    $display("%-10s %-24s iterations %2d  T %s  %0d vectors", label, modulation_name(modulation),
             group.iterations, is_permutation(group.context_word) ? string'("permutation") : string'("reduced"), vectors);
  endtask

  // ALL OUTSIDE
  // QPSK through a weak orthogonal channel with every coordinate at 7, so the K candidates
  // around the received point all fall outside the constellation.
  task automatic outside_group(slice_model model, stimulus source);
    logic [H_W-1:0] channel;
    int first;
    channel = source.orthogonal_channel(8'h00, 0.08);
    first = model.expected.size();
    model.push(config_beat(8'h00, 8'd64, 4));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    for (int v = 0; v < 4; v++)
      model.push(data_beat({32'd0, source.receive_corner(channel, v % 2 ? -7 : 7, v < 2 ? 7 : -7)}, v == 3));

    for (int v = 0; v < 4; v++) begin
      expected_t item;
      item = model.expected[first + v];
      checks++;
      if (!item.beat.tuser[MUSER_NOCAND] || item.beat.tdata != '0)
        fail($sformatf("outside vector %0d: tuser %03h tdata %032h", v, item.beat.tuser, item.beat.tdata));
    end
    $display("%-10s %-24s %0d vectors, no candidate", "outside", "QPSK", 4);
  endtask

  // FRAMING
  // Sends beats and compares the beats the model then owes, as (tag, flags, tlast) triples.
  task automatic expect_beats(slice_model model, input string label, input int expected_tags [$],
                              input logic [2:0] expected_flags [$]);
    checks++;
    if (model.expected.size() != expected_tags.size()) begin
      fail($sformatf("framing %s: %0d beats, expected %0d", label, model.expected.size(), expected_tags.size()));
    end else begin
      foreach (expected_tags[i]) begin
        out_beat_t beat;
        beat = model.expected[i].beat;
        if (beat.tuser[MUSER_TAG +: SLOT_W] != 8'(expected_tags[i])
            || {beat.tuser[MUSER_TRUNC], beat.tuser[MUSER_NOCAND], beat.tlast} != expected_flags[i]
            || (beat.tuser[MUSER_TRUNC] && beat.tdata != '0))
          fail($sformatf("framing %s beat %0d: tag %0d truncated %0d tlast %0d, expected tag %0d flags %03b", label,
                         i, beat.tuser[MUSER_TAG +: SLOT_W], beat.tuser[MUSER_TRUNC], beat.tlast, expected_tags[i],
                         expected_flags[i]));
      end
    end
    model.expected.delete();
  endtask

  task automatic framing(stimulus source);
    slice_model model;
    logic [H_W-1:0] channel;
    in_beat_t vector;
    logic clipped;
    localparam logic [2:0] MIDDLE = 3'b000;   // truncated, no candidate, tlast
    localparam logic [2:0] LAST = 3'b001;
    localparam logic [2:0] CLOSING = 3'b101;
    model = new();
    channel = source.orthogonal_channel(8'h00, 0.3);
    vector = data_beat({32'd0, source.receive(channel, 8'h00, 24'h0, 0.0, clipped)}, 1'b0);

    // tags count modulo 256 and one configuration serves many groups
    model.push(config_beat(8'h00, 8'd16, 2));
    for (int g = 0; g < 258; g++) begin
      for (int b = 0; b < H_BEATS; b++)
        model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
      model.push(vector);
      model.push(data_beat(vector.tdata, 1'b1));
    end
    checks++;
    if (model.expected.size() != 516 || model.expected[515].beat.tuser[MUSER_TAG +: SLOT_W] != 8'd1
        || !model.expected[515].beat.tlast || model.expected[514].beat.tlast)
      fail("framing: tags or tlast wrong over 258 groups");
    model.expected.delete();

    // ingress cut after one of five vectors: closing beat
    model.push(config_beat(8'h00, 8'd16, 5));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(vector);
    model.ingress_cut();
    model.push(vector);
    expect_beats(model, "cut", '{2, 2}, '{MIDDLE, CLOSING});

    // configuration in mid-group: closing beat, and the new size applies
    model.push(config_beat(8'h00, 8'd16, 3));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(vector);
    model.push(config_beat(8'h00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "configuration in mid-group", '{3, 3, 4}, '{MIDDLE, CLOSING, LAST});

    // early tlast ends the group on that vector
    model.push(config_beat(8'h00, 8'd16, 4));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(vector);
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "early tlast", '{5, 5}, '{MIDDLE, LAST});

    // missing tlast: ends at the size, following beats dropped up to the next tlast
    model.push(config_beat(8'h00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(vector);
    model.push(vector);
    model.push(data_beat(vector.tdata, 1'b1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "late tlast", '{6, 7}, '{LAST, LAST});

    // tlast on channel beat 2 cuts the matrix, the next beat starts a new one
    model.push(data_beat(channel[0 +: AXIS_W], 1'b0));
    model.push(data_beat(channel[AXIS_W +: AXIS_W], 1'b1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "tlast in the matrix", '{8}, '{LAST});

    // tlast on channel beat 3: a slot and a closing beat only
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], b == H_BEATS - 1));
    expect_beats(model, "tlast on channel beat 3", '{9}, '{CLOSING});

    // size 0 takes no slot, with and without tlast
    model.push(config_beat(8'h00, 8'd16, 0));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], b == H_BEATS - 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(vector);
    model.push(data_beat(vector.tdata, 1'b1));
    model.push(config_beat(8'h00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "size 0", '{10}, '{LAST});

    // configuration in the matrix drops it, a reserved code drops everything to the next one
    model.push(config_beat(8'h00, 8'd16, 2));
    model.push(data_beat(channel[0 +: AXIS_W], 1'b0));
    model.push(config_beat(8'b00_11_00_00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    model.push(config_beat(8'h00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "reserved code", '{11}, '{LAST});

    // a core reset restarts the tags and waits for a configuration
    model.push(config_beat(8'h00, 8'd16, 1));
    model.core_reset();
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    model.push(config_beat(8'h00, 8'd16, 1));
    for (int b = 0; b < H_BEATS; b++)
      model.push(data_beat(channel[AXIS_W*b +: AXIS_W], 1'b0));
    model.push(data_beat(vector.tdata, 1'b1));
    expect_beats(model, "core reset", '{0}, '{LAST});
    $display("%-10s tags over 258 groups, cuts, resets and each malformed input", "framing");
  endtask

  initial begin
    slice_model model;
    stimulus source;
    logic [7:0] mixed [3];
    mixed[0] = 8'b10_01_00_10;
    mixed[1] = 8'b00_10_01_01;
    mixed[2] = 8'b01_00_10_00;
    model = new();
    source = new(7);

    // every modulation and mixed ones
    for (int m = 0; m < 3; m++) begin
      logic [7:0] modulation;
      modulation = {4{2'(m)}};
      noiseless_group(model, source, "orthogonal", modulation, 1'b0, 24);
      noiseless_group(model, source, "swapping", modulation, 1'b1, 24);
    end
    foreach (mixed[i]) begin
      noiseless_group(model, source, "orthogonal", mixed[i], 1'b0, 24);
      noiseless_group(model, source, "swapping", mixed[i], 1'b1, 24);
    end

    outside_group(model, source);
    framing(source);

    if (failures == 0) begin
      $display("PASS slice_model_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL slice_model_tb: %0d of %0d checks failed", failures, checks);
      $fatal(1, "model tests failed");
    end
  end
endmodule
