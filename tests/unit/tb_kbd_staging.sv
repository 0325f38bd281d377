`timescale 1ps/1ps

module tb_kbd_staging;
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
  logic [VECTOR_W-1:0] wr_data = '0;
  logic wr_ready;
  logic rd_valid;
  logic rd_pop = 1'b0;
  logic [VECTOR_W-1:0] rd_data;

  kbd_staging u_dut (
    .clk(clk),
    .rst(rst),
    .clock_on(clock_on),
    .busy(busy),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .rd_valid(rd_valid),
    .rd_pop(rd_pop),
    .rd_data(rd_data)
  );

  int errors = 0;
  int written = 0;
  int read = 0;
  int collisions = 0;
  int full_cycles = 0;
  bit corrupt = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // WRITER
  int write_percent = 40;
  logic [VECTOR_W-1:0] expected [$];

  always @(posedge core_clk) begin
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      written++;
    end
    if (!wr_valid || wr_ready) begin
      wr_valid <= ($urandom_range(1, 100) <= write_percent) && !rst;
      wr_data <= {$urandom, $urandom, $urandom};
    end
  end

  // READER
  // Pops at one fixed cycle of a K-cycle frame, at most once a frame, with no handshake.
  int frame_length = KBEST;
  int frame_cycle = 0;
  int pop_cycle = 0;
  int read_percent = 80;
  bit search_on = 1'b0;
  bit search_on_next = 1'b0;
  logic [VECTOR_W-1:0] pending [$];
  int due [$];
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (rst)
      clock_on <= 1'b1;
    else
      clock_on <= busy | wr_valid | search_on_next;

    if (rd_pop) begin
      if (expected.size() == 0) begin
        fail("pop with nothing written");
      end
      else begin
        pending.push_back(expected.pop_front());
        due.push_back(cycle + 2);
      end
      if (u_dut.hold_valid)
        collisions++;
    end
    if (due.size() > 0 && due[0] == cycle) begin
      if (rd_data != pending[0] || corrupt)
        fail($sformatf("read %h, expected %h", rd_data, pending[0]));
      void'(pending.pop_front());
      void'(due.pop_front());
      read++;
    end
    if (!rst && u_dut.stored > 256)
      fail("more than 256 vectors stored");
    if (!rst && u_dut.stored == 256)
      full_cycles++;

    frame_cycle = (frame_cycle + 1) % frame_length;
    if (frame_cycle == 0) begin
      search_on = search_on_next;
      pop_cycle = $urandom_range(0, frame_length - 3);
    end
    if (frame_cycle == frame_length - 1)
      search_on_next = ($urandom_range(1, 100) <= 85);
    rd_pop <= search_on && clock_on && frame_cycle == pop_cycle && rd_valid
              && ($urandom_range(1, 100) <= read_percent);
  end

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (5) @(posedge core_clk);
    rst <= 1'b0;

    // steady traffic with collisions
    repeat (20000) @(posedge core_clk);

    // fill to full, then drain
    read_percent = 0;
    write_percent = 90;
    repeat (4000) @(posedge core_clk);
    read_percent = 100;
    write_percent = 0;
    repeat (4000) @(posedge core_clk);

    // every frame length
    for (int k = 6; k <= 9; k++) begin
      frame_length = k;
      write_percent = 60;
      read_percent = 100;
      repeat (5000) @(posedge core_clk);
    end
    write_percent = 0;
    repeat (4000) @(posedge core_clk);

    $display("written %0d, read %0d, read-write collisions %0d, cycles full %0d",
             written, read, collisions, full_cycles);
    if (expected.size() != 0 || pending.size() != 0)
      fail($sformatf("%0d vectors not read", expected.size()));
    if (collisions == 0 || full_cycles == 0)
      fail("collision or full case not reached");
    if (errors != 0)
      $fatal(1, "FAIL tb_kbd_staging: %0d errors", errors);
    $display("PASS tb_kbd_staging");
    $finish;
  end

endmodule
