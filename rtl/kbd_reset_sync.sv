// Two-flop reset synchroniser with an asynchronously asserted copy.
module kbd_reset_sync
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync,
  output logic rst_n_async
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_raw;
    rst_n_sync <= first_stage;
  end

  // The only asynchronous path in the design. Only core-domain logic may use it.
  assign rst_n_async = rst_n_raw & rst_n_sync;

endmodule
