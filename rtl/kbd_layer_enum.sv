// Child order of one parent, and the distance of a child chosen by one-hot selects.
module kbd_layer_enum
  import kbd_pkg::*;
(
  input  logic [3:0]        child,
  output logic [1:0]        real_index,      // a of the child
  output logic [1:0]        imag_index,      // b of the child

  input  logic [2:0]        real_select,     // one-hot a
  input  logic [2:0]        imag_select,     // one-hot b
  input  logic [DIST_W-1:0] real_dist [3],   // D + Er(a)
  input  logic [DIST_W-1:0] imag_dist [3],   // Ei(b)
  input  logic              restart,         // first child of a new parent instead
  input  logic [DIST_W-1:0] restart_real,
  input  logic [DIST_W-1:0] restart_imag,
  output logic [DIST_W-1:0] distance
);

  logic [DIST_W-1:0] real_term;
  logic [DIST_W-1:0] imag_term;
  logic [DIST_W:0]   sum;

  // ORDER OF (a, b) PAIRS
  always_comb begin
    case (child)
      4'd0: {real_index, imag_index} = {2'd0, 2'd0};
      4'd1: {real_index, imag_index} = {2'd1, 2'd0};
      4'd2: {real_index, imag_index} = {2'd0, 2'd1};
      4'd3: {real_index, imag_index} = {2'd1, 2'd1};
      4'd4: {real_index, imag_index} = {2'd2, 2'd0};
      4'd5: {real_index, imag_index} = {2'd0, 2'd2};
      4'd6: {real_index, imag_index} = {2'd2, 2'd1};
      4'd7: {real_index, imag_index} = {2'd1, 2'd2};
      default: {real_index, imag_index} = {2'd2, 2'd2};
    endcase
  end

  // DISTANCE
  always_comb begin
    real_term = '0;
    imag_term = '0;
    for (int index = 0; index < 3; index++) begin
      real_term = real_term | ({DIST_W{real_select[index]}} & real_dist[index]);
      imag_term = imag_term | ({DIST_W{imag_select[index]}} & imag_dist[index]);
    end
    if (restart) begin
      real_term = restart_real;
      imag_term = restart_imag;
    end
    sum = {1'b0, real_term} + {1'b0, imag_term};
    distance = sum[DIST_W] ? {DIST_W{1'b1}} : sum[DIST_W-1:0];
  end

endmodule
