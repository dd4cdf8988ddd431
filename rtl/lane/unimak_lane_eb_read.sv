// Elastic buffer read side

module unimak_lane_eb_read
  import unimak_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,
  input  logic                                    rd_en,
  input  logic                                    rd_aligned,
  input  logic [EB_PTR_BITS-1:0]                  wr_ptr_gray,
  input  logic [EB_DEPTH-1:0][EB_ENTRY_BITS-1:0]  entries,
  input  logic                                    gap_seen,
  output logic [EB_PTR_BITS-1:0]                  rd_ptr_gray,
  output logic                                    eb_avail,
  output logic                                    eb_head_align,
  output logic                                    cw_valid,
  output logic [63:0]                             cw_data,
  output logic                                    cw_ctrl,
  output logic                                    cw_align,
  output logic                                    cw_csym,
  output logic                                    cw_csym_err
);

  localparam logic [EB_PTR_BITS-1:0] PTR_FIRST = EB_PTR_BITS'(32 - EB_DEPTH);
  localparam logic [EB_PTR_BITS-1:0] PTR_LAST = EB_PTR_BITS'(31 + EB_DEPTH);

  // A held ALIGN goes stale once EB_DEPTH/3 + 2 entries wait behind it and one more arrives.
  localparam int STALE_FILL = EB_DEPTH / 3 + 4;
  localparam logic [5:0] STALE_LIMIT = 6'(STALE_FILL);
  localparam logic [5:0] STALE_LIMIT_WRAPPED = 6'(STALE_FILL + 64 - 2 * EB_DEPTH);
  localparam int ALIGN_BIT = 65;

  function automatic logic [EB_PTR_BITS-1:0] ptr_next(input logic [EB_PTR_BITS-1:0] value);
    return (value == PTR_LAST) ? PTR_FIRST : value + 1'b1;
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] to_gray(input logic [EB_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] to_binary(input logic [EB_PTR_BITS-1:0] value);
    logic [EB_PTR_BITS-1:0] result;
    result[EB_PTR_BITS-1] = value[EB_PTR_BITS-1];
    for (int i = EB_PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic                         rd_en_port;
  logic                         aligned_port;
  logic [EB_PTR_BITS-1:0]       wr_ptr_sync;
  logic [EB_PTR_BITS-1:0]       rd_ptr;
  logic [EB_PTR_BITS-1:0]       rd_ptr_inc;
  logic [EB_DEPTH-1:0]          rd_onehot;
  logic [EB_DEPTH-1:0]          rd_onehot_inc;
  logic                         head_ready;
  logic                         head_align;
  logic [EB_PTR_BITS-1:0]       wr_ptr_binary;
  logic [EB_PTR_BITS:0]         fill_diff;
  logic                         stale;
  logic [1:0]                   stale_timer;
  logic                         popped;
  logic                         purge;

  logic [EB_ENTRY_BITS-1:0]     head_entry;
  logic [EB_DEPTH-1:0]          align_column;
  logic                         next_entry_align;
  logic                         pop_lockstep;
  logic                         pop_search;
  logic                         pop_stale;
  logic                         pop_purge;
  logic                         pop;
  logic                         head_ready_stays;
  logic                         head_ready_moves;
  logic                         head_stays_align;
  logic                         head_moves_align;
  logic                         head_ready_next;
  logic                         head_align_next;
  logic                         held;
  logic                         stale_level;
  logic                         stale_detect;

  unimak_sync #(
    .WIDTH(EB_PTR_BITS)
  ) u_wr_ptr_sync (
    .clk(core_clk),
    .async_in(wr_ptr_gray),
    .sync_out(wr_ptr_sync)
  );

  // register the reader's controls at the port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_en_port <= 1'b0;
      aligned_port <= 1'b0;
    end else begin
      rd_en_port <= rd_en;
      aligned_port <= rd_aligned;
    end
  end

  // select the head entry and the one behind it
  assign rd_onehot_inc = {rd_onehot[EB_DEPTH-2:0], rd_onehot[EB_DEPTH-1]};

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      head_entry = head_entry | (entries[i] & {EB_ENTRY_BITS{rd_onehot[i]}});
    end
  end

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_align_column
    assign align_column[i] = entries[i][ALIGN_BIT];
  end

  assign next_entry_align = |(align_column & rd_onehot_inc);

  // decide the pop
  assign pop_lockstep = aligned_port & rd_en_port & head_ready;
  assign pop_search = ~aligned_port & head_ready & ~head_align;
  assign pop_stale = ~aligned_port & stale & (stale_timer == 2'd3);
  assign pop_purge = ~aligned_port & purge & head_ready;
  assign pop = pop_lockstep | pop_search | pop_stale | pop_purge;

  // Storage bits are sampled only behind the synchronized write pointer, never while being written.
  assign head_ready_stays = wr_ptr_sync != rd_ptr_gray;
  assign head_ready_moves = wr_ptr_sync != to_gray(rd_ptr_inc);
  assign head_stays_align = head_ready_stays & head_entry[ALIGN_BIT];
  assign head_moves_align = head_ready_moves & next_entry_align;
  assign head_ready_next = pop ? head_ready_moves : head_ready_stays;
  assign head_align_next = pop ? head_moves_align : head_stays_align;

  // The fill lags the read pointer by a cycle, so the stale check and the head flag skip the cycle after a pop.
  assign held = ~aligned_port & head_ready & head_align;
  assign stale_level = fill_diff[EB_PTR_BITS] ? (fill_diff[5:0] >= STALE_LIMIT_WRAPPED) : (fill_diff[5:0] >= STALE_LIMIT);
  assign stale_detect = held & ~popped & stale_level & ~stale;

  // A gap in the written stream, a dropped write or a lock loss, leaves every entry written
  // before it off its partners in the other lanes, and the stale count blind to the gap. Once
  // the gap's event is seen, the search empties the buffer, ALIGN codewords included, and
  // reports no ALIGN until it is empty. Each entry written before the event is visible here
  // before the event arrives, because the write pointer crosses in three core cycles and the
  // event toggle in six. The one exception is the codeword that loses lock, which may arrive
  // after the purge has ended; its header is invalid, so it is never an ALIGN.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      purge <= 1'b0;
    end else begin
      purge <= gap_seen | (purge & (aligned_port | head_ready));
    end
  end

  // advance the read pointer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_ptr <= PTR_FIRST;
      rd_ptr_inc <= ptr_next(PTR_FIRST);
      rd_ptr_gray <= to_gray(PTR_FIRST);
      rd_onehot <= EB_DEPTH'(1);
    end else if (pop) begin
      rd_ptr <= rd_ptr_inc;
      rd_ptr_inc <= ptr_next(rd_ptr_inc);
      rd_ptr_gray <= to_gray(rd_ptr_inc);
      rd_onehot <= rd_onehot_inc;
    end
  end

  // head state, fill and stale timer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_align <= 1'b0;
      wr_ptr_binary <= PTR_FIRST;
      fill_diff <= '0;
      popped <= 1'b0;
      stale <= 1'b0;
      stale_timer <= '0;
    end else begin
      head_ready <= head_ready_next;
      head_align <= head_align_next;
      wr_ptr_binary <= to_binary(wr_ptr_sync);
      fill_diff <= {1'b0, wr_ptr_binary} - {1'b0, rd_ptr};
      popped <= pop;
      stale <= ~aligned_port & ~pop & (stale | stale_detect);
      stale_timer <= stale ? stale_timer + 1'b1 : 2'd0;
    end
  end

  // north edge outputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eb_avail <= 1'b0;
      eb_head_align <= 1'b0;
      cw_valid <= 1'b0;
      cw_data <= '0;
      cw_ctrl <= 1'b0;
      cw_align <= 1'b0;
      cw_csym <= 1'b0;
      cw_csym_err <= 1'b0;
    end else begin
      eb_avail <= aligned_port & head_ready_stays;
      eb_head_align <= ~aligned_port & ~purge & ~pop & ~popped & ~stale & ~stale_level & head_stays_align;
      cw_valid <= pop_lockstep;
      if (pop_lockstep) begin
        cw_data <= head_entry[63:0];
        cw_ctrl <= head_entry[64];
        cw_align <= head_entry[65];
        cw_csym <= head_entry[66];
        cw_csym_err <= head_entry[67];
      end
    end
  end

endmodule
