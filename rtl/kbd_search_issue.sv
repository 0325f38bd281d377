// Search issue with the frame counter, group and credit counts and the vectors in flight.
module kbd_search_issue
  import kbd_pkg::*;
#(
  parameter int K = KBEST,
  parameter int RECORDS = 10                        // frames from issue to the output record
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clock_on,
  output logic                   busy,
  output logic [3:0]             frame_cycle,

  input  logic                   desc_valid,
  input  logic [SLOT_W-1:0]      desc_slot,
  input  logic [COUNT_W-1:0]     desc_count,
  input  logic                   desc_trunc,
  output logic                   desc_pop,
  input  logic [SLOT_W-1:0]      commit_count,
  input  logic                   stage_valid,
  output logic                   stage_pop,
  input  logic [CREDIT_W-1:0]    credit_count,

  output logic                   q_rd_en,
  output logic [SLOT_W-1:0]      q_rd_slot,

  output logic [RECORDS-1:0]     record_valid,
  output logic [SLOT_W-1:0]      record_slot [RECORDS],
  output logic [RECORDS-1:0]     record_close,
  output logic                   out_valid,        // output record, one frame per vector
  output logic [SLOT_W-1:0]      out_slot,
  output logic                   out_last,
  output logic                   out_close
);

  logic [SLOT_W-1:0]   finished_count;
  logic [COUNT_W-1:0]  issued_in_group;
  logic [CREDIT_W-1:0] issued_beats;
  logic [RECORDS-1:0]  record_last;

  logic [CREDIT_W-1:0] outstanding;
  logic                decide;
  logic                head_ready;
  logic                remaining;
  logic                credit_free;
  logic                issue_vector;
  logic                issue_close;
  logic                finish_empty;
  logic                last_vector;
  logic                issue_beat;

  // FRAME COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= 4'd0;
    end else if (frame_cycle == 4'(K - 1)) begin
      frame_cycle <= 4'd0;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  // ISSUE DECISION
  assign outstanding = issued_beats - credit_count;
  assign decide = clock_on && (frame_cycle == 4'd0);
  assign head_ready = desc_valid && (commit_count != finished_count);
  assign remaining = issued_in_group != desc_count;
  assign credit_free = outstanding < CREDIT_W'(EGRESS_DEPTH);

  assign issue_vector = decide && head_ready && remaining && stage_valid && credit_free;
  assign issue_close = decide && head_ready && !remaining && desc_trunc && credit_free;
  assign finish_empty = decide && head_ready && !remaining && !desc_trunc;
  assign last_vector = (issued_in_group + COUNT_W'(1) == desc_count) && !desc_trunc;
  assign issue_beat = issue_vector || issue_close;

  assign stage_pop = issue_vector;
  assign q_rd_en = issue_beat;
  assign q_rd_slot = desc_slot;
  assign desc_pop = (issue_vector && last_vector) || issue_close || finish_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_count <= '0;
      issued_in_group <= '0;
      issued_beats <= '0;
    end else begin
      if (issue_beat) begin
        issued_beats <= issued_beats + CREDIT_W'(1);
      end
      if (desc_pop) begin
        finished_count <= finished_count + SLOT_W'(1);
        issued_in_group <= '0;
      end else if (issue_vector) begin
        issued_in_group <= issued_in_group + COUNT_W'(1);
      end
    end
  end

  // RECORDS IN FLIGHT
  // Record n holds the vector issued n frames ago, from cycle nK+1 to nK+K after its issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_last <= '0;
      record_close <= '0;
    end else if (frame_cycle == 4'd0) begin
      record_valid <= {record_valid[RECORDS-2:0], issue_beat};
      record_last <= {record_last[RECORDS-2:0], issue_close || (issue_vector && last_vector)};
      record_close <= {record_close[RECORDS-2:0], issue_close};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle == 4'd0) begin
      record_slot[0] <= desc_slot;
      for (int n = 1; n < RECORDS; n++) begin
        record_slot[n] <= record_slot[n-1];
      end
    end
  end

  // OUTPUT RECORD
  // Loaded in the last cycle of a frame, so it covers the K candidates of the next frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_close <= 1'b0;
    end else if (frame_cycle == 4'(K - 1)) begin
      out_valid <= record_valid[RECORDS-1];
      out_last <= record_last[RECORDS-1];
      out_close <= record_close[RECORDS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle == 4'(K - 1)) begin
      out_slot <= record_slot[RECORDS-1];
    end
  end

  // CLOCK REQUEST
  assign busy = (|record_valid) || out_valid || (commit_count != finished_count);

endmodule
