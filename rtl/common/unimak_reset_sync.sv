// Reset synchronizer

module unimak_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic retime1_n;
  logic retime2_n;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The running logic resets synchronously, so the asynchronous assertion is retimed by two
  // plain flops. Otherwise it could reach some D inputs inside their setup window and not others.
  always_ff @(posedge clk) begin
    retime1_n <= stage2_n;
    retime2_n <= retime1_n;
  end

  // scan and test drive the reset from the port
  assign rst_out_n = test_mode ? rst_in_n : retime2_n;

endmodule
