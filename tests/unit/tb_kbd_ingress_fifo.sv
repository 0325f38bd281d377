`timescale 1ps/1ps

module tb_kbd_ingress_fifo;
  import kbd_pkg::*;

  int INGRESS_PERIOD = 4069;
  int CORE_PERIOD = 1176;
  localparam int INGRESS_PULSE_MIN = 3;        // shortest legal resets
  localparam int CORE_PULSE_MIN = 16;

  initial begin
    void'($value$plusargs("ingress_period=%d", INGRESS_PERIOD));
    void'($value$plusargs("core_period=%d", CORE_PERIOD));
  end

  // CLOCKS AND RESETS
  logic ingress_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ingress_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ingress_rst_n_sync;
  logic core_rst_n_sync;
  logic core_reset;                    // reset of the core's units, from the DUT
  logic llr_stream_on;

  // Both clocks wander by a few picoseconds a half period so that their phase drifts.
  always begin
    #(INGRESS_PERIOD / 2 + $urandom_range(0, 3));
    ingress_clk = ~ingress_clk;
  end

  always begin
    #(CORE_PERIOD / 2 + $urandom_range(0, 2));
    core_clk = ~core_clk;
  end

  kbd_reset_sync u_ingress_reset (
    .clk(ingress_clk),
    .rst_n_raw(ingress_rst_n),
    .rst_n_sync(ingress_rst_n_sync)
  );

  kbd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_raw(core_rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  // DUT
  logic [AXIS_W-1:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic rd_valid;
  logic rd_cut;
  logic [FIFO_W-1:0] rd_data;
  logic rd_pop;

  kbd_ingress_fifo u_dut (
    .ingress_clk(ingress_clk),
    .ingress_rst_n_sync(ingress_rst_n_sync),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .core_reset(core_reset),
    .llr_stream_on(llr_stream_on),
    .rd_valid(rd_valid),
    .rd_cut(rd_cut),
    .rd_data(rd_data),
    .rd_pop(rd_pop)
  );

  // SCOREBOARD
  // An expected event is a beat, or a cut marker (bit FIFO_W set).
  logic [FIFO_W:0] expected [$];
  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int markers = 0;
  int flushes = 0;
  int ingress_resets = 0;
  bit marker_allowed = 1'b0;
  bit corrupt_check = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // SOURCE
  int offer_percent = 80;
  int pop_percent = 70;
  int sequence_number = 0;
  bit last_sync = 1'b0;
  bit cut_since_beat = 1'b0;
  logic [3:0] write_before;
  bit reset_before = 1'b0;
  realtime release_time [2];
  bit waiting_first [2] = '{1'b0, 1'b0};
  bit flushed_since_release = 1'b0;
  realtime first_latency_min [2] = '{1.0e12, 1.0e12};
  realtime first_latency_max [2] = '{0.0, 0.0};

  // Kind 0 is an ingress reset, kind 1 a core reset, whose first kept beat follows its flush.
  task automatic note_first(input int kind);
    realtime latency;
    latency = $realtime - release_time[kind];
    if (latency < first_latency_min[kind])
      first_latency_min[kind] = latency;
    if (latency > first_latency_max[kind])
      first_latency_max[kind] = latency;
    waiting_first[kind] = 1'b0;
  endtask

  function automatic logic [FIFO_W-1:0] make_beat(input int number);
    logic [FIFO_W-1:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom};
    beat[31:0] = number;
    return beat;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} = '0;
  end

  // RESET ORDER
  // From the fourth ingress edge after core_rst_n falls, and from the core edge at which the units
  // enter reset, until the core aligns its read pointer, the ingress side must take no beat. Beats
  // taken before are in flight, a beat taken at the fourth edge itself among them.
  bit units_held = 1'b0;
  bit port_held = 1'b0;
  int units_resets = 0;
  int held_edges = 0;
  int fall_edges = -1;                // ingress edges since core_rst_n fell, up to four

  always @(negedge core_rst_n)
    fall_edges = 0;

  // per run of the second reset sweep
  bit sweep_on = 1'b0;
  bit sweep_window = 1'b0;            // the second fall's window has opened
  int sweep_edges = 0;
  int sweep_high = 0;
  realtime sweep_high_time;

  bit core_judged = 1'b0;             // from the first edge of the synchronised core reset
  bit ingress_judged = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n_sync === 1'b0)
      core_judged = 1'b1;
    if (core_judged && core_reset === 1'b1 && !units_held) begin
      units_held = 1'b1;
      units_resets++;
    end
    if (units_held && core_reset !== 1'b1 && u_dut.core_state == 2'd1)
      units_held = 1'b0;
    if (port_held && u_dut.core_state == 2'd1)
      port_held = 1'b0;
  end

  // The stream is withdrawn from the edge after the synchronised port reset falls until the
  // units have left reset.
  // The units' state is unknown at power-up until their first reset.
  bit stream_judged = 1'b0;

  always @(posedge core_clk) begin
    if (stream_judged && core_rst_n_sync === 1'b0 && llr_stream_on !== 1'b0)
      fail("LLR stream on while the synchronised core reset is asserted");
    if (stream_judged && core_reset === 1'b1 && llr_stream_on !== 1'b0)
      fail("LLR stream on while the units are in reset");
    if (core_reset === 1'b1)
      stream_judged = 1'b1;
  end

  always @(posedge ingress_clk) begin
    // observe before this edge's updates
    if (!ingress_rst_n_sync && s_axis_tready)
      fail("tready high while the synchronised ingress reset is asserted");
    if (ingress_rst_n_sync === 1'b0)
      ingress_judged = 1'b1;
    if ((units_held || port_held) && ingress_judged) begin
      held_edges++;
      if (sweep_window)
        sweep_edges++;
      if (s_axis_tready !== 1'b0) begin
        if (units_held)
          fail("tready high while the units behind the ingress stream are in reset or before the pointers are aligned");
        else
          fail("tready high from the fourth ingress edge after core_rst_n fell, before the pointers are aligned");
        if (sweep_on) begin
          if (sweep_high == 0)
            sweep_high_time = $realtime;
          sweep_high++;
        end
      end
    end
    if (fall_edges >= 0)
      fall_edges++;
    if (fall_edges == 4) begin
      port_held = 1'b1;
      sweep_window = sweep_on;
      fall_edges = -1;
    end
    if (reset_before && u_dut.write_count != write_before)
      fail("write pointer moved during the ingress reset");
    reset_before = !ingress_rst_n_sync;
    write_before = u_dut.write_count;

    if (s_axis_tvalid && s_axis_tready) begin
      expected.push_back({1'b0, s_axis_tlast, s_axis_tuser, s_axis_tdata});
      cut_since_beat = 1'b0;
      accepted++;
      if (waiting_first[0])
        note_first(0);
      if (waiting_first[1] && flushed_since_release)
        note_first(1);
    end

    // A flush discards every beat not yet read, including one taken at this edge.
    if (u_dut.flush_seen) begin
      expected.delete();
      marker_allowed = 1'b1;
      cut_since_beat = 1'b0;
      flushes++;
      flushed_since_release = 1'b1;
    end

    // A second cut with no beat between may be merged with the first, so only one is required.
    if (!ingress_rst_n_sync && last_sync) begin
      if (!cut_since_beat)
        expected.push_back({1'b1, {FIFO_W{1'b0}}});
      cut_since_beat = 1'b1;
      ingress_resets++;
    end
    if (ingress_rst_n_sync && !last_sync) begin
      release_time[0] = $realtime;
      waiting_first[0] = 1'b1;
    end
    last_sync = ingress_rst_n_sync;

    // drive
    if (!s_axis_tvalid || s_axis_tready) begin
      if ($urandom_range(1, 100) <= offer_percent) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= make_beat(sequence_number);
        sequence_number++;
      end
      else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // SINK
  logic pop_enable = 1'b0;
  assign rd_pop = rd_valid & pop_enable & ~core_reset;

  // A head that the parser pops between the port reset and the units' reset is discarded by
  // that reset, as is every beat the flush clears, so it is not compared.
  int withdrawn_pops = 0;

  always @(posedge core_clk) begin
    if (rd_pop && llr_stream_on !== 1'b1) begin
      withdrawn_pops++;
    end
    else if (rd_pop) begin
      if (rd_cut) begin
        markers++;
        if (rd_data != '0)
          fail("cut marker with nonzero data");
        if (expected.size() > 0 && expected[0][FIFO_W]) begin
          void'(expected.pop_front());
          marker_allowed = 1'b1;
        end
        else if (!marker_allowed) begin
          fail("unexpected cut marker");
        end
      end
      else begin
        delivered++;
        if (expected.size() == 0) begin
          fail($sformatf("beat %0d read with nothing expected", rd_data[31:0]));
        end
        else if (expected[0][FIFO_W]) begin
          fail($sformatf("beat %0d read where a cut marker was expected", rd_data[31:0]));
          void'(expected.pop_front());
        end
        else begin
          if (expected[0][FIFO_W-1:0] != rd_data || corrupt_check)
            fail($sformatf("beat %0d read, beat %0d expected", rd_data[31:0], expected[0][31:0]));
          void'(expected.pop_front());
        end
        marker_allowed = 1'b0;
      end
    end
    pop_enable <= ($urandom_range(1, 100) <= pop_percent);
  end

  // STIMULUS
  // Each cycle is counted at the longest period that the wander gives, so a pulse never spans
  // fewer edges than its cycles.
  task automatic ingress_pulse(input int cycles);
    #($urandom_range(1, INGRESS_PERIOD - 1));
    ingress_rst_n = 1'b0;
    #(cycles * (INGRESS_PERIOD + 6));
    ingress_rst_n = 1'b1;
  endtask

  task automatic core_pulse(input int cycles);
    #($urandom_range(1, CORE_PERIOD - 1));
    core_rst_n = 1'b0;
    #(cycles * (CORE_PERIOD + 4));
    core_rst_n = 1'b1;
    release_time[1] = $realtime;
    waiting_first[1] = 1'b1;
    flushed_since_release = 1'b0;
  endtask

  task automatic run_for(input int nanoseconds);
    #(nanoseconds * 1000);
  endtask

  task automatic drain;
    int saved_offer;
    int saved_pop;
    saved_offer = offer_percent;
    saved_pop = pop_percent;
    offer_percent = 0;
    pop_percent = 100;
    run_for(400);
    if (expected.size() != 0)
      fail($sformatf("%0d events left after draining", expected.size()));
    offer_percent = saved_offer;
    pop_percent = saved_pop;
  endtask

  task automatic directed(input string name);
    $display("phase %s at %0t", name, $time);
  endtask

  task automatic reset_phases;
    directed("shortest ingress reset, mid-traffic");
    repeat (20) begin
      run_for($urandom_range(20, 200));
      ingress_pulse(INGRESS_PULSE_MIN);
    end
    drain();

    directed("ingress reset with the FIFO full");
    pop_percent = 0;
    run_for(300);
    ingress_pulse(INGRESS_PULSE_MIN);
    run_for(300);
    pop_percent = 70;
    drain();

    directed("ingress reset with the FIFO empty");
    offer_percent = 0;
    run_for(200);
    ingress_pulse(INGRESS_PULSE_MIN);
    offer_percent = 100;
    run_for(400);
    offer_percent = 80;
    drain();

    directed("shortest core reset, mid-traffic, first-cycle access");
    offer_percent = 100;
    repeat (20) begin
      run_for($urandom_range(20, 200));
      core_pulse(CORE_PULSE_MIN);
    end
    offer_percent = 80;
    drain();

    directed("core reset with the FIFO full");
    pop_percent = 0;
    run_for(300);
    core_pulse(CORE_PULSE_MIN + 4);
    run_for(200);
    pop_percent = 70;
    drain();

    directed("core reset just after a flush ends");
    offer_percent = 100;
    repeat (150) begin
      core_pulse(CORE_PULSE_MIN);
      wait (u_dut.core_state == 2'd1);
      #($urandom_range(0, 16 * CORE_PERIOD));
      core_pulse(CORE_PULSE_MIN);
      run_for($urandom_range(60, 200));
    end
    offer_percent = 80;
    drain();

    directed("core reset while the old acknowledge is in flight");
    offer_percent = 100;
    repeat (60) begin
      core_pulse(CORE_PULSE_MIN);
      wait (u_dut.flush_state == 2'd2);
      wait (u_dut.flush_state == 2'd0);
      #($urandom_range(0, 6 * CORE_PERIOD));
      if (u_dut.core_state != 2'd2)
        core_rst_n = 1'b0;
      #(CORE_PULSE_MIN * (CORE_PERIOD + 4));
      core_rst_n = 1'b1;
      run_for($urandom_range(100, 200));
    end
    offer_percent = 80;
    drain();

    directed("ingress reset just after a flush ends");
    repeat (10) begin
      core_pulse(CORE_PULSE_MIN);
      wait (u_dut.core_state == 2'd1);
      #($urandom_range(0, 8 * CORE_PERIOD));
      ingress_pulse(INGRESS_PULSE_MIN);
      run_for(300);
    end
    drain();

    directed("overlapping resets");
    repeat (10) begin
      fork
        core_pulse($urandom_range(CORE_PULSE_MIN, 30));
        begin
          #($urandom_range(0, 30000));
          ingress_pulse($urandom_range(INGRESS_PULSE_MIN, 6));
        end
      join
      run_for($urandom_range(100, 400));
    end
    drain();

    directed("random");
    repeat (200) begin
      offer_percent = $urandom_range(20, 100);
      pop_percent = $urandom_range(0, 100);
      run_for($urandom_range(10, 300));
      case ($urandom_range(0, 3))
        0: ingress_pulse($urandom_range(INGRESS_PULSE_MIN, 6));
        1: core_pulse($urandom_range(CORE_PULSE_MIN, 20));
        default: begin
        end
      endcase
    end
    offer_percent = 80;
    pop_percent = 70;
    drain();
  endtask

  // SECOND CORE RESET
  // The second fall of core_rst_n is swept across the edge at which the first flush drops its
  // request and the return of that flush's acknowledge. The beat offered after the second rise
  // must be read.
  localparam int SWEEP_FIRST = 30000;          // second fall after the first rise, ps
  localparam int SWEEP_LAST = 54000;
  localparam int SWEEP_STEP = 200;
  localparam int SWEEP_PHASES = 4;             // first fall at quarters of core_clk

  string sweep_where;
  bit sweep_failed = 1'b0;
  bit drop_watch = 1'b0;
  realtime drop_time;
  bit stale_watch = 1'b0;
  bit stale_seen = 1'b0;
  bit probe_watch = 1'b0;
  bit probe_taken = 1'b0;
  bit probe_read = 1'b0;
  realtime probe_taken_time;
  logic [FIFO_W-1:0] probe_beat;

  always @(negedge u_dut.flush_request) begin
    if (drop_watch) begin
      drop_time = $realtime;
      drop_watch = 1'b0;
    end
  end

  // request and acknowledge at the first edge that acts on the second reset
  always @(posedge core_clk) begin
    if (stale_watch && core_rst_n_sync === 1'b0) begin
      stale_seen = u_dut.flush_ack_sync === 1'b1 && u_dut.flush_request === 1'b0;
      stale_watch = 1'b0;
    end
  end

  always @(posedge ingress_clk) begin
    if (probe_watch && !probe_taken && s_axis_tvalid && s_axis_tready === 1'b1
        && {s_axis_tlast, s_axis_tuser, s_axis_tdata} == probe_beat) begin
      probe_taken = 1'b1;
      probe_taken_time = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (probe_watch && rd_pop && !rd_cut && llr_stream_on === 1'b1 && rd_data == probe_beat)
      probe_read = 1'b1;
  end

  function automatic bit fifo_idle();
    return u_dut.core_state == 2'd2 && u_dut.flush_state == 2'd0 && s_axis_tready === 1'b1
           && !s_axis_tvalid && !rd_valid && expected.size() == 0 && !units_held && !port_held;
  endfunction

  task automatic sweep_fail(input string text);
    errors++;
    sweep_failed = 1'b1;
    $display("FAIL second_reset %s: %s", sweep_where, text);
  endtask

  task automatic second_reset_sweep;
    int runs = 0;
    int failed = 0;
    int stale_runs = 0;
    int drops = 0;
    int checked = 0;
    int waited;
    realtime drop_min = 1.0e12;
    realtime drop_max = 0.0;
    realtime taken_min = 1.0e12;
    realtime taken_max = 0.0;
    realtime first_rise;
    realtime second_fall;
    realtime second_rise;
    realtime offered;

    directed("second core reset across the end of a flush");

    // Stop timing the first beat, whose ranges are for single resets.
    waiting_first = '{1'b0, 1'b0};

    offer_percent = 0;
    pop_percent = 100;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
        sweep_where = $sformatf("phase %0d, second fall %0.1f ns after the first rise", phase,
                                offset / 1000.0);
        for (waited = 0; waited < 500 && !fifo_idle(); waited++)
          @(posedge core_clk);
        sweep_failed = 1'b0;
        if (!fifo_idle())
          sweep_fail($sformatf("FIFO not idle at %0t before the first fall", $time));

        // first reset
        @(posedge core_clk);
        #(phase * CORE_PERIOD / SWEEP_PHASES + $urandom_range(1, 30));
        sweep_on = 1'b1;
        sweep_high = 0;
        core_rst_n = 1'b0;
        #(CORE_PULSE_MIN * (CORE_PERIOD + 4));
        core_rst_n = 1'b1;
        first_rise = $realtime;
        drop_time = 0.0;
        drop_watch = 1'b1;

        // second reset
        #(offset);
        core_rst_n = 1'b0;
        second_fall = $realtime;
        drop_watch = 1'b0;
        stale_seen = 1'b0;
        stale_watch = 1'b1;
        sweep_window = 1'b0;
        sweep_edges = 0;
        #(CORE_PULSE_MIN * (CORE_PERIOD + 4));
        core_rst_n = 1'b1;
        second_rise = $realtime;

        // beat after the rise
        @(negedge ingress_clk);
        probe_beat = make_beat(sequence_number);
        sequence_number++;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = probe_beat;
        s_axis_tvalid = 1'b1;
        offered = $realtime;
        probe_taken = 1'b0;
        probe_read = 1'b0;
        probe_watch = 1'b1;
        for (waited = 0; waited < 500 && !probe_read; waited++)
          @(posedge core_clk);
        probe_watch = 1'b0;
        sweep_on = 1'b0;

        // verdict
        if (sweep_high != 0)
          sweep_fail($sformatf("s_axis_tready high at %0d ingress edges, the first at %0t (%0.1f ns after the second fall at %0t)",
                               sweep_high, sweep_high_time, (sweep_high_time - second_fall) / 1000.0,
                               second_fall));
        if (sweep_edges == 0)
          sweep_fail($sformatf("no ingress edge checked after the second fall at %0t", second_fall));
        if (units_held || port_held)
          sweep_fail($sformatf("pointers not aligned by %0t", $time));
        if (!probe_taken) begin
          sweep_fail($sformatf("beat offered at %0t, %0.1f ns after the second rise, not taken",
                               offered, (offered - second_rise) / 1000.0));
          @(negedge ingress_clk);
          s_axis_tvalid = 1'b0;
        end
        else if (!probe_read) begin
          sweep_fail($sformatf("beat offered at %0t, %0.1f ns after the second rise, taken at %0t and never read",
                               offered, (offered - second_rise) / 1000.0, probe_taken_time));
        end
        else begin
          if (probe_taken_time - second_rise < taken_min)
            taken_min = probe_taken_time - second_rise;
          if (probe_taken_time - second_rise > taken_max)
            taken_max = probe_taken_time - second_rise;
        end

        if (drop_time > 0.0) begin
          drops++;
          if (drop_time - first_rise < drop_min)
            drop_min = drop_time - first_rise;
          if (drop_time - first_rise > drop_max)
            drop_max = drop_time - first_rise;
        end
        if (stale_seen)
          stale_runs++;
        checked += sweep_edges;
        if (sweep_failed)
          failed++;
        runs++;
      end
    end

    $display("second reset: %0d runs, %0d failed, %0d ingress edges checked after the second fall",
             runs, failed, checked);
    $display("second reset: first request drop %0.1f to %0.1f ns after the first rise in %0d runs, old acknowledge still high in %0d",
             drop_min / 1000.0, drop_max / 1000.0, drops, stale_runs);
    $display("second reset: beat taken %0.1f to %0.1f ns after the second rise",
             taken_min / 1000.0, taken_max / 1000.0);

    // The sweep must reach a fall after the first request drop, with the old acknowledge high.
    if (drops == 0 || stale_runs == 0)
      fail("second reset sweep never reached the old acknowledge");
    offer_percent = 80;
    pop_percent = 70;
    drain();
  endtask

  string test_name = "";

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt_check = 1'b1;
    void'($value$plusargs("test=%s", test_name));

    // power-up with both resets, core released first
    run_for(60);
    core_rst_n = 1'b1;
    run_for(40);
    ingress_rst_n = 1'b1;
    run_for(2000);
    if ($isunknown({s_axis_tready, rd_valid, rd_cut, u_dut.write_count, u_dut.read_count}))
      fail("control or pointer unknown after power-up");
    drain();

    case (test_name)
      "": begin
        reset_phases();
        second_reset_sweep();
      end
      "second_reset":
        second_reset_sweep();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("accepted %0d, delivered %0d, markers %0d, ingress resets %0d, flushes %0d",
             accepted, delivered, markers, ingress_resets, flushes);
    $display("units' resets %0d, ingress edges checked from a units' reset to the alignment %0d, pops while withdrawn %0d",
             units_resets, held_edges, withdrawn_pops);
    if (units_resets == 0 || held_edges == 0)
      fail("no units' reset seen");
    $display("first accepted beat after the synchronised ingress reset ends: %0.1f to %0.1f ns",
             first_latency_min[0] / 1000.0, first_latency_max[0] / 1000.0);
    if (first_latency_max[1] > 0.0)
      $display("first kept beat after a core reset release: %0.1f to %0.1f ns",
               first_latency_min[1] / 1000.0, first_latency_max[1] / 1000.0);
    if (errors != 0 || delivered == 0)
      $fatal(1, "FAIL tb_kbd_ingress_fifo: %0d errors", errors);
    $display("PASS tb_kbd_ingress_fifo");
    $finish;
  end

endmodule
