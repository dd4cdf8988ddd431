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

  logic write_clk;
  logic read_clk;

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
    .rdata_out(read_data)
  );

endmodule
