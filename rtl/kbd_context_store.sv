// Context store: six single-port macros, one 768-bit context word per slot.
module kbd_context_store
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clock_on,
  output logic busy,

  input  logic wr_valid,
  input  logic [2:0] wr_macro,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [AXIS_W-1:0] wr_data,
  output logic wr_ready,

  output logic [SLOT_W-1:0] commit_count,

  input  logic q_rd_en,
  input  logic [SLOT_W-1:0] q_rd_slot,
  output logic [CTX_Q_W-1:0] q_rd_data,

  input  logic l4_rd_en,
  input  logic [SLOT_W-1:0] l4_rd_slot,
  input  logic l1_rd_en,
  input  logic [SLOT_W-1:0] l1_rd_slot,
  input  logic l3_rd_en,
  input  logic [SLOT_W-1:0] l3_rd_slot,
  input  logic l2_rd_en,
  input  logic [SLOT_W-1:0] l2_rd_slot,
  input  logic llr_rd_en,
  input  logic [SLOT_W-1:0] llr_rd_slot,

  output logic [AXIS_W-1:0] ra_rd_data,
  output logic [AXIS_W-1:0] rb_rd_data,
  output logic [AXIS_W-1:0] t_rd_data
);

  localparam int MACROS = CTX_MACROS;

  // READ SELECT
  // Frame cycle 0 reads macros 0 to 2, cycle 1 and 2 the layer readers, cycle 3 the LLR unit.
  logic [MACROS-1:0] read;
  logic [SLOT_W-1:0] read_slot [MACROS];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      read[m] = q_rd_en;
      read_slot[m] = q_rd_slot;
    end

    read[3] = l4_rd_en | l1_rd_en | llr_rd_en;
    read_slot[3] = llr_rd_slot;
    if (l1_rd_en)
      read_slot[3] = l1_rd_slot;
    if (l4_rd_en)
      read_slot[3] = l4_rd_slot;

    read[4] = l3_rd_en | l2_rd_en | llr_rd_en;
    read_slot[4] = llr_rd_slot;
    if (l2_rd_en)
      read_slot[4] = l2_rd_slot;
    if (l3_rd_en)
      read_slot[4] = l3_rd_slot;

    read[5] = llr_rd_en;
    read_slot[5] = llr_rd_slot;
  end

  // WRITE REGISTERS
  logic [MACROS-1:0] hold_valid;
  logic [SLOT_W-1:0] hold_slot [MACROS];
  logic [AXIS_W-1:0] hold_data [MACROS];
  logic [MACROS-1:0] write;

  assign wr_ready = ~hold_valid[wr_macro] & clock_on;
  assign write = hold_valid & ~read;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (rst) begin
        hold_valid[m] <= 1'b0;
      end
      else if (wr_valid && wr_ready && wr_macro == 3'(m)) begin
        hold_valid[m] <= 1'b1;
      end
      else if (write[m]) begin
        hold_valid[m] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (wr_valid && wr_ready && wr_macro == 3'(m)) begin
        hold_slot[m] <= wr_slot;
        hold_data[m] <= wr_data;
      end
    end
  end

  // MACROS AND CAPTURE
  logic [AXIS_W-1:0] macro_data [MACROS];
  logic [AXIS_W-1:0] capture [MACROS];
  logic [MACROS-1:0] read_pending;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    kbd_sram_256x128 u_sram (
      .clk(clk),
      .enable(read[m] | write[m]),
      .write(write[m]),
      .address(read[m] ? read_slot[m] : hold_slot[m]),
      .write_data(hold_data[m]),
      .read_data(macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= '0;
    else
      read_pending <= read;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_pending[m])
        capture[m] <= macro_data[m];
    end
  end

  assign q_rd_data = {capture[2], capture[1], capture[0]};
  assign ra_rd_data = capture[3];
  assign rb_rd_data = capture[4];
  assign t_rd_data = capture[5];

  // COMMIT COUNT
  // Beats of one slot drain in any order. Each macro counts its own writes modulo 4. That is enough
  // because the reduction writes the macros in order 0 to 5, so no macro gets more than three
  // slots ahead of the commit count.
  logic [1:0] written [MACROS];
  logic [MACROS-1:0] ahead;
  logic commit;

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      ahead[m] = (written[m] != commit_count[1:0]);
  end

  assign commit = &ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= '0;
      for (int m = 0; m < MACROS; m++)
        written[m] <= 2'd0;
    end
    else begin
      if (commit)
        commit_count <= commit_count + 1'b1;
      for (int m = 0; m < MACROS; m++) begin
        if (write[m])
          written[m] <= written[m] + 2'd1;
      end
    end
  end

  assign busy = (|hold_valid) | (|read_pending) | commit;

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(l4_rd_en && l1_rd_en) && !(l4_rd_en && llr_rd_en) && !(l1_rd_en && llr_rd_en))
        else $error("two readers on context macro 3 in one cycle");
      assert (!(l3_rd_en && l2_rd_en) && !(l3_rd_en && llr_rd_en) && !(l2_rd_en && llr_rd_en))
        else $error("two readers on context macro 4 in one cycle");
    end
  end

endmodule
