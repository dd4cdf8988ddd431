// Elastic buffer write pointer

module unimak_lane_eb_write
  import unimak_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   rst_n,
  input  logic                   entry_write,
  input  logic [EB_PTR_BITS-1:0] rd_ptr_gray,
  output logic [EB_PTR_BITS-1:0] wr_ptr_gray,
  output logic [EB_DEPTH-1:0]    write_select,
  output logic                   overflow
);

  // The pointers count over 2*EB_DEPTH codes centred on the code space, so the wrap is a one-bit step.
  localparam logic [EB_PTR_BITS-1:0] PTR_FIRST = EB_PTR_BITS'(32 - EB_DEPTH);
  localparam logic [EB_PTR_BITS-1:0] PTR_LAST = EB_PTR_BITS'(31 + EB_DEPTH);
  localparam logic [EB_PTR_BITS-1:0] PTR_HALF = EB_PTR_BITS'(32);

  function automatic logic [EB_PTR_BITS-1:0] ptr_next(input logic [EB_PTR_BITS-1:0] value);
    return (value == PTR_LAST) ? PTR_FIRST : value + 1'b1;
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] to_gray(input logic [EB_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [EB_PTR_BITS-1:0] rd_ptr_sync;
  logic [EB_PTR_BITS-1:0] wr_ptr;
  logic [EB_PTR_BITS-1:0] full_ptr;
  logic [EB_DEPTH-1:0]    wr_onehot;
  logic                   full;
  logic                   write_fire;

  unimak_sync #(
    .WIDTH(EB_PTR_BITS)
  ) u_rd_ptr_sync (
    .clk(lane_clk),
    .async_in(rd_ptr_gray),
    .sync_out(rd_ptr_sync)
  );

  // full when the read pointer is exactly EB_DEPTH behind
  assign full = rd_ptr_sync == to_gray(full_ptr);
  assign write_fire = rst_n & entry_write & ~full;
  assign overflow = rst_n & entry_write & full;
  assign write_select = write_fire ? wr_onehot : '0;

  // advance on every stored entry
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      wr_ptr <= PTR_FIRST;
      full_ptr <= PTR_HALF;
      wr_ptr_gray <= to_gray(PTR_FIRST);
      wr_onehot <= EB_DEPTH'(1);
    end else if (write_fire) begin
      wr_ptr <= ptr_next(wr_ptr);
      full_ptr <= ptr_next(full_ptr);
      wr_ptr_gray <= to_gray(ptr_next(wr_ptr));
      wr_onehot <= {wr_onehot[EB_DEPTH-2:0], wr_onehot[EB_DEPTH-1]};
    end
  end

endmodule
