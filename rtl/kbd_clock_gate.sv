// Root clock gate of one unit.
module kbd_clock_gate
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The x1 drive of this cell is banned by the kit update.
  ICGx2_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
