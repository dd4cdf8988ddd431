// Lockstep reader

module unimak_pcs_reader
  import unimak_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] eb_avail,
  input  logic [LANES-1:0] eb_head_align,
  input  logic [LANES-1:0] lane_up,
  input  logic [LANES-1:0] evt_overflow,
  input  logic             group_mixed,
  input  logic             group_slow,
  output logic             rd_en,
  output logic             rd_aligned,
  output logic             group_accept,
  output logic             abort,
  output logic             evt_align_loss
);

  // A partition's eb_avail shows a pop three cycles after rd_en, so reads are four cycles apart.
  localparam logic [2:0] READ_SPACING = 3'd3;

  // After a loss the partitions take three cycles to report search-mode heads, and the
  // packet path needs eight cycles to close the open packet before a new group may follow.
  localparam logic [2:0] LOSS_HOLDOFF = 3'd7;
  localparam logic [2:0] ABORT_DELAY = 3'd7;

  logic [2:0] holdoff;
  logic       holdoff_done;
  logic       loss;
  logic       start;
  logic       issue;
  logic [2:0] abort_timer;

  // loss, start and issue conditions
  assign holdoff_done = (holdoff == 3'd0);
  assign loss = rd_aligned & (~&lane_up | |evt_overflow | group_mixed);
  assign start = ~rd_aligned & holdoff_done & &eb_head_align & &lane_up;
  assign issue = rd_aligned & ~loss & ~group_slow & holdoff_done & &eb_avail;
  assign group_accept = rd_aligned & ~loss;

  // single rd_en and rd_aligned registers for all partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_aligned <= 1'b0;
      holdoff <= 3'd0;
    end else if (loss) begin
      rd_en <= 1'b0;
      rd_aligned <= 1'b0;
      holdoff <= LOSS_HOLDOFF;
    end else if (start | issue) begin
      rd_en <= 1'b1;
      rd_aligned <= 1'b1;
      holdoff <= READ_SPACING;
    end else if (group_slow) begin
      rd_en <= 1'b0;
      holdoff <= READ_SPACING;
    end else begin
      rd_en <= 1'b0;
      holdoff <= holdoff - {2'b00, ~holdoff_done};
    end
  end

  // close the open packet once the last accepted group has left the compactor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_timer <= 3'd0;
      abort <= 1'b0;
      evt_align_loss <= 1'b0;
    end else begin
      abort_timer <= loss ? ABORT_DELAY : abort_timer - {2'b00, |abort_timer};
      abort <= (abort_timer == 3'd2);
      evt_align_loss <= loss;
    end
  end

endmodule
