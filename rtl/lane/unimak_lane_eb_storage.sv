// Elastic buffer storage

module unimak_lane_eb_storage
  import unimak_pkg::*;
(
  input  logic                                    lane_clk,
  input  logic                                    scan_en,
  input  logic [EB_DEPTH-1:0]                     write_select,
  input  logic [EB_ENTRY_BITS-1:0]                write_entry,
  output logic [EB_DEPTH-1:0][EB_ENTRY_BITS-1:0]  entries
);

  // one clock gate per entry, opened by that entry's write
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [EB_ENTRY_BITS-1:0] entry_bits;

    unimak_clock_gate u_gate (
      .clk(lane_clk),
      .enable(write_select[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bits <= write_entry;
    end

    assign entries[i] = entry_bits;
  end

endmodule
