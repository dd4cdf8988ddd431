// Lockstep reader

module unimak_pcs_reader
  import unimak_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] eb_avail,
  input  logic [LANES-1:0] eb_head_align,
  input  logic [LANES-1:0] slot_lane_up,
  input  logic [LANES-1:0] slot_overflow,
  input  logic             group_mixed,
  output logic             rd_en,
  output logic             rd_aligned,
  output logic             group_accept,
  output logic             abort,
  output logic             evt_align_loss
);

  // A partition's eb_avail shows a pop three cycles after rd_en, so reads are four cycles apart.
  localparam logic [2:0] READ_SPACING = 3'd3;

  // After a loss the partitions take three cycles to report search-mode heads, and the
  // packet path needs nine cycles to close the open packet before a new group may follow.
  localparam logic [2:0] LOSS_HOLDOFF = 3'd7;
  localparam logic [2:0] ABORT_DELAY = 3'd7;

  logic [2:0] holdoff;
  logic       holdoff_done;
  logic       loss;
  logic       start_ready;
  logic       issue_ready;
  logic       read;
  logic [2:0] holdoff_idle;
  logic [2:0] abort_timer;

  // loss, start and issue conditions from registers near the reader
  assign holdoff_done = (holdoff == 3'd0);
  assign loss = rd_aligned & (~&slot_lane_up | |slot_overflow | group_mixed);
  assign group_accept = rd_aligned & ~loss;
  assign start_ready = ~rd_aligned & holdoff_done & &slot_lane_up;
  assign issue_ready = group_accept & holdoff_done;

  // The partitions' flags come from the far ends of the band, so they meet only the last gates.
  assign read = (start_ready & &eb_head_align) | (issue_ready & &eb_avail);

  // A read excludes a loss, so the registers below wait for read only at their last gate.
  assign holdoff_idle = loss ? LOSS_HOLDOFF : (holdoff - {2'b00, ~holdoff_done});

  // single rd_en and rd_aligned registers for all partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_aligned <= 1'b0;
      holdoff <= 3'd0;
    end else begin
      rd_en <= read;
      rd_aligned <= read | (rd_aligned & ~loss);
      holdoff <= read ? READ_SPACING : holdoff_idle;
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
      abort <= (abort_timer == 3'd1);
      evt_align_loss <= loss;
    end
  end

endmodule
