// Lane input capture

module unimak_lane_capture (
  input  logic        lane_clk,
  input  logic [31:0] lane_rxd,
  output logic [31:0] capture_word
);

  // sample the SerDes word
  always_ff @(posedge lane_clk) begin
    capture_word <= lane_rxd;
  end

endmodule
