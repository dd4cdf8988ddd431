// Top-level reset X-propagation bench

`timescale 1ns/1ps

module unimak_pcs_xprop_tb;
  import unimak_pkg::*;

  localparam real CORE_HALF_NS = 0.47059;
  localparam real LANE_HALF_NS = 1.55135;
  localparam real AHB_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 600;

  logic [7:0]             lane_clk = '0;
  logic [7:0]             lane_rst_n = '0;
  logic [255:0]           lane_rxd = '0;
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   pkt_valid;
  logic                   pkt_sop;
  logic                   pkt_eop;
  logic [4:0]             pkt_bytes;
  logic                   pkt_crc_err;
  logic [127:0]           pkt_data;
  logic                   pkt_ready = 1'b1;
  logic                   csym_valid;
  logic [63:0]            csym_data;
  logic                   ahb_clk = 1'b0;
  logic                   ahb_hresetn = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [6:0]             control;
  logic [6:0]             reported = '0;
  int                     unknown = 0;
  bit                     checking = 1'b0;

  unimak_pcs dut (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_rxd(lane_rxd),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_valid(pkt_valid),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_bytes(pkt_bytes),
    .pkt_crc_err(pkt_crc_err),
    .pkt_data(pkt_data),
    .pkt_ready(pkt_ready),
    .csym_valid(csym_valid),
    .csym_data(csym_data),
    .ahb_clk(ahb_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks, each lane slightly apart
  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    always #(LANE_HALF_NS + 0.0002 * k) lane_clk[k] = ~lane_clk[k];

    always @(posedge lane_clk[k]) begin
      lane_rxd[32 * k +: 32] <= $urandom;
    end
  end

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(AHB_HALF_NS) ahb_clk = ~ahb_clk;

  // known but changing fabric back-pressure
  always @(posedge core_clk) begin
    pkt_ready <= $urandom_range(0, 3) != 0;
  end

  // a read every few AHB cycles, from the ID, status and lane registers
  always @(posedge ahb_clk) begin
    if (ahb_hresetn && ahb_hreadyout) begin
      if (ahb_htrans == 2'b10) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end else if ($urandom_range(0, 7) == 0) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= $urandom_range(0, 1) ? 12'h000 : 12'h104;
      end
    end
  end

  // check the control outputs in the middle of each core cycle
  assign control = {pkt_valid, pkt_sop, pkt_eop, pkt_crc_err, csym_valid, ahb_hreadyout, ahb_hresp};

  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < 7; i++) begin
        if ($isunknown(control[i]) && !reported[i]) begin
          reported[i] = 1'b1;
          unknown++;
          $display("XPROP unknown %s at %0t ps", name(i), $time);
        end
      end
    end
  end

  function automatic string name(input int index);
    case (index)
      6: return "pkt_valid";
      5: return "pkt_sop";
      4: return "pkt_eop";
      3: return "pkt_crc_err";
      2: return "csym_valid";
      1: return "ahb_hreadyout";
      0: return "ahb_hresp";
      default: return "none";
    endcase
  endfunction

  // apply and release every reset, then watch
  initial begin
    repeat (RESET_CYCLES) @(posedge lane_clk[0]);
    @(posedge ahb_clk);
    ahb_hresetn <= 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    $display("XPROP resets released at %0t ps", $time);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (unknown == 0) begin
      $display("XPROP PASS: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d control outputs unknown after reset", unknown);
    end
    $finish;
  end

endmodule
