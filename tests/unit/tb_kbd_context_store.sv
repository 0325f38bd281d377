`timescale 1ps/1ps

module tb_kbd_context_store;
  import kbd_pkg::*;

  // CLOCK, GATE AND RESET
  logic core_clk = 1'b0;
  logic clk;
  logic rst = 1'b1;
  logic clock_on = 1'b1;

  always #588 core_clk = ~core_clk;

  kbd_clock_gate u_gate (
    .clk(core_clk),
    .enable(clock_on),
    .scan_en(1'b0),
    .gated_clk(clk)
  );

  // DUT
  logic busy;
  logic wr_valid = 1'b0;
  logic [2:0] wr_macro = '0;
  logic [SLOT_W-1:0] wr_slot = '0;
  logic [AXIS_W-1:0] wr_data = '0;
  logic wr_ready;
  logic [SLOT_W-1:0] commit_count;
  logic q_rd_en = 1'b0;
  logic [SLOT_W-1:0] q_rd_slot = '0;
  logic [CTX_Q_W-1:0] q_rd_data;
  logic l4_rd_en = 1'b0;
  logic [SLOT_W-1:0] l4_rd_slot = '0;
  logic l1_rd_en = 1'b0;
  logic [SLOT_W-1:0] l1_rd_slot = '0;
  logic l3_rd_en = 1'b0;
  logic [SLOT_W-1:0] l3_rd_slot = '0;
  logic l2_rd_en = 1'b0;
  logic [SLOT_W-1:0] l2_rd_slot = '0;
  logic llr_rd_en = 1'b0;
  logic [SLOT_W-1:0] llr_rd_slot = '0;
  logic [AXIS_W-1:0] ra_rd_data;
  logic [AXIS_W-1:0] rb_rd_data;
  logic [AXIS_W-1:0] t_rd_data;

  kbd_context_store u_dut (
    .clk(clk),
    .rst(rst),
    .clock_on(clock_on),
    .busy(busy),
    .wr_valid(wr_valid),
    .wr_macro(wr_macro),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .commit_count(commit_count),
    .q_rd_en(q_rd_en),
    .q_rd_slot(q_rd_slot),
    .q_rd_data(q_rd_data),
    .l4_rd_en(l4_rd_en),
    .l4_rd_slot(l4_rd_slot),
    .l1_rd_en(l1_rd_en),
    .l1_rd_slot(l1_rd_slot),
    .l3_rd_en(l3_rd_en),
    .l3_rd_slot(l3_rd_slot),
    .l2_rd_en(l2_rd_en),
    .l2_rd_slot(l2_rd_slot),
    .llr_rd_en(llr_rd_en),
    .llr_rd_slot(llr_rd_slot),
    .ra_rd_data(ra_rd_data),
    .rb_rd_data(rb_rd_data),
    .t_rd_data(t_rd_data)
  );

  int errors = 0;
  int checks = 0;
  int waits = 0;
  bit collide = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // REDUCTION MODEL
  // Writes the six beats of each slot in macro order. Slots already read stay below 256 behind.
  logic [AXIS_W-1:0] contents [256][6];
  int write_percent = 30;
  int next_write = 0;                     // beats written so far, six a slot
  int finished = 0;                       // slots the search no longer reads
  int slot_limit = 1000000;

  always @(posedge core_clk) begin
    if (wr_valid && wr_ready) begin
      contents[wr_slot][wr_macro] = wr_data;
      next_write++;
    end
    if (!wr_valid || wr_ready) begin
      if (!rst && $urandom_range(1, 100) <= write_percent && next_write / 6 < finished + 8
          && next_write / 6 < slot_limit) begin
        wr_valid <= 1'b1;
        wr_macro <= 3'(next_write % 6);
        wr_slot <= SLOT_W'(next_write / 6);
        wr_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // SEARCH MODEL
  // Each reader reads a committed slot at its own cycle of a K-cycle frame and checks the data
  // two cycles later. Capture registers must hold until the macro's next read.
  int frame_length = KBEST;
  int frame_cycle = 0;
  int cycle = 0;
  int committed = 0;
  bit search_on = 1'b0;
  bit search_on_next = 1'b0;
  int read_percent = 90;

  typedef struct packed {
    int due;
    int macro;
    int slot;
  } read_t;

  read_t reads [$];
  int shown_slot [6];

  function automatic logic [AXIS_W-1:0] output_of(input int macro);
    case (macro)
      0: return q_rd_data[0 +: AXIS_W];
      1: return q_rd_data[AXIS_W +: AXIS_W];
      2: return q_rd_data[2 * AXIS_W +: AXIS_W];
      3: return ra_rd_data;
      4: return rb_rd_data;
      default: return t_rd_data;
    endcase
  endfunction

  function automatic int pick_slot;
    int low;
    low = (committed > 6) ? committed - 6 : 0;
    return $urandom_range(low, committed - 1);
  endfunction

  // The enable is driven for the cycle after this edge, so its data is sampled three edges later.
  task automatic arm(input int macro, input int slot);
    read_t entry;
    entry.due = cycle + 3;
    entry.macro = macro;
    entry.slot = slot;
    reads.push_back(entry);
  endtask

  initial begin
    for (int m = 0; m < 6; m++)
      shown_slot[m] = -1;
  end

  always @(posedge core_clk) begin
    int slot;
    cycle++;
    if (rst)
      clock_on <= 1'b1;
    else
      clock_on <= busy | wr_valid | search_on_next;

    // data held by the capture registers
    while (reads.size() > 0 && reads[0].due <= cycle) begin
      shown_slot[reads[0].macro] = reads[0].slot;
      void'(reads.pop_front());
    end
    for (int m = 0; m < 6; m++) begin
      if (shown_slot[m] >= 0) begin
        checks++;
        if (output_of(m) != contents[shown_slot[m] % 256][m])
          fail($sformatf("macro %0d slot %0d: read %h, expected %h", m, shown_slot[m], output_of(m),
                         contents[shown_slot[m] % 256][m]));
      end
    end

    // commit count against the beats written
    if (!rst) begin
      if (commit_count != SLOT_W'(committed) && commit_count != SLOT_W'(committed + 1))
        fail($sformatf("commit count %0d jumped from %0d", commit_count, committed));
      if (commit_count == SLOT_W'(committed + 1))
        committed++;
      if (committed * 6 > next_write)
        fail("slot committed before its six beats were taken");
    end
    if (!rst)
      waits += $countones(u_dut.hold_valid & u_dut.read);

    // readers for the cycle that starts now
    frame_cycle = (frame_cycle + 1) % frame_length;
    if (frame_cycle == 0)
      search_on = search_on_next;
    if (frame_cycle == frame_length - 1)
      search_on_next = ($urandom_range(1, 100) <= 90);

    q_rd_en <= 1'b0;
    l4_rd_en <= 1'b0;
    l3_rd_en <= 1'b0;
    l1_rd_en <= 1'b0;
    l2_rd_en <= 1'b0;
    llr_rd_en <= 1'b0;
    if (search_on && committed > 0 && $urandom_range(1, 100) <= read_percent) begin
      slot = pick_slot();
      case (frame_cycle)
        0: begin
          q_rd_en <= 1'b1;
          q_rd_slot <= SLOT_W'(slot);
          for (int m = 0; m < 3; m++)
            arm(m, slot);
        end
        1: begin
          l4_rd_en <= 1'b1;
          l4_rd_slot <= SLOT_W'(slot);
          arm(3, slot);
          slot = pick_slot();
          l3_rd_en <= 1'b1;
          l3_rd_slot <= SLOT_W'(slot);
          arm(4, slot);
          if (collide)
            l1_rd_en <= 1'b1;
        end
        2: begin
          l1_rd_en <= 1'b1;
          l1_rd_slot <= SLOT_W'(slot);
          arm(3, slot);
          slot = pick_slot();
          l2_rd_en <= 1'b1;
          l2_rd_slot <= SLOT_W'(slot);
          arm(4, slot);
        end
        3: begin
          llr_rd_en <= 1'b1;
          llr_rd_slot <= SLOT_W'(slot);
          for (int m = 3; m < 6; m++)
            arm(m, slot);
          finished = (committed > 6) ? committed - 6 : 0;
        end
        default: begin
        end
      endcase
    end
  end

  initial begin
    collide = $test$plusargs("collide");
    repeat (5) @(posedge core_clk);
    rst <= 1'b0;

    repeat (30000) @(posedge core_clk);
    write_percent = 100;
    repeat (30000) @(posedge core_clk);
    for (int k = 6; k <= 9; k++) begin
      frame_length = k;
      write_percent = $urandom_range(20, 100);
      repeat (10000) @(posedge core_clk);
    end

    // idle with contexts held, then read them back
    slot_limit = 0;
    read_percent = 0;
    repeat (200) @(posedge core_clk);
    if (busy)
      fail("busy with no work");
    read_percent = 90;
    repeat (2000) @(posedge core_clk);

    $display("slots committed %0d, reads checked %0d, writes waiting for a read %0d", committed, checks, waits);
    if (committed < 300 || waits == 0)
      fail("too little traffic");
    if (errors != 0)
      $fatal(1, "FAIL tb_kbd_context_store: %0d errors", errors);
    $display("PASS tb_kbd_context_store");
    $finish;
  end

endmodule
