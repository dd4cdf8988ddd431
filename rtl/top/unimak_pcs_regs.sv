// Register block

module unimak_pcs_regs
  import unimak_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_port_n,
  // The block has no clock gate, so scan_en is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        ahb_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Writes clear counters whatever the data, so the write data is never stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic [7:0]  lane_up,
  input  logic [7:0]  head_align,
  input  logic        aligned,
  input  logic [7:0]  evt_sync_err,
  input  logic [7:0]  evt_lock_loss,
  input  logic [7:0]  evt_seed_err,
  input  logic [7:0]  evt_crc24_err,
  input  logic [7:0]  evt_overflow,
  input  logic [7:0]  evt_decode_err,
  input  logic        evt_align_loss,
  input  logic        evt_crc32_err,
  input  logic [3:0]  evt_csym_drop,
  input  logic [3:0]  evt_pkt_discard,
  input  logic        evt_pkt_err_end,
  input  logic [3:0]  evt_delim_err,
  input  logic        evt_pkt_end
);

  logic        request_level;
  logic [9:0]  held_addr;
  logic        held_write;
  logic        ack_level;
  logic [31:0] held_rdata;

  // bridge, ahb_clk
  unimak_pcs_ahb u_ahb (
    .ahb_clk(ahb_clk),
    .ahb_hresetn(ahb_hresetn),
    .core_rst_port_n(core_rst_port_n),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request_level(request_level),
    .held_addr(held_addr),
    .held_write(held_write),
    .ack_level(ack_level),
    .held_rdata(held_rdata)
  );

  // registers, core_clk
  unimak_pcs_counters u_counters (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .request_level(request_level),
    .held_addr(held_addr),
    .held_write(held_write),
    .ack_level(ack_level),
    .held_rdata(held_rdata),
    .lane_up(lane_up),
    .head_align(head_align),
    .aligned(aligned),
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
