// Ingress parser with the channel matrix buffer and the group descriptor queue.
module kbd_parser
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clock_on,
  output logic busy,

  input  logic fifo_valid,
  input  logic fifo_cut,
  input  logic [FIFO_W-1:0] fifo_data,
  output logic fifo_pop,

  output logic stage_wr_valid,
  output logic [VECTOR_W-1:0] stage_wr_data,
  input  logic stage_wr_ready,

  output logic h_valid,
  output logic [H_W-1:0] h_data,
  output logic [7:0] h_mod,
  output logic [SCALE_W-1:0] h_scale,
  output logic [SLOT_W-1:0] h_slot,
  input  logic h_pop,

  output logic desc_valid,
  output logic [SLOT_W-1:0] desc_slot,
  output logic [COUNT_W-1:0] desc_count,
  output logic desc_trunc,
  input  logic desc_pop
);

  localparam int DESC_DEPTH = 4;
  localparam int DESC_PTR_W = 2;

  typedef enum logic [1:0] {
    PARSE_DISCARD,                        // until a configuration beat
    PARSE_SKIP,                           // until a beat with tlast
    PARSE_CHANNEL,
    PARSE_VECTORS
  } parse_state_t;

  // BEAT FIELDS
  logic [AXIS_W-1:0] beat;
  logic beat_user;
  logic beat_last;
  logic [7:0] beat_mod;
  logic beat_reserved;

  assign beat = fifo_data[AXIS_W-1:0];
  assign beat_user = fifo_data[AXIS_W];
  assign beat_last = fifo_data[AXIS_W+1];
  assign beat_mod = beat[CFG_MOD_LSB +: 8];

  always_comb begin
    beat_reserved = 1'b0;
    for (int stream = 0; stream < NUM_LAYERS; stream++)
      beat_reserved = beat_reserved | (beat_mod[2*stream +: 2] == MOD_RESERVED);
  end

  // STATE
  parse_state_t state;
  logic [7:0] config_mod;
  logic [SCALE_W-1:0] config_scale;
  logic [COUNT_W-1:0] config_size;
  logic [1:0] channel_beat;
  logic [COUNT_W-1:0] received;
  logic [COUNT_W-1:0] received_next;
  logic [SLOT_W-1:0] next_slot;
  logic h_full;
  logic vector_valid;

  logic [SLOT_W-1:0] entry_slot [DESC_DEPTH];
  logic [COUNT_W-1:0] entry_count [DESC_DEPTH];
  logic entry_trunc [DESC_DEPTH];
  logic [DESC_PTR_W-1:0] desc_head;
  logic [DESC_PTR_W-1:0] desc_tail;
  logic [DESC_PTR_W-1:0] open_entry;
  logic [DESC_PTR_W:0] desc_used;
  logic desc_full;

  assign desc_full = desc_used[DESC_PTR_W];
  assign received_next = received + 1'b1;

  // ACCEPT
  logic accept;
  logic take;
  logic group_open;
  logic empty_group;

  assign group_open = (state == PARSE_VECTORS);
  assign empty_group = (config_size == '0);

  always_comb begin
    accept = 1'b1;
    if (!fifo_cut && !beat_user) begin
      case (state)
        PARSE_CHANNEL: begin
          if (!empty_group && channel_beat == 2'd0)
            accept = ~h_full;
          if (!empty_group && channel_beat == 2'd2)
            accept = ~desc_full;
        end
        PARSE_VECTORS: begin
          accept = ~vector_valid;
        end
        default: begin
        end
      endcase
    end
  end

  assign take = fifo_valid & clock_on & accept;
  assign fifo_pop = take;

  // Events decoded from the beat taken this cycle.
  logic close_short;                      // group ended by a cut or a configuration
  logic channel_done;
  logic append;
  logic vector_take;
  logic vector_end;

  assign close_short = take & group_open & (fifo_cut | beat_user);
  assign channel_done = take & ~fifo_cut & ~beat_user & (state == PARSE_CHANNEL) & (channel_beat == 2'd2);
  assign append = channel_done & ~empty_group;
  assign vector_take = take & ~fifo_cut & ~beat_user & group_open;
  assign vector_end = vector_take & (beat_last | (received_next == config_size));

  // PARSE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_DISCARD;
      channel_beat <= 2'd0;
      received <= '0;
    end
    else if (take) begin
      if (fifo_cut) begin
        state <= PARSE_DISCARD;
      end
      else if (beat_user) begin
        channel_beat <= 2'd0;
        if (beat_reserved) begin
          state <= PARSE_DISCARD;
        end
        else begin
          state <= PARSE_CHANNEL;
          config_mod <= beat_mod;
          config_scale <= beat[CFG_SCALE_LSB +: SCALE_W];
          config_size <= beat[CFG_SIZE_LSB +: COUNT_W];
        end
      end
      else begin
        case (state)
          PARSE_SKIP: begin
            if (beat_last)
              state <= PARSE_CHANNEL;
          end
          PARSE_CHANNEL: begin
            channel_beat <= channel_beat + 2'd1;
            received <= '0;
            if (beat_last) begin
              channel_beat <= 2'd0;
            end
            else if (channel_beat == 2'd2) begin
              channel_beat <= 2'd0;
              state <= empty_group ? PARSE_SKIP : PARSE_VECTORS;
            end
          end
          PARSE_VECTORS: begin
            received <= received_next;
            if (received_next == config_size)
              state <= beat_last ? PARSE_CHANNEL : PARSE_SKIP;
            else if (beat_last)
              state <= PARSE_CHANNEL;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CHANNEL MATRIX
  logic channel_write;

  assign channel_write = take & ~fifo_cut & ~beat_user & (state == PARSE_CHANNEL) & ~empty_group;

  // One explicit slice a beat: one synthesis front end read a variable part-select here wrongly.
  always_ff @(posedge clk) begin
    if (channel_write) begin
      case (channel_beat)
        2'd0: h_data[0 +: AXIS_W] <= beat;
        2'd1: h_data[AXIS_W +: AXIS_W] <= beat;
        default: h_data[2 * AXIS_W +: AXIS_W] <= beat;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_full <= 1'b0;
      next_slot <= '0;
    end
    else if (append) begin
      h_full <= 1'b1;
      h_mod <= config_mod;
      h_scale <= config_scale;
      h_slot <= next_slot;
      next_slot <= next_slot + 1'b1;
    end
    else if (h_pop) begin
      h_full <= 1'b0;
    end
  end

  assign h_valid = h_full & clock_on;

  // VECTOR TO STAGING
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
    end
    else if (vector_take) begin
      vector_valid <= 1'b1;
      stage_wr_data <= beat[VECTOR_W-1:0];
    end
    else if (stage_wr_ready) begin
      vector_valid <= 1'b0;
    end
  end

  assign stage_wr_valid = vector_valid & clock_on;

  // DESCRIPTOR QUEUE
  // The open group's entry is updated in place. Its count drops in the cycle that its last vector
  // enters the parser, before that vector can reach staging.
  always_ff @(posedge clk) begin
    if (append) begin
      entry_slot[desc_tail] <= next_slot;
      entry_count[desc_tail] <= beat_last ? '0 : config_size;
      entry_trunc[desc_tail] <= beat_last;
      open_entry <= desc_tail;
    end
    if (close_short) begin
      entry_count[open_entry] <= received;
      entry_trunc[open_entry] <= 1'b1;
    end
    if (vector_end && beat_last) begin
      entry_count[open_entry] <= received_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_used <= '0;
    end
    else begin
      if (append)
        desc_tail <= desc_tail + 1'b1;
      if (desc_pop)
        desc_head <= desc_head + 1'b1;
      desc_used <= desc_used + (DESC_PTR_W+1)'(append) - (DESC_PTR_W+1)'(desc_pop);
    end
  end

  assign desc_valid = (desc_used != '0) & clock_on;
  assign desc_slot = entry_slot[desc_head];
  assign desc_count = entry_count[desc_head];
  assign desc_trunc = entry_trunc[desc_head];

  assign busy = h_full | vector_valid | (desc_used != '0);

endmodule
