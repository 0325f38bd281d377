// Egress FIFO and output register of the LLR stream, with the credit count for the search.
module kbd_egress
  import kbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clock_on,
  output logic                  busy,

  input  logic                  in_valid,
  input  logic [AXIS_W-1:0]     in_data,
  input  logic [M_USER_W-1:0]   in_user,
  input  logic                  in_last,

  output logic                  m_axis_tvalid,
  output logic [AXIS_W-1:0]     m_axis_tdata,
  output logic [M_USER_W-1:0]   m_axis_tuser,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  output logic [CREDIT_W-1:0]   credit_count
);

  localparam int ENTRIES = EGRESS_DEPTH - 1;    // the output register holds the last beat
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int FILL_W = $clog2(ENTRIES + 1);
  localparam int DATA_W = 6 * NUM_LAYERS * LLR_W;
  localparam int BEAT_W = DATA_W + M_USER_W + 1;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // FIFO STORAGE
  logic [BEAT_W-1:0]    storage [ENTRIES];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0]   count;
  logic [BEAT_W-1:0]    in_beat;
  logic [BEAT_W-1:0]    head_beat;
  logic                 head_present;

  assign in_beat = {in_last, in_user, in_data[DATA_W-1:0]};
  assign head_present = (count != '0) | in_valid;
  assign head_beat = (count != '0) ? storage[read_pointer] : in_beat;

  // Every beat is written, also one that goes straight to the output register, so that the
  // write enables stay off the m_axis_tready path. The read pointer then skips that entry.
  always_ff @(posedge clk) begin
    if (in_valid)
      storage[write_pointer] <= in_beat;
  end

  // READ SIDE
  // Both next states are formed from flops and m_axis_tready only selects between them, which
  // keeps the port's late arrival off the adders.
  logic [FILL_W-1:0]    count_after_write;
  logic [FILL_W-1:0]    count_when_ready;
  logic [FILL_W-1:0]    count_when_stalled;
  logic [POINTER_W-1:0] read_pointer_when_ready;
  logic [POINTER_W-1:0] read_pointer_when_stalled;
  logic                 pop_when_stalled;

  assign count_after_write = count + FILL_W'(in_valid);
  assign pop_when_stalled = ~m_axis_tvalid & head_present;
  assign count_when_ready = head_present ? count_after_write - 1'b1 : count_after_write;
  assign count_when_stalled = pop_when_stalled ? count_after_write - 1'b1 : count_after_write;
  assign read_pointer_when_ready = head_present ? next_pointer(read_pointer) : read_pointer;
  assign read_pointer_when_stalled = pop_when_stalled ? next_pointer(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid)
        write_pointer <= next_pointer(write_pointer);
      read_pointer <= m_axis_tready ? read_pointer_when_ready : read_pointer_when_stalled;
      count <= m_axis_tready ? count_when_ready : count_when_stalled;
    end
  end

  // OUTPUT REGISTER
  logic                 load;
  logic [DATA_W-1:0]    tdata_q;

  assign load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= head_present;
      {m_axis_tlast, m_axis_tuser} <= head_present ? head_beat[BEAT_W-1:DATA_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      tdata_q <= head_beat[DATA_W-1:0];
  end

  assign m_axis_tdata = {{(AXIS_W - DATA_W){1'b0}}, tdata_q};

  // CREDITS
  logic handshake;

  always_ff @(posedge clk) begin
    if (rst) begin
      handshake <= 1'b0;
      credit_count <= '0;
    end else begin
      handshake <= m_axis_tvalid & m_axis_tready;
      credit_count <= credit_count + CREDIT_W'(handshake);
    end
  end

  assign busy = m_axis_tvalid | (count != '0) | handshake;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && in_valid)
      assert (count != FILL_W'(ENTRIES) || (m_axis_tready && m_axis_tvalid))
        else $error("kbd_egress: beat arrived with the egress full");
  end

endmodule
