// Drives kbd_reduce through its ports and compares every context beat with the model.
module kbd_reduce_tb;
  import kbd_pkg::*;
  import kbd_model_reduce_pkg::*;

  localparam int RANDOM_GROUPS = 1500;

  // two channels that reach the 24-iteration cap, found by a search with the model
  localparam logic [H_W-1:0] CAP_H_1 = 384'he98fb3126550ffcee2f76186ec2f44f3258afecef1f2113b074ee4cb8ec5f2af29f61f7e0ffe47815f270850d0e4fe76;
  localparam logic [7:0] CAP_MOD_1 = 8'h24;
  localparam logic [H_W-1:0] CAP_H_2 = 384'h163edd8152430844af1e428e056028e4e10505b10d09500af8012a286b71d98e42dfffecec0ed52db4792d8ed4181d79;
  localparam logic [7:0] CAP_MOD_2 = 8'h65;

  // CLOCKS AND GATE
  logic core_clk = 1'b0;
  logic rst;
  logic enable;
  logic clk;
  logic stall_gate;                          // extra gating beyond what the engine asks for

  always #5 core_clk = ~core_clk;

  // The gate enable changes only while the clock is low, so the gated clock has no glitch. Every
  // input of the bench also changes on the falling edge, away from the engine's rising edge.
  assign clk = core_clk & enable;

  // DUT
  logic               busy;
  logic               h_valid;
  logic [H_W-1:0]     h_data;
  logic [7:0]         h_mod;
  logic [7:0]         h_scale;
  logic [7:0]         h_slot;
  logic               h_pop;
  logic               ctx_wr_valid;
  logic [2:0]         ctx_wr_macro;
  logic [7:0]         ctx_wr_slot;
  logic [127:0]       ctx_wr_data;
  logic               ctx_wr_ready;

  kbd_reduce dut (
    .clk          (clk),
    .rst          (rst),
    .clock_on     (enable),
    .busy         (busy),
    .h_valid      (h_valid),
    .h_data       (h_data),
    .h_mod        (h_mod),
    .h_scale      (h_scale),
    .h_slot       (h_slot),
    .h_pop        (h_pop),
    .ctx_wr_valid (ctx_wr_valid),
    .ctx_wr_macro (ctx_wr_macro),
    .ctx_wr_slot  (ctx_wr_slot),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_wr_ready (ctx_wr_ready)
  );

  // The enable asks for the next edge when the engine is busy or H waits, as the clock controller
  // does. The bench may also hold the gate closed for a cycle now and then.
  always @(negedge core_clk) begin
    enable <= rst || ((busy || h_valid) && !stall_gate);
  end

  // RANDOM NUMBERS
  longint unsigned rng_state = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
    u2 = (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // CHANNELS
  typedef struct {
    logic [H_W-1:0] h;
    logic [7:0] modulation;
    logic [7:0] scale;
    string name;
  } group_t;

  group_t groups [$];

  function automatic logic [H_W-1:0] random_channel(input real sigma);
    logic [H_W-1:0] h;
    for (int e = 0; e < 16; e++) begin
      int re;
      int im;
      re = $rtoi($floor(gaussian() * sigma * 2048.0 + 0.5));
      im = $rtoi($floor(gaussian() * sigma * 2048.0 + 0.5));
      re = (re > 2047) ? 2047 : ((re < -2048) ? -2048 : re);
      im = (im > 2047) ? 2047 : ((im < -2048) ? -2048 : im);
      h[24*e +: 24] = {12'(im), 12'(re)};
    end
    return h;
  endfunction

  function automatic logic [7:0] random_modulation();
    logic [7:0] modulation;
    if (below(2) == 0) begin
      logic [1:0] code;
      code = 2'(below(4));
      modulation = {code, code, code, code};
    end else begin
      modulation = 8'(next_random());
    end
    return modulation;
  endfunction

  task automatic add_group(input logic [H_W-1:0] h, input logic [7:0] modulation, input string name);
    group_t g;
    g.h = h;
    g.modulation = modulation;
    g.scale = 8'(next_random());
    g.name = name;
    groups.push_back(g);
  endtask

  task automatic build_groups();
    logic [H_W-1:0] h;
    logic [7:0] codes [4];
    int found_cap;
    int found_stop;
    codes[0] = 8'h00;
    codes[1] = 8'h55;
    codes[2] = 8'hAA;
    codes[3] = 8'hE4;

    // limit cases at every modulation
    for (int m = 0; m < 4; m++) begin
      add_group('0, codes[m], "zero H");
      h = '0;
      for (int r = 0; r < 4; r++) h[24*(5*r) +: 24] = {12'h000, 12'h7FF};
      add_group(h, codes[m], "identity");
      h = '0;
      for (int r = 0; r < 4; r++) h[24*(5*r) +: 24] = {12'h000, 12'h001};
      add_group(h, codes[m], "tiny diagonal");
      for (int e = 0; e < 16; e++) h[24*e +: 24] = {12'h7FF, 12'h7FF};
      add_group(h, codes[m], "largest entries");
      for (int e = 0; e < 16; e++) h[24*e +: 24] = {12'h800, 12'h800};
      add_group(h, codes[m], "smallest entries");
      for (int e = 0; e < 16; e++) h[24*e +: 24] = {(below(2) == 0) ? 12'h7FF : 12'h800, (below(2) == 0) ? 12'h7FF : 12'h800};
      add_group(h, codes[m], "extreme signs");
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) h[24*(4*r+1) +: 24] = '0;
      add_group(h, codes[m], "zero column");
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) h[24*(4*r+2) +: 24] = h[24*(4*r) +: 24];
      add_group(h, codes[m], "equal columns");
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) h[24*(4*r+3) +: 24] = h[24*(4*r+3) +: 24] >>> 6;
      add_group(h, codes[m], "weak column");
    end

    add_group(CAP_H_1, CAP_MOD_1, "iteration cap");
    add_group(CAP_H_2, CAP_MOD_2, "iteration cap");

    // channels that reach the iteration cap and the T bound, found with the model
    found_cap = 0;
    found_stop = 0;
    for (int n = 0; n < 20000 && (found_cap < 4 || found_stop < 8); n++) begin
      logic [7:0] modulation;
      logic [767:0] word;
      int iterations;
      int cycles;
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) begin
        h[24*(4*r+3) +: 12] = 12'($signed(h[24*(4*r) +: 12]) + $signed(h[24*(4*r+1) +: 12]) / 8);
        h[24*(4*r+3)+12 +: 12] = 12'($signed(h[24*(4*r)+12 +: 12]) + $signed(h[24*(4*r+1)+12 +: 12]) / 8);
      end
      modulation = 8'(next_random());
      word = reduce_group(h, modulation, 8'h00, iterations, cycles);
      if (word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP] && found_cap < 4) begin
        add_group(h, modulation, "iteration cap");
        found_cap++;
      end
      if (word[3*AXIS_W + TAG_HALF_LSB + TAGA_TBOUND] && found_stop < 8) begin
        add_group(h, modulation, "T bound");
        found_stop++;
      end
    end
    $display("limit search: %0d cap channels, %0d T bound channels", found_cap, found_stop);

    // random channels
    for (int n = 0; n < RANDOM_GROUPS; n++) begin
      add_group(random_channel((n % 3 == 0) ? 0.2 : 0.4), random_modulation(), "random");
    end
  endtask

  // SOURCE
  int source_index;
  int reset_at_group;

  initial begin
    h_valid = 1'b0;
    h_data = '0;
    h_mod = '0;
    h_scale = '0;
    h_slot = '0;
  end

  // CHECKER
  int checked_groups;
  int failures;
  int worst_cycles;
  int cap_groups;
  int bound_groups;
  int beat;
  int cycle_count;
  int measured_cycles;
  logic [767:0] received;
  logic [7:0] expected_slot;
  logic waiting_first;
  logic [767:0] expected_word;
  int expected_cycles;
  int expected_iterations;
  string current_name;
  int current_group;

  task automatic expect_group(input int index);
    expected_word = reduce_group(groups[index].h, groups[index].modulation, groups[index].scale,
                                 expected_iterations, expected_cycles);
    expected_slot = 8'(index);
    current_name = groups[index].name;
    current_group = index;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      beat <= 0;
      waiting_first <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 1;
      if (h_pop) begin
        cycle_count <= 1;
        waiting_first <= 1'b1;
      end
      if (ctx_wr_valid && waiting_first) begin
        measured_cycles = cycle_count;
        waiting_first <= 1'b0;
      end
      if (ctx_wr_valid && ctx_wr_ready) begin
        if (ctx_wr_macro != 3'(beat)) begin
          $display("FAIL group %0d (%s): macro %0d where %0d was due", current_group, current_name, ctx_wr_macro, beat);
          failures++;
        end
        if (ctx_wr_slot != expected_slot) begin
          $display("FAIL group %0d (%s): slot %0d", current_group, current_name, ctx_wr_slot);
          failures++;
        end
        received[128*beat +: 128] = ctx_wr_data;
        if (beat == 5) begin
          beat <= 0;
          check_word();
        end else begin
          beat <= beat + 1;
        end
      end
    end
  end

  task automatic check_word();
    checked_groups++;
    if (received !== expected_word) begin
      failures++;
      $display("FAIL group %0d (%s): context word differs from the model", current_group, current_name);
      for (int m = 0; m < 6; m++) begin
        if (received[128*m +: 128] !== expected_word[128*m +: 128]) begin
          $display("  macro %0d got    %h", m, received[128*m +: 128]);
          $display("  macro %0d wanted %h", m, expected_word[128*m +: 128]);
        end
      end
    end
    if (measured_cycles != expected_cycles) begin
      failures++;
      $display("FAIL group %0d (%s): first beat after %0d cycles, model %0d (iterations %0d)",
               current_group, current_name, measured_cycles, expected_cycles, expected_iterations);
    end
    if (measured_cycles > worst_cycles) worst_cycles = measured_cycles;
    if (expected_word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP]) cap_groups++;
    if (expected_word[3*AXIS_W + TAG_HALF_LSB + TAGA_TBOUND]) bound_groups++;
  endtask

  // OUTPUTS KNOWN AFTER RESET
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && $isunknown({busy, h_pop, ctx_wr_valid, ctx_wr_macro, ctx_wr_slot, ctx_wr_data})) begin
      $display("FAIL unknown value on an output after reset");
      failures++;
    end
  end

  // STORE READY: random, depending on the macro, sometimes always high
  logic ready_mode;
  always @(negedge core_clk) begin
    case (ctx_wr_macro)
      3'd0, 3'd5: ctx_wr_ready <= ready_mode || (below(4) != 0);
      default: ctx_wr_ready <= ready_mode || (below(3) == 0);
    endcase
    stall_gate <= !ready_mode && (below(16) == 0);
  end

  // MAIN
  initial begin
    failures = 0;
    checked_groups = 0;
    worst_cycles = 0;
    cap_groups = 0;
    bound_groups = 0;
    cycle_count = 0;
    ready_mode = 1'b1;
    build_groups();

    rst = 1'b1;
    repeat (4) @(negedge core_clk);
    rst <= 1'b0;

    for (int g = 0; g < groups.size(); g++) begin
      ready_mode = (g % 2 == 0);
      expect_group(g);
      @(negedge core_clk);
      h_valid <= 1'b1;
      h_data <= groups[g].h;
      h_mod <= groups[g].modulation;
      h_scale <= groups[g].scale;
      h_slot <= 8'(g);
      do @(posedge core_clk); while (!(h_pop && enable));
      @(negedge core_clk);
      h_valid <= 1'b0;
      h_data <= 'x;
      wait (checked_groups == g + 1);
    end

    // a reset in the middle of a reduction, then a group right after it
    expect_group(0);
    @(negedge core_clk);
    h_valid <= 1'b1;
    h_data <= groups[groups.size()-1].h;
    h_mod <= groups[groups.size()-1].modulation;
    h_slot <= 8'd0;
    do @(posedge core_clk); while (!(h_pop && enable));
    @(negedge core_clk);
    h_valid <= 1'b0;
    repeat (300) @(negedge core_clk);
    rst <= 1'b1;
    repeat (2) @(negedge core_clk);
    rst <= 1'b0;
    @(negedge core_clk);
    if (busy || ctx_wr_valid) begin
      $display("FAIL reset: busy %0b valid %0b after reset", busy, ctx_wr_valid);
      failures++;
    end
    h_valid <= 1'b1;
    h_data <= groups[0].h;
    h_mod <= groups[0].modulation;
    h_scale <= groups[0].scale;
    h_slot <= 8'd0;
    do @(posedge core_clk); while (!(h_pop && enable));
    @(negedge core_clk);
    h_valid <= 1'b0;
    wait (checked_groups == groups.size() + 1);
    repeat (80) @(posedge core_clk);
    if (busy) begin
      $display("FAIL idle: busy stays high");
      failures++;
    end

    $display("FIGURE worst_cycles %0d", worst_cycles);
    $display("groups %0d, with cap %0d, with T bound %0d", checked_groups, cap_groups, bound_groups);
    if (failures == 0) $display("PASS kbd_reduce_tb: %0d context words equal to the model", checked_groups);
    else $display("FAIL kbd_reduce_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL kbd_reduce_tb: timeout");
    $finish;
  end

endmodule
