// Sync header block lock

module unimak_lane_block_lock
  import unimak_pkg::*;
(
  input  logic       lane_clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  logic [1:0] header,
  output logic       locked,
  output logic       slip,
  output logic       sync_err,
  output logic       lock_loss
);

  localparam int GOOD_BITS = $clog2(LOCK_GOOD_HEADERS);
  localparam int BAD_BITS = $clog2(LOCK_BAD_LIMIT + 1);
  localparam logic [GOOD_BITS-1:0] GOOD_LAST = GOOD_BITS'(LOCK_GOOD_HEADERS - 1);
  localparam logic [BAD_BITS-1:0] BAD_LAST = BAD_BITS'(LOCK_BAD_LIMIT - 1);

  logic                   header_valid;
  logic                   header_bad;
  logic [GOOD_BITS-1:0]   good_count;
  logic [LOCK_WINDOW-1:0] bad_history;
  logic [BAD_BITS-1:0]    bad_count;
  logic [BAD_BITS-1:0]    bad_count_kept;

  assign header_valid = header[0] ^ header[1];
  assign header_bad = ~header_valid;

  // The window slides: it holds the headers of the last LOCK_WINDOW codewords since lock.
  assign bad_count_kept = bad_count - bad_history[LOCK_WINDOW-1];

  // search and hold lock, one decision per codeword
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= '0;
      bad_history <= '0;
      bad_count <= '0;
      slip <= 1'b0;
      sync_err <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      slip <= 1'b0;
      sync_err <= 1'b0;
      lock_loss <= 1'b0;
      if (word_valid && !locked) begin
        if (!header_valid) begin
          slip <= 1'b1;
          good_count <= '0;
        end else if (good_count == GOOD_LAST) begin
          locked <= 1'b1;
          good_count <= '0;
          bad_history <= '0;
          bad_count <= '0;
        end else begin
          good_count <= good_count + 1'b1;
        end
      end
      if (word_valid && locked) begin
        sync_err <= header_bad;
        bad_history <= {bad_history[LOCK_WINDOW-2:0], header_bad};
        bad_count <= bad_count_kept + BAD_BITS'(header_bad);
        if (header_bad && bad_count_kept == BAD_LAST) begin
          locked <= 1'b0;
          lock_loss <= 1'b1;
          slip <= 1'b1;
        end
      end
    end
  end

endmodule
