// Staging buffer: a 256-vector FIFO in two single-port macros side by side.
module kbd_staging
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clock_on,
  output logic busy,

  input  logic wr_valid,
  input  logic [VECTOR_W-1:0] wr_data,
  output logic wr_ready,

  output logic rd_valid,
  input  logic rd_pop,
  output logic [VECTOR_W-1:0] rd_data
);

  localparam int LOW_W = 64;
  localparam int HIGH_W = VECTOR_W - LOW_W;

  // SKID REGISTER
  logic hold_valid;
  logic [VECTOR_W-1:0] hold_data;
  logic accept;

  assign wr_ready = ~hold_valid & clock_on;
  assign accept = wr_valid & wr_ready;

  // MACRO ACCESS
  // A read takes the macros whenever it comes, because the search has no handshake. A write
  // waits in the skid register for a cycle without a read.
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored;
  logic full;
  logic macro_write;
  logic macro_enable;
  logic [7:0] macro_address;
  logic [LOW_W-1:0] low_data;
  logic [HIGH_W-1:0] high_data;

  assign full = stored[8];
  assign macro_write = hold_valid & ~rd_pop & ~full;
  assign macro_enable = rd_pop | macro_write;
  assign macro_address = rd_pop ? read_address : write_address;

  kbd_sram_256x64 u_low (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(hold_data[LOW_W-1:0]),
    .read_data(low_data)
  );

  kbd_sram_256x32 u_high (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(hold_data[VECTOR_W-1:LOW_W]),
    .read_data(high_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end
    else if (accept) begin
      hold_valid <= 1'b1;
    end
    else if (macro_write) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      hold_data <= wr_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      rd_valid <= 1'b0;
    end
    else begin
      if (macro_write)
        write_address <= write_address + 1'b1;
      if (rd_pop)
        read_address <= read_address + 1'b1;
      stored <= stored + 9'(macro_write) - 9'(rd_pop);
      rd_valid <= (stored + 9'(macro_write) - 9'(rd_pop)) != '0;
    end
  end

  // READ CAPTURE
  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= rd_pop;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      rd_data <= {high_data, low_data};
  end

  assign busy = hold_valid | read_pending;

  // CHECKS
  always @(posedge clk) begin
    if (!rst)
      assert (!(rd_pop && !rd_valid)) else $error("staging popped while empty");
  end

endmodule
