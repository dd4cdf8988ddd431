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

  logic [4:0]  low_sum;
  logic [11:0] high_sum;
  logic        overflow;

  // Add in the low four bits and carry once into the rest, so the increment meets only a short
  // chain. An increment is at most four bits wide.
  assign low_sum = {1'b0, count[3:0]} + 5'(increment);
  assign high_sum = count[15:4] + {11'd0, low_sum[4]};
  assign overflow = low_sum[4] & (&count[15:4]);

  // A clear keeps the events of its own cycle, so no event is lost to a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(16 - INCREMENT_BITS){1'b0}}, increment};
    end else if (SATURATE && overflow) begin
      count <= 16'hFFFF;
    end else begin
      count <= {high_sum, low_sum[3:0]};
    end
  end

endmodule
