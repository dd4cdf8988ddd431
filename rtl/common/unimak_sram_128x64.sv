// Two-port 128x64 register file

module unimak_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic        read_taken;
  logic [63:0] macro_data;

  // The macro's Liberty charges every clock edge, so each port's clock runs only when it is used.
  unimak_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_en),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  unimak_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_en),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .wen_in(write_en),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_en),
    .raddr_in(read_addr),
    .rdata_out(macro_data)
  );

  // The data leave the wrapper only in the cycle after a read, so the bank multiplexer is a plain
  // OR. The register sits beside the macro and keeps the select off the long wires to the centre.
  // It is kept apart from its twin in the other half of the bank, which has the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    read_taken <= read_en;
  end

  assign read_data = macro_data & {64{read_taken}};

endmodule
