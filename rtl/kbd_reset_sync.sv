// Two-flop reset synchroniser: the raw reset reaches nothing but its first stage.
module kbd_reset_sync
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_raw;
    rst_n_sync <= first_stage;
  end

endmodule
