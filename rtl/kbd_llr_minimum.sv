// Running max-log minima of one vector: the best inside candidate and a counter minimum per bit.
module kbd_llr_minimum
  import kbd_pkg::*;
#(
  parameter int BITS = 6 * NUM_LAYERS
)
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  busy,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_final,
  input  logic                  in_inside,
  input  logic [BITS-1:0]       in_bits,
  input  logic [DIST_W-1:0]     in_dist,

  output logic                  done,            // registers hold a finished vector
  output logic                  have_best,
  output logic [DIST_W-1:0]     best_dist,
  output logic [BITS-1:0]       best_bits,
  output logic [DIST_W-1:0]     counter_dist [BITS],
  output logic [BITS-1:0]       counter_seen
);

  logic keep_prior;
  logic closer;
  logic [BITS-1:0] differs;
  logic [BITS-1:0] below_counter;

  assign keep_prior = have_best & ~in_first;
  assign closer = ~keep_prior | (in_dist < best_dist);
  assign differs = in_bits ^ best_bits;

  always_comb begin
    for (int b = 0; b < BITS; b++)
      below_counter[b] = ~counter_seen[b] | (in_dist < counter_dist[b]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= in_valid & in_final;
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      have_best <= in_inside | keep_prior;
      if (in_inside) begin
        if (closer) begin
          best_dist <= in_dist;
          best_bits <= in_bits;
          for (int b = 0; b < BITS; b++) begin
            if (!keep_prior) begin
              counter_seen[b] <= 1'b0;
            end else if (differs[b]) begin
              counter_dist[b] <= best_dist;
              counter_seen[b] <= 1'b1;
            end
          end
        end else begin
          for (int b = 0; b < BITS; b++) begin
            if (differs[b] && below_counter[b]) begin
              counter_dist[b] <= in_dist;
              counter_seen[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign busy = done;

endmodule
