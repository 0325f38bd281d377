// Ingress FIFO from ingress_clk to core_clk, with the flush and cut handshakes.
module kbd_ingress_fifo
  import kbd_pkg::*;
(
  input  logic ingress_clk,
  input  logic ingress_rst_n_sync,
  input  logic [AXIS_W-1:0] s_axis_tdata,
  input  logic [S_USER_W-1:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  input  logic core_clk,
  input  logic core_rst_n_sync,          // port reset through its synchroniser
  output logic core_reset,               // reset of the core's units, this read side among them
  output logic llr_stream_on,            // low while the LLR stream is withdrawn
  output logic rd_valid,
  output logic rd_cut,
  output logic [FIFO_W-1:0] rd_data,
  input  logic rd_pop
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;
  localparam int BLANK_W = 5;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_FROZEN,
    FLUSH_ACKED
  } flush_state_t;

  typedef enum logic [1:0] {
    CUT_IDLE,
    CUT_REQUEST,
    CUT_RELEASE
  } cut_state_t;

  typedef enum logic [1:0] {
    CORE_FLUSH,
    CORE_RELEASE,
    CORE_RUN,
    CORE_REQUEST
  } core_state_t;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // CROSSINGS
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic flush_request;
  logic flush_request_sync;
  logic flush_ack;
  logic flush_ack_sync;
  logic cut_request;
  logic cut_request_sync;
  logic cut_ack;
  logic cut_ack_sync;

  kbd_bit_sync #(.WIDTH(PTR_W)) u_read_pointer_sync (
    .clk(ingress_clk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  kbd_bit_sync u_flush_request_sync (
    .clk(ingress_clk),
    .async_in(flush_request),
    .sync_out(flush_request_sync)
  );

  kbd_bit_sync u_cut_ack_sync (
    .clk(ingress_clk),
    .async_in(cut_ack),
    .sync_out(cut_ack_sync)
  );

  kbd_bit_sync #(.WIDTH(PTR_W)) u_write_pointer_sync (
    .clk(core_clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  kbd_bit_sync u_flush_ack_sync (
    .clk(core_clk),
    .async_in(flush_ack),
    .sync_out(flush_ack_sync)
  );

  kbd_bit_sync u_cut_request_sync (
    .clk(core_clk),
    .async_in(cut_request),
    .sync_out(cut_request_sync)
  );

  // INGRESS SIDE
  logic ingress_reset;
  logic [FIFO_W-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_count;           // binary copy of write_gray, no reset
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] used_next;
  logic write;
  logic flush_seen;
  logic ready_q;
  flush_state_t flush_state;
  cut_state_t cut_state;

  assign ingress_reset = ~ingress_rst_n_sync;

  // The synchronised reset gates tready so that no beat is taken after the edge at which it asserts.
  assign s_axis_tready = ready_q & ingress_rst_n_sync;
  assign write = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge ingress_clk) begin
    if (write)
      storage[write_count[2:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // write pointer
  assign flush_seen = ~ingress_reset & (flush_state == FLUSH_IDLE) & flush_request_sync;

  always_comb begin
    write_next = write_count + PTR_W'(write);
    if (flush_seen)
      write_next = '0;
  end

  // The flush clears the pointer so that the core aligns to a defined value, also at power-up.
  always_ff @(posedge ingress_clk) begin
    write_count <= write_next;
    write_gray <= to_gray(write_next);
  end

  // flush handshake
  always_ff @(posedge ingress_clk) begin
    if (ingress_reset) begin
      flush_state <= FLUSH_IDLE;
      flush_ack <= 1'b0;
    end
    else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request_sync)
            flush_state <= FLUSH_FROZEN;
        end
        FLUSH_FROZEN: begin
          flush_state <= FLUSH_ACKED;
          flush_ack <= 1'b1;
        end
        default: begin
          if (!flush_request_sync) begin
            flush_state <= FLUSH_IDLE;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // cut handshake
  always_ff @(posedge ingress_clk) begin
    if (ingress_reset) begin
      cut_state <= CUT_REQUEST;
      cut_request <= 1'b1;
    end
    else begin
      case (cut_state)
        CUT_REQUEST: begin
          if (cut_ack_sync) begin
            cut_state <= CUT_RELEASE;
            cut_request <= 1'b0;
          end
        end
        CUT_RELEASE: begin
          if (!cut_ack_sync)
            cut_state <= CUT_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // ready
  assign used_next = write_next - from_gray(read_gray_sync);

  always_ff @(posedge ingress_clk) begin
    ready_q <= ~ingress_reset
             & ~flush_request_sync
             & (flush_state == FLUSH_IDLE)
             & (cut_state == CUT_IDLE)
             & ~used_next[PTR_W-1];
  end

  // CORE SIDE
  core_state_t core_state;
  logic [BLANK_W-1:0] blank_count;
  logic blank_done;
  logic [1:0] hold_count;
  logic hold_done;
  logic ack_stale;                         // the acknowledge seen may be a previous flush's
  logic [3:0] stale_count;
  logic stale_done;
  logic stream_on_q;
  logic [PTR_W-1:0] read_count;            // binary copy of read_gray
  logic [PTR_W-1:0] read_next;
  logic [PTR_W-1:0] cut_position;
  logic cut_pending;
  logic at_cut;
  logic entry_ready;
  logic load;

  assign blank_done = &blank_count;
  assign hold_done = &hold_count;
  assign stale_done = &stale_count;

  // RESET ORDER
  // The port reset raises the flush request at its first edge and keeps it high, stops the reads
  // and withdraws the LLR stream at once, while the units keep running. The ingress side, which
  // knows only the request, therefore lowers s_axis_tready as soon after the fall as in any core
  // reset, whatever state the previous flush handshake is in. The units, this read side among
  // them, enter reset at the edge at which the core sees an acknowledge that answers this
  // request, which the ingress side raises only after it has lowered s_axis_tready and cleared
  // its write pointer.
  // An acknowledge that is high when the request rises may belong to a previous flush that has
  // just dropped its request (ack_stale). The core then waits until it sees the acknowledge low,
  // after which the next high one answers this request, or until it has stayed high for 16 edges.
  // An ingress side that saw the request low drops its acknowledge, and the fall reaches the core
  // within 12 edges of the rise. One that did not has stayed in its acknowledged state, with
  // s_axis_tready low and the write pointer cleared, so its acknowledge answers this request.
  // The units stay in reset for at least three edges and until the port reset has ended, and the
  // stream stays withdrawn until they leave it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_state <= CORE_REQUEST;
      stream_on_q <= 1'b0;
      flush_request <= 1'b1;
      ack_stale <= (~flush_request & flush_ack_sync) | (ack_stale & flush_ack_sync & ~stale_done);
      core_reset <= flush_request & flush_ack_sync & ~ack_stale;
    end
    else begin
      case (core_state)
        CORE_REQUEST: begin
          if (core_reset) begin
            if (hold_done) begin
              core_state <= CORE_FLUSH;
              core_reset <= 1'b0;
              stream_on_q <= 1'b1;
            end
          end
          else begin
            ack_stale <= ack_stale & flush_ack_sync & ~stale_done;
            core_reset <= flush_request & flush_ack_sync & ~ack_stale;
          end
        end
        CORE_FLUSH: begin
          if (blank_done && flush_ack_sync) begin
            core_state <= CORE_RELEASE;
            flush_request <= 1'b0;
          end
        end
        CORE_RELEASE: begin
          if (!flush_ack_sync)
            core_state <= CORE_RUN;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!ack_stale)
      stale_count <= '0;
    else if (!stale_done)
      stale_count <= stale_count + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset)
      hold_count <= '0;
    else if (!hold_done)
      hold_count <= hold_count + 1'b1;
  end

  // The flush ends no sooner than the blanking count after the port reset ends, which sets the
  // time of the first beat after a core reset that the interface specification gives.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync)
      blank_count <= '0;
    else if (!blank_done)
      blank_count <= blank_count + 1'b1;
  end

  assign llr_stream_on = core_rst_n_sync & stream_on_q;

  // read pointer
  assign at_cut = cut_pending & (read_count == cut_position);
  assign entry_ready = (read_gray != write_gray_sync);
  assign load = (core_state == CORE_RUN) & core_rst_n_sync & (~rd_valid | rd_pop) & (at_cut | entry_ready);
  assign read_next = read_count + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end
    else if (core_state == CORE_FLUSH && blank_done && flush_ack_sync) begin
      read_count <= from_gray(write_gray_sync);
      read_gray <= write_gray_sync;
    end
    else if (load && !at_cut) begin
      read_count <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // head register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
      rd_cut <= 1'b0;
    end
    else if (load) begin
      rd_valid <= 1'b1;
      rd_cut <= at_cut;
    end
    else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load)
      rd_data <= at_cut ? '0 : storage[read_count[2:0]];
  end

  // cut marker
  // The port reset clears the cut handshake at once. The units' reset waits for the ingress
  // side, which at power-up must not take an acknowledge that nothing has defined yet.
  always_ff @(posedge core_clk) begin
    if (core_reset || !core_rst_n_sync) begin
      cut_pending <= 1'b0;
      cut_ack <= 1'b0;
    end
    else begin
      if (core_state == CORE_RUN && cut_request_sync && !cut_pending && !cut_ack) begin
        cut_pending <= 1'b1;
        cut_position <= from_gray(write_gray_sync);
      end
      if (load && at_cut) begin
        cut_pending <= 1'b0;
        cut_ack <= 1'b1;
      end
      else if (cut_ack && !cut_request_sync) begin
        cut_ack <= 1'b0;
      end
    end
  end

endmodule
