`timescale 1ps/1ps

module tb_kbd_parser;
  import kbd_pkg::*;

  // CLOCK, GATE AND RESET
  logic core_clk = 1'b0;
  logic clk;
  logic rst = 1'b1;
  logic clock_on = 1'b1;
  int gate_percent = 75;

  always #588 core_clk = ~core_clk;

  kbd_clock_gate u_gate (
    .clk(core_clk),
    .enable(clock_on),
    .scan_en(1'b0),
    .gated_clk(clk)
  );

  // DUT
  logic busy;
  logic fifo_valid;
  logic fifo_cut;
  logic [FIFO_W-1:0] fifo_data;
  logic fifo_pop;
  logic stage_wr_valid;
  logic [VECTOR_W-1:0] stage_wr_data;
  logic stage_wr_ready;
  logic h_valid;
  logic [H_W-1:0] h_data;
  logic [7:0] h_mod;
  logic [SCALE_W-1:0] h_scale;
  logic [SLOT_W-1:0] h_slot;
  logic h_pop;
  logic desc_valid;
  logic [SLOT_W-1:0] desc_slot;
  logic [COUNT_W-1:0] desc_count;
  logic desc_trunc;
  logic desc_pop;

  kbd_parser u_dut (
    .clk(clk),
    .rst(rst),
    .clock_on(clock_on),
    .busy(busy),
    .fifo_valid(fifo_valid),
    .fifo_cut(fifo_cut),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .stage_wr_valid(stage_wr_valid),
    .stage_wr_data(stage_wr_data),
    .stage_wr_ready(stage_wr_ready),
    .h_valid(h_valid),
    .h_data(h_data),
    .h_mod(h_mod),
    .h_scale(h_scale),
    .h_slot(h_slot),
    .h_pop(h_pop),
    .desc_valid(desc_valid),
    .desc_slot(desc_slot),
    .desc_count(desc_count),
    .desc_trunc(desc_trunc),
    .desc_pop(desc_pop)
  );

  // The gate enable follows the clock controller's rule, with random extra closed cycles.
  always @(posedge core_clk) begin
    clock_on <= rst | (($urandom_range(1, 100) <= gate_percent) & (busy | fifo_valid)) | ($urandom_range(0, 15) == 0);
  end

  // EXPECTED GROUPS
  typedef struct {
    logic [H_W-1:0] channel;
    logic [7:0] modulation;
    logic [SCALE_W-1:0] scale;
    int slot;
    int count;
    bit trunc;
    logic [VECTOR_W-1:0] vectors [$];
  } group_t;

  group_t expected [$];
  group_t received_groups [$];
  int errors = 0;
  int next_slot = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // SOURCE
  // A stream entry is a beat, or a cut marker when bit FIFO_W is set.
  logic [FIFO_W:0] stream [$];
  int bubble_percent = 20;

  logic [7:0] current_mod;
  logic [SCALE_W-1:0] current_scale;
  int current_size;
  logic [VECTOR_W-1:0] none [$];

  function automatic logic [AXIS_W-1:0] random_word;
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic put(input logic last, input logic user, input logic [AXIS_W-1:0] data);
    stream.push_back({1'b0, last, user, data});
  endtask

  task automatic put_cut;
    stream.push_back({1'b1, {FIFO_W{1'b0}}});
  endtask

  task automatic put_config(input logic [7:0] modulation, input int scale, input int size, input bit last = 1'b0);
    logic [AXIS_W-1:0] data;
    data = random_word();
    data[7:0] = modulation;
    data[15:8] = scale[7:0];
    data[27:16] = size[11:0];
    put(last, 1'b1, data);
    current_mod = modulation;
    current_scale = scale[7:0];
    current_size = size;
  endtask

  // Sends a channel matrix of up to three beats, with tlast on beat last_beat if it is below 3.
  task automatic put_channel(output logic [H_W-1:0] channel, input int beats = 3, input int last_beat = 3);
    for (int b = 0; b < beats; b++) begin
      logic [AXIS_W-1:0] data;
      data = random_word();
      channel[AXIS_W * b +: AXIS_W] = data;
      put(b == last_beat, 1'b0, data);
    end
  endtask

  // Sends vectors and returns what staging must receive, with tlast on vector last_index.
  task automatic put_vectors(inout logic [VECTOR_W-1:0] kept [$], input int number, input int last_index,
                             input int keep);
    for (int v = 0; v < number; v++) begin
      logic [AXIS_W-1:0] data;
      data = random_word();
      put(v == last_index, 1'b0, data);
      if (v < keep)
        kept.push_back(data[VECTOR_W-1:0]);
    end
  endtask

  task automatic expect_group(input logic [H_W-1:0] channel, input int count, input bit trunc,
                              input logic [VECTOR_W-1:0] kept [$]);
    group_t group;
    group.channel = channel;
    group.modulation = current_mod;
    group.scale = current_scale;
    group.count = count;
    group.trunc = trunc;
    group.vectors = kept;
    expected.push_back(group);
  endtask

  // A whole well-formed group with the current configuration.
  task automatic full_group(input int size);
    logic [H_W-1:0] channel;
    logic [VECTOR_W-1:0] kept [$];
    put_channel(channel);
    put_vectors(kept, size, size - 1, size);
    expect_group(channel, size, 1'b0, kept);
  endtask

  // The FIFO head model is ungated and may show bubbles.
  initial begin
    fifo_valid = 1'b0;
    fifo_cut = 1'b0;
    fifo_data = '0;
  end

  always @(posedge core_clk) begin
    if (fifo_pop) begin
      if (!fifo_valid)
        fail("pop without valid");
      void'(stream.pop_front());
    end
    if (stream.size() > 0 && $urandom_range(1, 100) > bubble_percent) begin
      fifo_valid <= 1'b1;
      fifo_cut <= stream[0][FIFO_W];
      fifo_data <= stream[0][FIFO_W-1:0];
    end
    else begin
      fifo_valid <= 1'b0;
    end
  end

  // SINKS
  int stage_percent = 70;
  int h_percent = 50;
  int desc_percent = 80;
  logic stage_ready_q = 1'b0;
  logic h_pop_enable = 1'b0;
  logic issue_enable = 1'b0;
  logic [VECTOR_W-1:0] staged [$];
  logic [H_W+8+SCALE_W+SLOT_W-1:0] channels [$];
  int issued = 0;
  logic [VECTOR_W-1:0] issued_vectors [$];

  assign stage_wr_ready = stage_ready_q;
  assign h_pop = h_valid & h_pop_enable;

  // Behaves as the search: takes the head group's vectors one at a time and pops the descriptor
  // once the number taken equals desc_count.
  assign desc_pop = desc_valid & (issued == desc_count);

  always @(posedge core_clk) begin
    if (stage_wr_valid && stage_wr_ready)
      staged.push_back(stage_wr_data);
    if (h_pop)
      channels.push_back({h_data, h_mod, h_scale, h_slot});

    if (desc_pop) begin
      group_t group;
      group.count = desc_count;
      group.trunc = desc_trunc;
      group.vectors = issued_vectors;
      group.slot = desc_slot;
      received_groups.push_back(group);
      issued_vectors.delete();
      issued = 0;
    end
    else if (desc_valid && issue_enable && issued < desc_count && staged.size() > 0) begin
      issued_vectors.push_back(staged.pop_front());
      issued++;
      if (issued > desc_count)
        fail("issued beyond desc_count");
    end

    stage_ready_q <= ($urandom_range(1, 100) <= stage_percent);
    h_pop_enable <= ($urandom_range(1, 100) <= h_percent);
    issue_enable <= ($urandom_range(1, 100) <= desc_percent);
  end

  // COMPARE
  task automatic compare(input string name);
    int groups;
    groups = expected.size();
    if (channels.size() != expected.size())
      fail($sformatf("%s: %0d channel matrices, %0d expected", name, channels.size(), expected.size()));
    if (received_groups.size() != expected.size())
      fail($sformatf("%s: %0d groups, %0d expected", name, received_groups.size(), expected.size()));
    for (int g = 0; g < expected.size() && g < channels.size() && g < received_groups.size(); g++) begin
      logic [H_W-1:0] channel;
      logic [7:0] modulation;
      logic [SCALE_W-1:0] scale;
      logic [SLOT_W-1:0] slot;
      {channel, modulation, scale, slot} = channels[g];
      if (channel != expected[g].channel)
        fail($sformatf("%s group %0d: channel matrix differs", name, g));
      if (modulation != expected[g].modulation || scale != expected[g].scale)
        fail($sformatf("%s group %0d: configuration %h/%h, expected %h/%h", name, g, modulation, scale,
                       expected[g].modulation, expected[g].scale));
      if (slot != SLOT_W'(next_slot + g))
        fail($sformatf("%s group %0d: slot %0d, expected %0d", name, g, slot, next_slot + g));
      if (received_groups[g].slot != (next_slot + g) % 256)
        fail($sformatf("%s group %0d: descriptor slot %0d", name, g, received_groups[g].slot));
      if (received_groups[g].count != expected[g].count || received_groups[g].trunc != expected[g].trunc)
        fail($sformatf("%s group %0d: count %0d trunc %0d, expected %0d %0d", name, g,
                       received_groups[g].count, received_groups[g].trunc, expected[g].count, expected[g].trunc));
      if (received_groups[g].vectors.size() != expected[g].vectors.size())
        fail($sformatf("%s group %0d: %0d vectors, expected %0d", name, g,
                       received_groups[g].vectors.size(), expected[g].vectors.size()));
      else
        foreach (expected[g].vectors[v])
          if (received_groups[g].vectors[v] != expected[g].vectors[v])
            fail($sformatf("%s group %0d vector %0d: %h, expected %h", name, g, v,
                           received_groups[g].vectors[v], expected[g].vectors[v]));
    end
    if (staged.size() != 0)
      fail($sformatf("%s: %0d vectors left in staging", name, staged.size()));
    next_slot += groups;
    expected.delete();
    channels.delete();
    received_groups.delete();
    $display("case %s: %0d groups checked", name, groups);
  endtask

  task automatic settle;
    int idle;
    int cycles;
    idle = 0;
    cycles = 0;
    while (idle < 50 && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
      if (stream.size() == 0 && !busy && issued_vectors.size() == 0)
        idle++;
      else
        idle = 0;
    end
    if (idle < 50)
      fail("parser did not settle");
  endtask

  task automatic finish_case(input string name);
    settle();
    compare(name);
  endtask

  task automatic reset_parser;
    @(posedge core_clk);
    rst <= 1'b1;
    repeat (3) @(posedge core_clk);
    rst <= 1'b0;
    next_slot = 0;
  endtask

  // CASES
  initial begin
    logic [H_W-1:0] channel;
    logic [VECTOR_W-1:0] kept [$];
    bit bad_expectation;

    bad_expectation = $test$plusargs("bad_expectation");
    stream.delete();
    repeat (4) @(posedge core_clk);
    rst <= 1'b0;

    // beats left from a group cut by a reset are discarded up to the next configuration
    kept.delete();
    put_vectors(kept, 5, 4, 0);
    put_config(8'b00_01_10_00, 17, 3);
    full_group(3);
    full_group(3);
    finish_case("discard after reset, configuration reused");

    put_config(8'b10_10_01_01, 200, 1);
    full_group(1);
    put_config(8'b01_00_10_00, 3, 40, 1'b1);
    full_group(40);
    finish_case("one-vector group, configuration with tlast");

    // early tlast
    put_config(8'h00, 9, 5);
    put_channel(channel);
    kept.delete();
    put_vectors(kept, 2, 1, 2);
    expect_group(channel, 2, 1'b0, kept);
    full_group(5);
    finish_case("tlast early");

    // late tlast: the group ends at its count and the rest is dropped up to tlast
    put_config(8'h55, 4, 3);
    put_channel(channel);
    kept.delete();
    put_vectors(kept, 5, 4, 3);
    expect_group(channel, 3, 1'b0, kept);
    full_group(3);
    finish_case("tlast late");

    // configuration in mid-group
    put_config(8'h12, 5, 4);
    put_channel(channel);
    kept.delete();
    put_vectors(kept, 2, -1, 2);
    expect_group(channel, 2, 1'b1, kept);
    put_config(8'h21, 6, 2);
    full_group(2);
    put_channel(channel, 2);
    put_config(8'h22, 7, 1);
    full_group(1);
    finish_case("configuration in mid-group and in mid-matrix");

    // reserved modulation code
    put_config(8'b11_00_00_00, 5, 2);
    kept.delete();
    put_channel(channel);
    put_vectors(kept, 2, 1, 0);
    put_channel(channel);
    put_config(8'b00_00_00_00, 5, 2);
    full_group(2);
    finish_case("reserved modulation code");

    // empty groups
    put_config(8'h01, 1, 0);
    put_channel(channel, 3, 2);
    put_channel(channel, 3, 2);
    put_channel(channel, 3, 3);
    kept.delete();
    put_vectors(kept, 3, 2, 0);
    put_config(8'h02, 2, 2);
    full_group(2);
    finish_case("empty group, with and without tlast");

    // channel matrix cut short by tlast
    put_config(8'h05, 3, 2);
    put_channel(channel, 1, 0);
    put_channel(channel, 2, 1);
    full_group(2);
    put_channel(channel, 3, 2);
    expect_group(channel, 0, 1'b1, none);
    full_group(2);
    finish_case("tlast on a channel beat");

    // cut marker at every point
    put_cut();
    put_vectors(kept, 2, -1, 0);
    put_config(8'h10, 10, 4);
    put_cut();
    put_channel(channel);
    put_config(8'h10, 10, 4);
    put_channel(channel, 1);
    put_cut();
    put_config(8'h10, 10, 4);
    put_channel(channel);
    put_cut();
    expect_group(channel, 0, 1'b1, none);
    put_config(8'h10, 10, 4);
    put_channel(channel);
    kept.delete();
    put_vectors(kept, 2, -1, 2);
    put_cut();
    expect_group(channel, 2, 1'b1, kept);
    put_vectors(kept, 2, 1, 0);
    put_config(8'h10, 10, 4);
    full_group(4);
    put_cut();
    put_config(8'h10, 10, 2);
    put_channel(channel);
    kept.delete();
    put_vectors(kept, 3, -1, 2);
    expect_group(channel, 2, 1'b0, kept);
    put_cut();
    put_config(8'h10, 10, 2);
    full_group(2);
    finish_case("cut marker in every state");

    // back-pressure on every output
    h_percent = 2;
    desc_percent = 3;
    stage_percent = 10;
    put_config(8'h2A, 99, 1);
    repeat (8)
      full_group(1);
    put_config(8'h15, 98, 3);
    repeat (6)
      full_group(3);
    finish_case("H buffer, descriptor queue and staging full");
    h_percent = 50;
    desc_percent = 80;
    stage_percent = 70;

    // largest group
    put_config(8'h2A, 1, 4095);
    full_group(4095);
    finish_case("largest group");

    // reset in mid-group, then the rest of the old group
    put_config(8'h00, 8, 200);
    put_channel(channel);
    put_vectors(kept, 100, -1, 0);
    for (int cycles = 0; cycles < 100000 && stream.size() != 0; cycles++)
      @(posedge core_clk);
    repeat (3000) @(posedge core_clk);
    reset_parser();
    staged.delete();
    channels.delete();
    issued_vectors.delete();
    issued = 0;
    put_vectors(kept, 100, 99, 0);
    put_config(8'h00, 8, 2);
    full_group(2);
    finish_case("reset in mid-group");

    // random well-formed traffic
    repeat (300) begin
      if ($urandom_range(0, 2) == 0) begin
        logic [7:0] modulation;
        for (int stream_index = 0; stream_index < 4; stream_index++)
          modulation[2*stream_index +: 2] = 2'($urandom_range(0, 2));
        put_config(modulation, $urandom_range(0, 255), $urandom_range(1, 12));
      end
      full_group(current_size);
    end
    finish_case("random");

    if (bad_expectation) begin
      put_config(8'h00, 1, 2);
      put_channel(channel);
      kept.delete();
      put_vectors(kept, 2, 1, 2);
      expect_group(channel, 2, 1'b1, kept);
      finish_case("deliberately wrong expectation");
    end

    if (errors != 0)
      $fatal(1, "FAIL tb_kbd_parser: %0d errors", errors);
    $display("PASS tb_kbd_parser");
    $finish;
  end

endmodule
