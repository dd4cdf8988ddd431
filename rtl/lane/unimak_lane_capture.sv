// Lane input capture

module unimak_lane_capture (
  input  logic        lane_clk,
  input  logic [31:0] lane_rxd,
  output logic [31:0] capture_word
);

  // First flop after the pin, kept free of reset logic for the input hold budget
  always_ff @(posedge lane_clk) begin
    capture_word <= lane_rxd;
  end

endmodule
