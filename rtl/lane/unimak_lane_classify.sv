// Codeword classification and CRC-24 check

module unimak_lane_classify
  import unimak_pkg::*;
(
  input  logic                     lane_clk,
  input  logic                     rst_n,
  input  logic                     stage_write,
  input  logic                     stage_ctrl,
  input  logic [63:0]              stage_payload,
  output logic                     entry_write,
  output logic [EB_ENTRY_BITS-1:0] entry,
  output logic                     crc24_err
);

  // CRC-24 of the 40 message bits, message bit 39 (payload bit 63) first
  function automatic logic [23:0] crc24_serial(input logic [39:0] message, input logic [23:0] start);
    logic [23:0] remainder;
    logic        feedback;
    remainder = start;
    for (int i = 39; i >= 0; i--) begin
      feedback = remainder[23] ^ message[i];
      remainder = {remainder[22:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ CRC24_POLY;
      end
    end
    return remainder;
  endfunction

  // fold the serial CRC into one XOR mask per remainder bit
  function automatic logic [39:0] crc24_taps(input logic [4:0] remainder_bit);
    logic [39:0] taps;
    logic [23:0] column;
    for (int k = 0; k < 40; k++) begin
      column = crc24_serial(40'(1) << k, 24'd0);
      taps[k] = column[remainder_bit];
    end
    return taps;
  endfunction

  localparam logic [23:0] CRC24_START = crc24_serial(40'd0, CRC24_INIT);

  logic [23:0] crc;
  logic        is_symbol;
  logic        crc_good;
  logic        is_align;

  for (genvar j = 0; j < 24; j++) begin : g_crc
    localparam logic [39:0] TAPS = crc24_taps(5'(j));
    assign crc[j] = CRC24_START[j] ^ (^(stage_payload[63:24] & TAPS));
  end

  assign crc_good = crc == stage_payload[23:0];
  assign is_symbol = stage_ctrl & (stage_payload[63:62] == 2'b11);
  assign is_align = stage_ctrl & (stage_payload == ALIGN_WORD);

  // entry is {csym_err, csym, align, ctrl, payload}
  always_ff @(posedge lane_clk) begin
    if (stage_write) begin
      entry <= {is_symbol & ~crc_good, is_symbol & crc_good, is_align, stage_ctrl, stage_payload};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      crc24_err <= 1'b0;
    end else begin
      entry_write <= stage_write;
      crc24_err <= stage_write & is_symbol & ~crc_good;
    end
  end

endmodule
