// Beat compactor

module unimak_pcs_compactor
  import unimak_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // group codewords, copied when the decoder takes the group
  input  logic                        group_take,
  input  logic [LANES-1:0][63:0]      slot_codeword,

  // beat plan, and the start of its first window
  input  logic                        plan_load,
  input  logic [LANES-1:0]            plan_full,
  input  logic [LANES-1:0]            plan_half,
  input  logic [LANES-1:0]            plan_zero,
  input  logic [LANES-1:0]            plan_error,
  input  logic [LANES-1:0]            plan_first,
  input  logic [LANES-1:0]            plan_last,
  input  logic [LANES-1:0][LANES:0]   plan_low_source,
  input  logic [LANES-1:0]            plan_leftover,

  // one beat per cycle, or a full beat with its packet's errored end
  output logic                        beat_valid,
  output logic                        beat_data,
  output logic                        beat_sop,
  output logic                        beat_eop,
  output logic                        beat_close,
  output logic                        beat_half,
  output logic                        beat_error,
  output logic [63:0]                 beat_low,
  output logic [63:0]                 beat_high,

  // lanes of the current cycle, for the control symbol queue
  output logic [LANES-1:0]            window_lanes,
  output logic [63:0]                 window_even,
  output logic [63:0]                 window_odd
);

  localparam logic [LANES-1:0] EVEN_LANES = LANES'(8'h55);

  logic                        group_clk;
  logic [LANES-1:0][63:0]      group_codeword;
  logic [63:0]                 pending_codeword;
  logic                        pending_load;
  logic [LANES-1:0]            current;
  logic [LANES-1:0]            in_full;
  logic [LANES-1:0]            in_half;
  logic [LANES-1:0]            in_zero;
  logic [LANES-1:0]            in_error;
  logic                        in_close;
  logic [LANES:0]              low_select;
  logic [63:0]                 low_next;
  logic [63:0]                 high_next;

  // group codewords, held until the next group is taken
  unimak_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_take),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_codeword <= slot_codeword;
  end

  // one lane pair per cycle, four cycles a group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
    end else if (plan_load) begin
      current <= LANES'(3);
    end else begin
      current <= current << 2;
    end
  end

  // the window's even and odd lane codewords
  always_comb begin
    window_even = '0;
    window_odd = '0;
    for (int pair = 0; pair < LANES / 2; pair++) begin
      window_even = window_even | (group_codeword[2*pair] & {64{current[2*pair]}});
      window_odd = window_odd | (group_codeword[2*pair+1] & {64{current[2*pair+1]}});
    end
  end

  assign window_lanes = current;

  // The leftover codeword moves to the pending register as its window passes. A beat of the
  // same group that still pairs with the old pending codeword comes in that window or earlier.
  assign pending_load = |(plan_leftover & current);

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_codeword <= |(plan_leftover & current & EVEN_LANES) ? window_even : window_odd;
    end
  end

  // pick the beat of the current window
  always_comb begin
    in_full = plan_full & current;
    in_half = plan_half & current;
    in_zero = plan_zero & current;
    in_error = plan_error & current;
    low_select = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      low_select = low_select | (plan_low_source[lane] & {(LANES + 1){current[lane]}});
    end
  end

  // The low half pairs with any earlier lane or the pending codeword, the high half is the window's full lane.
  always_comb begin
    low_next = pending_codeword & {64{low_select[LANES]}};
    for (int lane = 0; lane < LANES; lane++) begin
      low_next = low_next | (group_codeword[lane] & {64{low_select[lane]}});
    end
    high_next = (window_even & {64{|(in_full & EVEN_LANES)}}) | (window_odd & {64{|(in_full & ~EVEN_LANES)}});
  end

  // A pair holds two beats only when the even lane completes a full beat and the odd lane's
  // start delimiter closes that packet. The packet buffer takes both in one write, so the
  // beat carries the errored end as a flag instead of taking a cycle of its own.
  assign in_close = |(in_full & EVEN_LANES) & |(in_error & ~EVEN_LANES);

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_close <= 1'b0;
      beat_half <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= |(in_full | in_half | in_zero | in_error);
      beat_data <= |(in_full | in_half);
      beat_sop <= |((in_full | in_half | in_error) & plan_first);
      beat_eop <= |(in_half | in_zero | (in_full & plan_last)) | (|in_error & ~in_close);
      beat_close <= in_close;
      beat_half <= |in_half;
      beat_error <= |in_error & ~in_close;
    end
  end

  always_ff @(posedge clk) begin
    beat_low <= low_next;
    beat_high <= high_next;
  end

endmodule
