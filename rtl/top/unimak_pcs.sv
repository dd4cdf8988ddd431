// Unimak-PCS receive PCS and packet delimiter, x8 port

module unimak_pcs
  import unimak_pkg::*;
(
  // SerDes lanes, south edge
  input  logic [7:0]             lane_clk,
  input  logic [7:0]             lane_rst_n,
  input  logic [255:0]           lane_rxd,

  // core clock and reset, north centre
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // packet stream to the fabric
  output logic                   pkt_valid,
  output logic                   pkt_sop,
  output logic                   pkt_eop,
  output logic [4:0]             pkt_bytes,
  output logic                   pkt_crc_err,
  output logic [127:0]           pkt_data,
  input  logic                   pkt_ready,

  // control symbols to the link layer
  output logic                   csym_valid,
  output logic [63:0]            csym_data,

  // AHB-Lite slave, north east
  input  logic                   ahb_clk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                        core_reset_n;

  // partition north-edge ports
  logic                        rd_en;
  logic                        rd_aligned;
  logic [LANES-1:0]            eb_avail;
  logic [LANES-1:0]            eb_head_align;
  logic [LANES-1:0]            cw_valid;
  logic [LANES-1:0][63:0]      cw_data;
  logic [LANES-1:0]            cw_ctrl;
  logic [LANES-1:0]            cw_align;
  logic [LANES-1:0]            cw_csym;
  // Symbols with a bad CRC-24 are dropped, and the partition has already counted them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]            cw_csym_err;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]            lane_up;
  logic [LANES-1:0]            evt_sync_err;
  logic [LANES-1:0]            evt_lock_loss;
  logic [LANES-1:0]            evt_seed_err;
  logic [LANES-1:0]            evt_crc24_err;
  logic [LANES-1:0]            evt_overflow;

  // reader and slots
  logic                        group_mixed;
  logic                        group_accept;
  logic                        group_take;
  logic                        abort;
  logic [LANES-1:0]            slot_new;
  logic [LANES-1:0][63:0]      slot_codeword;
  logic [LANES-1:0]            slot_is_data;
  logic [LANES-1:0]            slot_is_sop;
  logic [LANES-1:0]            slot_is_eop;
  logic [LANES-1:0]            slot_is_csym;
  logic [LANES-1:0]            slot_is_bad;
  logic [LANES-1:0]            slot_lane_up;
  logic [LANES-1:0]            slot_overflow;

  // beat plan
  logic                        plan_load;
  logic                        plan_start;
  logic [LANES-1:0]            plan_full;
  logic [LANES-1:0]            plan_half;
  logic [LANES-1:0]            plan_zero;
  logic [LANES-1:0]            plan_error;
  logic [LANES-1:0]            plan_first;
  logic [LANES-1:0]            plan_last;
  logic [LANES-1:0][LANES:0]   plan_low_source;
  logic [LANES-1:0]            plan_leftover;

  // control symbols
  logic [LANES-1:0]            plan_csym;
  logic [LANES-1:0][2:0]       plan_csym_rank;
  logic [3:0]                  plan_csym_count;
  logic [LANES-1:0]            window_lanes;
  logic [63:0]                 window_even;
  logic [63:0]                 window_odd;

  // beats
  logic                        beat_valid;
  logic                        beat_data;
  logic                        beat_sop;
  logic                        beat_eop;
  logic                        beat_close;
  logic                        beat_half;
  logic                        beat_error;
  logic [63:0]                 beat_low;
  logic [63:0]                 beat_high;
  logic                        data_crc_bad;
  logic                        state_crc_bad;

  // output queue
  logic [2:0]                  queue_free;
  logic [1:0]                  queue_alloc_index;
  logic                        alloc_valid;
  logic                        alloc_close;
  logic                        alloc_filled;
  logic                        alloc_eop;
  logic [4:0]                  alloc_bytes;
  logic                        alloc_crc_err;
  logic [127:0]                alloc_data;
  logic                        fill_valid;
  logic [1:0]                  fill_index;
  logic [127:0]                fill_data;
  logic                        patch_valid;
  logic [1:0]                  patch_index;
  logic                        patch_crc_err;

  // events into the registers
  logic                        evt_align_loss;
  logic [LANES-1:0]            evt_decode_err;
  logic [3:0]                  evt_delim_err;
  logic [3:0]                  evt_csym_drop;
  logic [3:0]                  evt_pkt_discard;
  logic                        evt_pkt_err_end;
  logic                        evt_crc32_err;
  logic                        evt_pkt_end;

  // The top's own chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0]  top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // core reset
  unimak_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // lane partitions, west to east; each synchronizes the core reset port on its own
  unimak_lane u_lane_0 (
    .lane_clk(lane_clk[0]),
    .lane_rst_n(lane_rst_n[0]),
    .lane_rxd(lane_rxd[31:0]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[0]),
    .eb_head_align(eb_head_align[0]),
    .cw_valid(cw_valid[0]),
    .cw_data(cw_data[0]),
    .cw_ctrl(cw_ctrl[0]),
    .cw_align(cw_align[0]),
    .cw_csym(cw_csym[0]),
    .cw_csym_err(cw_csym_err[0]),
    .lane_up(lane_up[0]),
    .evt_sync_err(evt_sync_err[0]),
    .evt_lock_loss(evt_lock_loss[0]),
    .evt_seed_err(evt_seed_err[0]),
    .evt_crc24_err(evt_crc24_err[0]),
    .evt_overflow(evt_overflow[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_1 (
    .lane_clk(lane_clk[1]),
    .lane_rst_n(lane_rst_n[1]),
    .lane_rxd(lane_rxd[63:32]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[1]),
    .eb_head_align(eb_head_align[1]),
    .cw_valid(cw_valid[1]),
    .cw_data(cw_data[1]),
    .cw_ctrl(cw_ctrl[1]),
    .cw_align(cw_align[1]),
    .cw_csym(cw_csym[1]),
    .cw_csym_err(cw_csym_err[1]),
    .lane_up(lane_up[1]),
    .evt_sync_err(evt_sync_err[1]),
    .evt_lock_loss(evt_lock_loss[1]),
    .evt_seed_err(evt_seed_err[1]),
    .evt_crc24_err(evt_crc24_err[1]),
    .evt_overflow(evt_overflow[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_2 (
    .lane_clk(lane_clk[2]),
    .lane_rst_n(lane_rst_n[2]),
    .lane_rxd(lane_rxd[95:64]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[2]),
    .eb_head_align(eb_head_align[2]),
    .cw_valid(cw_valid[2]),
    .cw_data(cw_data[2]),
    .cw_ctrl(cw_ctrl[2]),
    .cw_align(cw_align[2]),
    .cw_csym(cw_csym[2]),
    .cw_csym_err(cw_csym_err[2]),
    .lane_up(lane_up[2]),
    .evt_sync_err(evt_sync_err[2]),
    .evt_lock_loss(evt_lock_loss[2]),
    .evt_seed_err(evt_seed_err[2]),
    .evt_crc24_err(evt_crc24_err[2]),
    .evt_overflow(evt_overflow[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_3 (
    .lane_clk(lane_clk[3]),
    .lane_rst_n(lane_rst_n[3]),
    .lane_rxd(lane_rxd[127:96]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[3]),
    .eb_head_align(eb_head_align[3]),
    .cw_valid(cw_valid[3]),
    .cw_data(cw_data[3]),
    .cw_ctrl(cw_ctrl[3]),
    .cw_align(cw_align[3]),
    .cw_csym(cw_csym[3]),
    .cw_csym_err(cw_csym_err[3]),
    .lane_up(lane_up[3]),
    .evt_sync_err(evt_sync_err[3]),
    .evt_lock_loss(evt_lock_loss[3]),
    .evt_seed_err(evt_seed_err[3]),
    .evt_crc24_err(evt_crc24_err[3]),
    .evt_overflow(evt_overflow[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_4 (
    .lane_clk(lane_clk[4]),
    .lane_rst_n(lane_rst_n[4]),
    .lane_rxd(lane_rxd[159:128]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[4]),
    .eb_head_align(eb_head_align[4]),
    .cw_valid(cw_valid[4]),
    .cw_data(cw_data[4]),
    .cw_ctrl(cw_ctrl[4]),
    .cw_align(cw_align[4]),
    .cw_csym(cw_csym[4]),
    .cw_csym_err(cw_csym_err[4]),
    .lane_up(lane_up[4]),
    .evt_sync_err(evt_sync_err[4]),
    .evt_lock_loss(evt_lock_loss[4]),
    .evt_seed_err(evt_seed_err[4]),
    .evt_crc24_err(evt_crc24_err[4]),
    .evt_overflow(evt_overflow[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_5 (
    .lane_clk(lane_clk[5]),
    .lane_rst_n(lane_rst_n[5]),
    .lane_rxd(lane_rxd[191:160]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[5]),
    .eb_head_align(eb_head_align[5]),
    .cw_valid(cw_valid[5]),
    .cw_data(cw_data[5]),
    .cw_ctrl(cw_ctrl[5]),
    .cw_align(cw_align[5]),
    .cw_csym(cw_csym[5]),
    .cw_csym_err(cw_csym_err[5]),
    .lane_up(lane_up[5]),
    .evt_sync_err(evt_sync_err[5]),
    .evt_lock_loss(evt_lock_loss[5]),
    .evt_seed_err(evt_seed_err[5]),
    .evt_crc24_err(evt_crc24_err[5]),
    .evt_overflow(evt_overflow[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_6 (
    .lane_clk(lane_clk[6]),
    .lane_rst_n(lane_rst_n[6]),
    .lane_rxd(lane_rxd[223:192]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[6]),
    .eb_head_align(eb_head_align[6]),
    .cw_valid(cw_valid[6]),
    .cw_data(cw_data[6]),
    .cw_ctrl(cw_ctrl[6]),
    .cw_align(cw_align[6]),
    .cw_csym(cw_csym[6]),
    .cw_csym_err(cw_csym_err[6]),
    .lane_up(lane_up[6]),
    .evt_sync_err(evt_sync_err[6]),
    .evt_lock_loss(evt_lock_loss[6]),
    .evt_seed_err(evt_seed_err[6]),
    .evt_crc24_err(evt_crc24_err[6]),
    .evt_overflow(evt_overflow[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  unimak_lane u_lane_7 (
    .lane_clk(lane_clk[7]),
    .lane_rst_n(lane_rst_n[7]),
    .lane_rxd(lane_rxd[255:224]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail[7]),
    .eb_head_align(eb_head_align[7]),
    .cw_valid(cw_valid[7]),
    .cw_data(cw_data[7]),
    .cw_ctrl(cw_ctrl[7]),
    .cw_align(cw_align[7]),
    .cw_csym(cw_csym[7]),
    .cw_csym_err(cw_csym_err[7]),
    .lane_up(lane_up[7]),
    .evt_sync_err(evt_sync_err[7]),
    .evt_lock_loss(evt_lock_loss[7]),
    .evt_seed_err(evt_seed_err[7]),
    .evt_crc24_err(evt_crc24_err[7]),
    .evt_overflow(evt_overflow[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // lockstep reads and alignment
  unimak_pcs_reader u_reader (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .eb_avail(eb_avail),
    .eb_head_align(eb_head_align),
    .slot_lane_up(slot_lane_up),
    .slot_overflow(slot_overflow),
    .group_mixed(group_mixed),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .group_accept(group_accept),
    .abort(abort),
    .evt_align_loss(evt_align_loss)
  );

  unimak_pcs_slots u_slots (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_ctrl(cw_ctrl),
    .cw_align(cw_align),
    .cw_csym(cw_csym),
    .lane_up(lane_up),
    .evt_overflow(evt_overflow),
    .slot_new(slot_new),
    .slot_codeword(slot_codeword),
    .slot_is_data(slot_is_data),
    .slot_is_sop(slot_is_sop),
    .slot_is_eop(slot_is_eop),
    .slot_is_csym(slot_is_csym),
    .slot_is_bad(slot_is_bad),
    .group_mixed(group_mixed),
    .slot_lane_up(slot_lane_up),
    .slot_overflow(slot_overflow)
  );

  // decode and compaction
  unimak_pcs_decoder u_decoder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .slot_new(slot_new),
    .slot_is_data(slot_is_data),
    .slot_is_sop(slot_is_sop),
    .slot_is_eop(slot_is_eop),
    .slot_is_csym(slot_is_csym),
    .slot_is_bad(slot_is_bad),
    .group_accept(group_accept),
    .abort(abort),
    .group_take(group_take),
    .plan_load(plan_load),
    .plan_start(plan_start),
    .plan_full(plan_full),
    .plan_half(plan_half),
    .plan_zero(plan_zero),
    .plan_error(plan_error),
    .plan_first(plan_first),
    .plan_last(plan_last),
    .plan_low_source(plan_low_source),
    .plan_leftover(plan_leftover),
    .plan_csym(plan_csym),
    .plan_csym_rank(plan_csym_rank),
    .plan_csym_count(plan_csym_count),
    .evt_decode_err(evt_decode_err),
    .evt_delim_err(evt_delim_err)
  );

  unimak_pcs_compactor u_compactor (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .group_take(group_take),
    .slot_codeword(slot_codeword),
    .plan_load(plan_load),
    .plan_full(plan_full),
    .plan_half(plan_half),
    .plan_zero(plan_zero),
    .plan_error(plan_error),
    .plan_first(plan_first),
    .plan_last(plan_last),
    .plan_low_source(plan_low_source),
    .plan_leftover(plan_leftover),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_close(beat_close),
    .beat_half(beat_half),
    .beat_error(beat_error),
    .beat_low(beat_low),
    .beat_high(beat_high),
    .window_lanes(window_lanes),
    .window_even(window_even),
    .window_odd(window_odd)
  );

  unimak_pcs_csym_queue u_csym_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .plan_load(plan_load),
    .plan_start(plan_start),
    .plan_csym(plan_csym),
    .plan_csym_rank(plan_csym_rank),
    .plan_csym_count(plan_csym_count),
    .window_lanes(window_lanes),
    .window_even(window_even),
    .window_odd(window_odd),
    .csym_valid(csym_valid),
    .csym_data(csym_data),
    .evt_csym_drop(evt_csym_drop)
  );

  unimak_pcs_crc32 u_crc32 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_half(beat_half),
    .beat_low(beat_low),
    .beat_high(beat_high),
    .data_crc_bad(data_crc_bad),
    .state_crc_bad(state_crc_bad)
  );

  // packet buffer and output
  unimak_pcs_pkt_buffer u_pkt_buffer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_close(beat_close),
    .beat_half(beat_half),
    .beat_error(beat_error),
    .beat_low(beat_low),
    .beat_high(beat_high),
    .data_crc_bad(data_crc_bad),
    .state_crc_bad(state_crc_bad),
    .queue_free(queue_free),
    .queue_alloc_index(queue_alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_close(alloc_close),
    .alloc_filled(alloc_filled),
    .alloc_eop(alloc_eop),
    .alloc_bytes(alloc_bytes),
    .alloc_crc_err(alloc_crc_err),
    .alloc_data(alloc_data),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .patch_valid(patch_valid),
    .patch_index(patch_index),
    .patch_crc_err(patch_crc_err),
    .evt_pkt_discard(evt_pkt_discard),
    .evt_pkt_err_end(evt_pkt_err_end),
    .evt_crc32_err(evt_crc32_err),
    .evt_pkt_end(evt_pkt_end)
  );

  unimak_pcs_output u_output (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .queue_free(queue_free),
    .queue_alloc_index(queue_alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_close(alloc_close),
    .alloc_filled(alloc_filled),
    .alloc_eop(alloc_eop),
    .alloc_bytes(alloc_bytes),
    .alloc_crc_err(alloc_crc_err),
    .alloc_data(alloc_data),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .patch_valid(patch_valid),
    .patch_index(patch_index),
    .patch_crc_err(patch_crc_err),
    .pkt_valid(pkt_valid),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_bytes(pkt_bytes),
    .pkt_crc_err(pkt_crc_err),
    .pkt_data(pkt_data),
    .pkt_ready(pkt_ready)
  );

  // status, counters and AHB bridge
  unimak_pcs_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_rst_port_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ahb_clk(ahb_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .lane_up(lane_up),
    .head_align(eb_head_align),
    .aligned(rd_aligned),
    .evt_sync_err(evt_sync_err),
    .evt_lock_loss(evt_lock_loss),
    .evt_seed_err(evt_seed_err),
    .evt_crc24_err(evt_crc24_err),
    .evt_overflow(evt_overflow),
    .evt_decode_err(evt_decode_err),
    .evt_align_loss(evt_align_loss),
    .evt_crc32_err(evt_crc32_err),
    .evt_csym_drop(evt_csym_drop),
    .evt_pkt_discard(evt_pkt_discard),
    .evt_pkt_err_end(evt_pkt_err_end),
    .evt_delim_err(evt_delim_err),
    .evt_pkt_end(evt_pkt_end)
  );

endmodule
