// Lane partition reset X-propagation bench

`timescale 1ns/1ps

module unimak_lane_xprop_tb;
  import unimak_pkg::*;

  localparam real CORE_HALF_NS = 0.47059;
  localparam real LANE_HALF_NS = 1.55135;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 600;

  logic                        lane_clk = 1'b0;
  logic                        lane_rst_n = 1'b0;
  logic [31:0]                 lane_rxd = '0;
  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic                        rd_en = 1'b0;
  logic                        rd_aligned = 1'b0;
  logic                        eb_avail;
  logic                        eb_head_align;
  logic                        cw_valid;
  logic [63:0]                 cw_data;
  logic                        cw_ctrl;
  logic                        cw_align;
  logic                        cw_csym;
  logic                        cw_csym_err;
  logic                        lane_up;
  logic                        evt_sync_err;
  logic                        evt_lock_loss;
  logic                        evt_seed_err;
  logic                        evt_crc24_err;
  logic                        evt_overflow;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  logic [11:0]                 control;
  logic [11:0]                 reported = '0;
  int                          unknown = 0;
  bit                          checking = 1'b0;

  unimak_lane dut (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_rxd(lane_rxd),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_en(rd_en),
    .rd_aligned(rd_aligned),
    .eb_avail(eb_avail),
    .eb_head_align(eb_head_align),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_ctrl(cw_ctrl),
    .cw_align(cw_align),
    .cw_csym(cw_csym),
    .cw_csym_err(cw_csym_err),
    .lane_up(lane_up),
    .evt_sync_err(evt_sync_err),
    .evt_lock_loss(evt_lock_loss),
    .evt_seed_err(evt_seed_err),
    .evt_crc24_err(evt_crc24_err),
    .evt_overflow(evt_overflow),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  always #(LANE_HALF_NS) lane_clk = ~lane_clk;
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // known but changing inputs
  always @(posedge lane_clk) begin
    lane_rxd <= $urandom;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      rd_en <= $urandom_range(0, 3) == 0;
      rd_aligned <= $urandom_range(0, 7) != 0;
    end
  end

  // check the control outputs in the middle of each core cycle
  assign control = {cw_valid, eb_avail, eb_head_align, lane_up, evt_sync_err, evt_lock_loss,
                    evt_seed_err, evt_crc24_err, evt_overflow, 3'b000};

  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < 12; i++) begin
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
      11: return "cw_valid";
      10: return "eb_avail";
      9: return "eb_head_align";
      8: return "lane_up";
      7: return "evt_sync_err";
      6: return "evt_lock_loss";
      5: return "evt_seed_err";
      4: return "evt_crc24_err";
      3: return "evt_overflow";
      default: return "none";
    endcase
  endfunction

  // apply and release both resets, then watch
  initial begin
    repeat (RESET_CYCLES) @(posedge lane_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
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
