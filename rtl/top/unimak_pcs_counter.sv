// Event counter

module unimak_pcs_counter #(
  parameter int INCREMENT_BITS = 1,
  parameter bit SATURATE = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [15:0]               count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17 - INCREMENT_BITS){1'b0}}, increment};

  // A clear keeps the events of its own cycle, so no event is lost to a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(16 - INCREMENT_BITS){1'b0}}, increment};
    end else if (SATURATE && sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
