// Operation encoding and constants shared by the units of the reduction engine.
package kbd_reduce_pkg;
  import kbd_pkg::*;

  // WORDS
  localparam int CPLX_W = 2 * FIX_W;
  localparam int CORDIC_W = 34;
  localparam int CORDIC_GUARD = 5;
  localparam int CORDIC_STEPS = 14;
  localparam int W_ENTRIES = 32;             // working matrix, entry 8r+c
  localparam int T_ENTRIES = 16;             // transform, entry 4r+c

  // CONSTANTS
  localparam logic signed [FIX_W-1:0] SCALE_QPSK = 26'sd5793;
  localparam logic signed [FIX_W-1:0] SCALE_QAM16 = 26'sd2591;
  localparam logic signed [FIX_W-1:0] SCALE_QAM64 = 26'sd1264;
  localparam logic signed [FIX_W-1:0] INV_GAIN = 26'sd4659;
  localparam logic signed [FIX_W-1:0] LOVASZ_GAIN = 26'sd12475;
  localparam logic signed [FIX_W-1:0] FIX_ONE = 26'sd8192;
  localparam logic signed [FIX_W-1:0] FIX_HALF = 26'sd4096;
  localparam logic signed [CORDIC_W-1:0] CORDIC_START = 34'sd149081;
  localparam int MAX_MU = 31;
  localparam int MAX_T = 7;

  // COEFFICIENT SOURCES
  typedef enum logic [3:0] {
    A_COLUMN_SCALE,                          // stream scale of column a_index
    A_INV_GAIN,
    A_LOVASZ_GAIN,
    A_RINV,                                  // reciprocal of diagonal a_index
    A_MU,
    A_UNIT_W,                                // (y, z) of the CORDIC unit vector
    A_UNIT_X,                                // x of the unit vector, dual mode
    A_UNIT_P,                                // (x, y) of the unit vector, phase
    A_SQUARE                                 // the operand B itself
  } a_source_t;

  // ADDEND SOURCES
  typedef enum logic [2:0] {
    C_ZERO,
    C_FORWARD,
    C_HALF,
    C_W,                                     // W entry c_index
    C_T                                      // T entry c_index
  } c_source_t;

  // RESULT DESTINATIONS
  typedef enum logic [2:0] {
    D_NONE,
    D_W,                                     // W entry
    D_W_GATED,                               // W entry unless the T check failed
    D_T_ROW,                                 // T row of the size-reduction column
    D_NORM,                                  // column norm for the sort
    D_MU,
    D_BOUND                                  // Lovasz bound
  } dest_t;

  typedef struct packed {
    logic valid;
    a_source_t a_source;
    logic [1:0] a_index;
    logic [5:0] b_index;                     // 0-31 W, 32-47 T, 48 CORDIC norm
    c_source_t c_source;
    logic [4:0] c_index;
    logic conj_a;
    logic negate;
    logic dual;
    dest_t dest;
    logic [4:0] dest_index;                  // W entry, T entry (4r+c) or norm column
  } op_t;

  localparam logic [5:0] B_NORM = 6'd48;

endpackage
