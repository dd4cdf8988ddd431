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

endmodule
