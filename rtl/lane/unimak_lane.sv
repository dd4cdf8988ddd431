// Lane partition

module unimak_lane
  import unimak_pkg::*;
(
  // SerDes side, south edge
  input  logic                        lane_clk,
  input  logic                        lane_rst_n,
  input  logic [31:0]                 lane_rxd,

  // core side, north edge
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        rd_en,
  input  logic                        rd_aligned,
  output logic                        eb_avail,
  output logic                        eb_head_align,
  output logic                        cw_valid,
  output logic [63:0]                 cw_data,
  output logic                        cw_ctrl,
  output logic                        cw_align,
  output logic                        cw_csym,
  output logic                        cw_csym_err,
  output logic                        lane_up,
  output logic                        evt_sync_err,
  output logic                        evt_lock_loss,
  output logic                        evt_seed_err,
  output logic                        evt_crc24_err,
  output logic                        evt_overflow,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic                                   lane_reset_n;
  logic                                   core_reset_lane_n;
  logic                                   core_reset_n;
  logic                                   lane_reset_core_n;
  logic                                   write_rst_n;
  logic                                   read_rst_n;

  logic [31:0]                            capture_word;
  logic                                   word_valid;
  logic [66:0]                            word;
  logic                                   locked;
  logic                                   slip;
  logic                                   sync_err;
  logic                                   lock_loss;
  logic                                   stage_write;
  logic                                   stage_ctrl;
  logic [63:0]                            stage_payload;
  logic                                   seeded;
  logic                                   seed_err;
  logic                                   entry_write;
  logic [EB_ENTRY_BITS-1:0]               entry;
  logic                                   crc24_err;
  logic [EB_PTR_BITS-1:0]                 wr_ptr_gray;
  logic [EB_PTR_BITS-1:0]                 rd_ptr_gray;
  logic [EB_DEPTH-1:0]                    write_select;
  logic                                   overflow;
  logic [EB_DEPTH-1:0][EB_ENTRY_BITS-1:0] entries;

  // resets, each port into both domains
  unimak_reset_sync u_lane_reset_sync (
    .clk(lane_clk),
    .rst_in_n(lane_rst_n),
    .test_mode(test_mode),
    .rst_out_n(lane_reset_n)
  );

  unimak_reset_sync u_core_reset_lane_sync (
    .clk(lane_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_lane_n)
  );

  unimak_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  unimak_reset_sync u_lane_reset_core_sync (
    .clk(core_clk),
    .rst_in_n(lane_rst_n),
    .test_mode(test_mode),
    .rst_out_n(lane_reset_core_n)
  );

  // Either reset empties the buffer, so both pointers return to their first code together.
  assign write_rst_n = lane_reset_n & core_reset_lane_n;
  assign read_rst_n = core_reset_n & lane_reset_core_n;

  // lane clock pipeline
  unimak_lane_capture u_capture (
    .lane_clk(lane_clk),
    .lane_rxd(lane_rxd),
    .capture_word(capture_word)
  );

  unimak_lane_gearbox u_gearbox (
    .lane_clk(lane_clk),
    .rst_n(lane_reset_n),
    .capture_word(capture_word),
    .slip(slip),
    .word_valid(word_valid),
    .word(word)
  );

  unimak_lane_block_lock u_block_lock (
    .lane_clk(lane_clk),
    .rst_n(lane_reset_n),
    .word_valid(word_valid),
    .header(word[1:0]),
    .locked(locked),
    .slip(slip),
    .sync_err(sync_err),
    .lock_loss(lock_loss)
  );

  unimak_lane_descrambler u_descrambler (
    .lane_clk(lane_clk),
    .rst_n(lane_reset_n),
    .word_valid(word_valid),
    .word(word),
    .locked(locked),
    .stage_write(stage_write),
    .stage_ctrl(stage_ctrl),
    .stage_payload(stage_payload),
    .seeded(seeded),
    .seed_err(seed_err)
  );

  unimak_lane_classify u_classify (
    .lane_clk(lane_clk),
    .rst_n(lane_reset_n),
    .stage_write(stage_write),
    .stage_ctrl(stage_ctrl),
    .stage_payload(stage_payload),
    .entry_write(entry_write),
    .entry(entry),
    .crc24_err(crc24_err)
  );

  // elastic buffer
  unimak_lane_eb_write u_eb_write (
    .lane_clk(lane_clk),
    .rst_n(write_rst_n),
    .entry_write(entry_write),
    .rd_ptr_gray(rd_ptr_gray),
    .wr_ptr_gray(wr_ptr_gray),
    .write_select(write_select),
    .overflow(overflow)
  );

  unimak_lane_eb_storage u_eb_storage (
    .lane_clk(lane_clk),
    .scan_en(scan_en),
    .write_select(write_select),
    .write_entry(entry),
    .entries(entries)
  );

  unimak_lane_eb_read u_eb_read (
    .core_clk(core_clk),
    .rst_n(read_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .wr_ptr_gray(wr_ptr_gray),
    .entries(entries),
    .gap_seen(evt_overflow | evt_lock_loss),
    .rd_ptr_gray(rd_ptr_gray),
    .eb_avail(eb_avail),
    .eb_head_align(eb_head_align),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_ctrl(cw_ctrl),
    .cw_align(cw_align),
    .cw_csym(cw_csym),
    .cw_csym_err(cw_csym_err)
  );

  // events and status into the core
  unimak_lane_events u_events (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_reset_n),
    .sync_err(sync_err),
    .lock_loss(lock_loss),
    .seed_err(seed_err),
    .crc24_err(crc24_err),
    .overflow(overflow),
    .lane_ready(seeded),
    .core_clk(core_clk),
    .count_rst_n(read_rst_n),
    .lane_up(lane_up),
    .evt_sync_err(evt_sync_err),
    .evt_lock_loss(evt_lock_loss),
    .evt_seed_err(evt_seed_err),
    .evt_crc24_err(evt_crc24_err),
    .evt_overflow(evt_overflow)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
