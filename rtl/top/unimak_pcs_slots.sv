// Lane slot registers

module unimak_pcs_slots
  import unimak_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // partition codeword ports
  input  logic [LANES-1:0]            cw_valid,
  input  logic [LANES-1:0][63:0]      cw_data,
  input  logic [LANES-1:0]            cw_ctrl,
  input  logic [LANES-1:0]            cw_align,
  input  logic [LANES-1:0]            cw_csym,

  // partition status and events
  input  logic [LANES-1:0]            lane_up,
  input  logic [LANES-1:0]            evt_overflow,

  // held group
  output logic [LANES-1:0]            slot_new,
  output logic [LANES-1:0][63:0]      slot_codeword,
  output logic [LANES-1:0]            slot_is_data,
  output logic [LANES-1:0]            slot_is_sop,
  output logic [LANES-1:0]            slot_is_eop,
  output logic [LANES-1:0]            slot_is_csym,
  output logic [LANES-1:0]            slot_is_bad,
  output logic                        group_mixed,

  // status and events, one cycle late
  output logic [LANES-1:0]            slot_lane_up,
  output logic [LANES-1:0]            slot_overflow
);

  logic [LANES-1:0] is_data;
  logic [LANES-1:0] is_sop;
  logic [LANES-1:0] is_eop;
  logic [LANES-1:0] is_csym;
  logic [LANES-1:0] is_align;
  logic [LANES-1:0] is_bad;
  logic [LANES-1:0] align_seen;

  // classify each codeword on its way in
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] kind;
      kind = cw_data[lane][63:60];
      is_data[lane] = ~cw_ctrl[lane];
      is_sop[lane] = cw_ctrl[lane] & (kind == CTYPE_SOP);
      is_eop[lane] = cw_ctrl[lane] & (kind == CTYPE_EOP);
      is_csym[lane] = cw_ctrl[lane] & cw_csym[lane];
      is_align[lane] = cw_ctrl[lane] & cw_align[lane];
      is_bad[lane] = cw_ctrl[lane] & (((kind == CTYPE_ALIGN) & ~cw_align[lane]) | (kind == 4'h3) | (kind == 4'h6) | (kind == 4'h7) | (kind[3:2] == 2'b10));
    end
  end

  // hold each lane's codeword until the next group, one clock gate per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        slot_clk;
    logic [63:0] codeword;
    logic [4:0]  kind_flags;

    unimak_clock_gate u_gate (
      .clk(clk),
      .enable(cw_valid[lane]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      codeword <= cw_data[lane];
      kind_flags <= {is_bad[lane], is_csym[lane], is_eop[lane], is_sop[lane], is_data[lane]};
    end

    assign slot_codeword[lane] = codeword;
    assign slot_is_data[lane] = kind_flags[0];
    assign slot_is_sop[lane] = kind_flags[1];
    assign slot_is_eop[lane] = kind_flags[2];
    assign slot_is_csym[lane] = kind_flags[3];
    assign slot_is_bad[lane] = kind_flags[4];
  end

  // mark the cycle in which a group arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_new <= '0;
    end else begin
      slot_new <= cw_valid;
    end
  end

  // some but not all lanes of the group hold ALIGN
  assign align_seen = cw_valid & is_align;

  // The reader needs the flag in the group's first cycle, so it is taken from the partition
  // ports a cycle ahead instead of from the lane slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mixed <= 1'b0;
    end else begin
      group_mixed <= |align_seen & ~&align_seen;
    end
  end

  // Status and events are registered above their partition, because the reader sits at the centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_lane_up <= '0;
      slot_overflow <= '0;
    end else begin
      slot_lane_up <= lane_up;
      slot_overflow <= evt_overflow;
    end
  end

endmodule
