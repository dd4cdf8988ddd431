// Lane events and status into the core

module unimak_lane_events (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic sync_err,
  input  logic lock_loss,
  input  logic seed_err,
  input  logic crc24_err,
  input  logic overflow,
  input  logic lane_ready,
  input  logic core_clk,
  input  logic count_rst_n,
  output logic lane_up,
  output logic evt_sync_err,
  output logic evt_lock_loss,
  output logic evt_seed_err,
  output logic evt_crc24_err,
  output logic evt_overflow
);

  logic [4:0] event_toggle;
  logic [4:0] toggle_sync;
  logic [4:0] toggle_delay1;
  logic [4:0] toggle_delay2;
  logic [4:0] toggle_history;
  logic [4:0] toggle_change;
  logic       ready_sync;

  // flip one toggle per event
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {overflow, crc24_err, seed_err, lock_loss, sync_err};
    end
  end

  unimak_sync #(
    .WIDTH(5)
  ) u_event_sync (
    .clk(core_clk),
    .async_in(event_toggle),
    .sync_out(toggle_sync)
  );

  unimak_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(core_clk),
    .async_in(lane_ready),
    .sync_out(ready_sync)
  );

  // The two extra stages and the history are never reset. Either side's reset reaches the core
  // before a toggle that it changed, and the history follows the toggle while nothing is counted.
  always_ff @(posedge core_clk) begin
    toggle_delay1 <= toggle_sync;
    toggle_delay2 <= toggle_delay1;
    toggle_history <= toggle_delay2;
  end

  assign toggle_change = toggle_delay2 ^ toggle_history;

  // one-cycle event pulses and lane status
  always_ff @(posedge core_clk) begin
    if (!count_rst_n) begin
      evt_sync_err <= 1'b0;
      evt_lock_loss <= 1'b0;
      evt_seed_err <= 1'b0;
      evt_crc24_err <= 1'b0;
      evt_overflow <= 1'b0;
      lane_up <= 1'b0;
    end else begin
      evt_sync_err <= toggle_change[0];
      evt_lock_loss <= toggle_change[1];
      evt_seed_err <= toggle_change[2];
      evt_crc24_err <= toggle_change[3];
      evt_overflow <= toggle_change[4];
      lane_up <= ready_sync;
    end
  end

endmodule
