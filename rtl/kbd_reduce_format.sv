// Context formatter of the reduction engine: parity solve, field rounding and the six write beats.
module kbd_reduce_format
  import kbd_pkg::*;
  import kbd_reduce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clock_on,

  input  logic                                  start,
  input  logic [W_ENTRIES-1:0][CPLX_W-1:0]      w,
  input  logic [T_ENTRIES-1:0][3:0]             t_re,
  input  logic [T_ENTRIES-1:0][3:0]             t_im,
  input  logic [7:0]                            modulation,
  input  logic [SCALE_W-1:0]                    scale,
  input  logic [SLOT_W-1:0]                     slot,
  input  logic                                  cap,
  input  logic                                  t_bound,

  output logic                                  ctx_wr_valid,
  output logic [2:0]                            ctx_wr_macro,
  output logic [SLOT_W-1:0]                     ctx_wr_slot,
  output logic [AXIS_W-1:0]                     ctx_wr_data,
  input  logic                                  ctx_wr_ready,

  output logic                                  done,
  output logic                                  busy
);

  // FIELDS
  function automatic logic [Q_W-1:0] g_field(input logic [FIX_W-1:0] value);
    logic signed [FIX_W:0] sum;
    logic signed [FIX_W-3:0] rounded;
    sum = (FIX_W+1)'($signed(value)) + (FIX_W+1)'(4);
    rounded = sum[FIX_W:3];
    if (rounded > (FIX_W-2)'(2**(Q_W-1) - 1)) return Q_W'(2**(Q_W-1) - 1);
    if (rounded < -(FIX_W-2)'(2**(Q_W-1))) return Q_W'(-(2**(Q_W-1)));
    return Q_W'(rounded);
  endfunction

  function automatic logic [R_W-1:0] r_field(input logic [FIX_W-1:0] value);
    logic signed [FIX_W:0] sum;
    logic signed [FIX_W-2:0] rounded;
    sum = (FIX_W+1)'($signed(value)) + (FIX_W+1)'(2);
    rounded = sum[FIX_W:2];
    if (rounded > (FIX_W-1)'(2**(R_W-1) - 1)) return R_W'(2**(R_W-1) - 1);
    if (rounded < -(FIX_W-1)'(2**(R_W-1))) return R_W'(-(2**(R_W-1)));
    return R_W'(rounded);
  endfunction

  function automatic logic [2*R_W-1:0] r_pair(input logic [CPLX_W-1:0] value);
    return {r_field(value[CPLX_W-1:FIX_W]), r_field(value[FIX_W-1:0])};
  endfunction

  // PARITY
  logic [3:0][3:0] residue;              // T modulo 1+j, row r in residue[r]
  logic [15:0]     solves;
  logic [3:0]      parity;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        residue[r][c] = t_re[4*r+c][0] ^ t_im[4*r+c][0];
      end
    end
    for (int candidate = 0; candidate < 16; candidate++) begin
      solves[candidate] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (!(^(residue[r] & 4'(candidate)))) solves[candidate] = 1'b0;
      end
    end
    parity = '0;
    for (int candidate = 15; candidate >= 0; candidate--) begin
      if (solves[candidate]) parity = 4'(candidate);
    end
  end

  // BEATS
  logic [15:0]     tag_a;
  logic [15:0]     tag_b;
  logic [2:0]      beat;
  logic [AXIS_W-1:0] beat_data;
  logic [2:0]      next_beat;

  always_comb begin
    tag_a = '0;
    tag_a[TAGA_PARITY1] = parity[0];
    tag_a[TAGA_PARITY4] = parity[3];
    tag_a[TAGA_MOD +: 8] = modulation;
    tag_a[TAGA_CAP] = cap;
    tag_a[TAGA_TBOUND] = t_bound;
    tag_b = '0;
    tag_b[TAGB_PARITY2] = parity[1];
    tag_b[TAGB_PARITY3] = parity[2];
    tag_b[TAGB_SCALE +: 8] = scale;
  end

  always_comb begin
    logic [CTX_Q_W-1:0] g_word;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        g_word[CPLX_IQ_W*(4*r+c) +: CPLX_IQ_W] = {g_field(w[8*r+4+c][CPLX_W-1:FIX_W]), g_field(w[8*r+4+c][FIX_W-1:0])};
      end
    end
    beat_data = '0;
    case (next_beat)
      3'd0: beat_data = g_word[0 +: AXIS_W];
      3'd1: beat_data = g_word[AXIS_W +: AXIS_W];
      3'd2: beat_data = g_word[2*AXIS_W +: AXIS_W];
      3'd3: begin
        beat_data[RA_R11 +: R_W] = r_field(w[0][FIX_W-1:0]);
        beat_data[RA_R12 +: 2*R_W] = r_pair(w[1]);
        beat_data[RA_R13 +: 2*R_W] = r_pair(w[2]);
        beat_data[RA_R14 +: 2*R_W] = r_pair(w[3]);
        beat_data[RA_R44 +: R_W] = r_field(w[27][FIX_W-1:0]);
        beat_data[TAG_HALF_LSB +: 16] = tag_a;
      end
      3'd4: begin
        beat_data[RB_R22 +: R_W] = r_field(w[9][FIX_W-1:0]);
        beat_data[RB_R23 +: 2*R_W] = r_pair(w[10]);
        beat_data[RB_R24 +: 2*R_W] = r_pair(w[11]);
        beat_data[RB_R33 +: R_W] = r_field(w[18][FIX_W-1:0]);
        beat_data[RB_R34 +: 2*R_W] = r_pair(w[19]);
        beat_data[TAG_HALF_LSB +: 16] = tag_b;
      end
      default: begin
        for (int e = 0; e < T_ENTRIES; e++) beat_data[8*e +: 8] = {t_im[e], t_re[e]};
      end
    endcase
  end

  // HANDSHAKE
  logic valid;
  logic accept;

  assign accept = valid && clock_on && ctx_wr_ready;
  assign next_beat = start ? 3'd0 : beat + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      beat <= '0;
      ctx_wr_data <= '0;
      ctx_wr_slot <= '0;
    end else if (start) begin
      valid <= 1'b1;
      beat <= '0;
      ctx_wr_data <= beat_data;
      ctx_wr_slot <= slot;
    end else if (accept) begin
      if (beat == 3'(CTX_MACROS - 1)) valid <= 1'b0;
      else begin
        beat <= next_beat;
        ctx_wr_data <= beat_data;
      end
    end
  end

  assign ctx_wr_valid = valid && clock_on;
  assign ctx_wr_macro = beat;
  assign done = accept && (beat == 3'(CTX_MACROS - 1));
  assign busy = valid;

endmodule
