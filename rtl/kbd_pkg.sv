// Sizes, formats and field positions shared by every unit of the KBD slice.
package kbd_pkg;

  // SIZING
  localparam int KBEST = 8;                  // candidates kept per layer, 6 to 9
  localparam int NUM_LAYERS = 4;
  localparam int NUM_CHAINS = 36;            // 34 on core_clk, 2 on ingress_clk, under 800 flops each

  // STREAM WIDTHS
  localparam int AXIS_W = 128;
  localparam int S_USER_W = 1;
  localparam int M_USER_W = 11;
  localparam int FIFO_W = AXIS_W + S_USER_W + 1;   // tdata, tuser, tlast

  // NUMBER FORMATS
  localparam int IQ_W = 12;                  // received I/Q and channel entries, Q0.11
  localparam int FIX_W = 26;                 // internal words, 13.13
  localparam int FIX_FRAC = 13;
  localparam int Q_W = 12;                   // Q^H entries in the context, Q1.10
  localparam int R_W = 14;                   // R entries in the context, Q2.11
  localparam int T_W = 4;                    // transform entries, -7..+7
  localparam int U_W = 8;                    // reduced-domain integer coordinates
  localparam int DIST_W = 14;                // search distances, saturating
  localparam int LLR_W = 5;                  // -15..+15
  localparam int SCALE_W = 8;
  localparam int SLOT_W = 8;
  localparam int COUNT_W = 12;
  localparam int MAX_ITERATIONS = 24;

  // CREDIT LOOP
  // Issue to the last candidate of layer 1 is 4K + 54 + pad cycles, the pad aligning layer 1's
  // output to the frame; the LLR unit and egress return the credit K + 19 cycles after candidate 0.
  localparam int SEARCH_PAD = (KBEST - (55 % KBEST)) % KBEST;
  localparam int CREDIT_LOOP = 4 * KBEST + 74 + SEARCH_PAD;
  localparam int EGRESS_DEPTH = (CREDIT_LOOP + KBEST - 1) / KBEST + 1;
  localparam int CREDIT_W = (EGRESS_DEPTH < 16) ? 4 : 5;

  // MODULATION CODES
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;
  localparam logic [1:0] MOD_RESERVED = 2'd3;

  // CONFIGURATION BEAT
  localparam int CFG_MOD_LSB = 0;            // 2 bits a stream, stream 1 lowest
  localparam int CFG_SCALE_LSB = 8;
  localparam int CFG_SIZE_LSB = 16;

  // VECTORS AND CHANNEL WORDS
  localparam int CPLX_IQ_W = 2 * IQ_W;       // real in the low half
  localparam int VECTOR_W = NUM_LAYERS * CPLX_IQ_W;                  // 96
  localparam int H_W = NUM_LAYERS * NUM_LAYERS * CPLX_IQ_W;          // 384, entry 4r+c
  localparam int H_BEATS = H_W / AXIS_W;

  // CONTEXT WORD
  localparam int CTX_MACROS = 6;
  localparam int CTX_W = CTX_MACROS * AXIS_W;                        // 768
  localparam int CTX_Q_W = NUM_LAYERS * NUM_LAYERS * 2 * Q_W;        // 384, macros 0 to 2
  localparam int TAG_HALF_LSB = 112;         // tag halves in macros 3 and 4

  // macro 3: R row 1 and R44
  localparam int RA_R11 = 0;
  localparam int RA_R12 = 14;
  localparam int RA_R13 = 42;
  localparam int RA_R14 = 70;
  localparam int RA_R44 = 98;

  // macro 4: R rows 2 and 3
  localparam int RB_R22 = 0;
  localparam int RB_R23 = 14;
  localparam int RB_R24 = 42;
  localparam int RB_R33 = 70;
  localparam int RB_R34 = 84;

  // tag half A (macro 3) and B (macro 4), bit offsets inside the 16-bit half
  localparam int TAGA_PARITY1 = 0;
  localparam int TAGA_PARITY4 = 1;
  localparam int TAGA_MOD = 2;               // 8 bits, as in the configuration beat
  localparam int TAGA_CAP = 10;
  localparam int TAGA_TBOUND = 11;           // reduction stopped at the T bound
  localparam int TAGB_PARITY2 = 0;
  localparam int TAGB_PARITY3 = 1;
  localparam int TAGB_SCALE = 2;             // 8 bits

  // LLR STREAM USER BITS
  localparam int MUSER_TAG = 0;              // 8 bits, the group's context slot
  localparam int MUSER_TRUNC = 8;
  localparam int MUSER_NOCAND = 9;
  localparam int MUSER_CAP = 10;

endpackage
