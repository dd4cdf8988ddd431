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

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
