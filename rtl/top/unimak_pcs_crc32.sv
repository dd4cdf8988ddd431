// Packet CRC-32 check

module unimak_pcs_crc32
  import unimak_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // beat register
  input  logic        beat_valid,
  input  logic        beat_data,
  input  logic        beat_sop,
  input  logic        beat_half,
  input  logic [63:0] beat_low,
  input  logic [63:0] beat_high,

  // residue checks of the beat in the previous cycle
  output logic        data_crc_bad,
  output logic        state_crc_bad
);

  // Each result bit is the parity of a constant selection of the inputs, so every term
  // below is one balanced XOR tree instead of a bit-serial chain.
  typedef logic [31:0][127:0] message_masks_t;
  typedef logic [31:0][31:0]  state_masks_t;

  // message bits that reach each CRC bit from a zero state, MSB of each byte first
  function automatic message_masks_t message_masks(input int message_bits);
    message_masks_t crc;
    logic [127:0]   feedback;
    crc = '0;
    for (int byte_index = 0; byte_index < message_bits / 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[31];
        feedback[8*byte_index+bit_index] = ~feedback[8*byte_index+bit_index];
        for (int i = 31; i > 0; i--) begin
          crc[i] = crc[i-1] ^ (feedback & {128{CRC32_POLY[i]}});
        end
        crc[0] = feedback & {128{CRC32_POLY[0]}};
      end
    end
    return crc;
  endfunction

  // state bits that reach each CRC bit over a run of zero message bits
  function automatic state_masks_t state_masks(input int message_bits);
    state_masks_t crc;
    logic [31:0]  feedback;
    for (int i = 0; i < 32; i++) begin
      crc[i] = 32'(1) << i;
    end
    for (int step = 0; step < message_bits; step++) begin
      feedback = crc[31];
      for (int i = 31; i > 0; i--) begin
        crc[i] = crc[i-1] ^ (feedback & {32{CRC32_POLY[i]}});
      end
      crc[0] = feedback & {32{CRC32_POLY[0]}};
    end
    return crc;
  endfunction

  function automatic logic [31:0] advance(input logic [31:0] state, input state_masks_t masks);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(state & masks[i]);
    end
    return result;
  endfunction

  localparam message_masks_t MESSAGE = message_masks(128);
  localparam state_masks_t FULL_STATE = state_masks(128);
  localparam state_masks_t HALF_STATE = state_masks(64);

  // the initial state advanced over a first beat, and the residue as each check sees it
  localparam logic [31:0] FULL_START = advance(CRC32_INIT, FULL_STATE);
  localparam logic [31:0] FULL_RESIDUE = CRC32_RESIDUE;
  localparam logic [31:0] HALF_RESIDUE = advance(CRC32_RESIDUE, HALF_STATE);
  localparam logic [31:0] NEXT_RESIDUE = advance(CRC32_RESIDUE, FULL_STATE);

  logic [31:0] message_term;
  logic [31:0] term;
  logic        check_data;
  logic        check_continue;
  logic [31:0] mismatch;
  logic [31:0] full_advanced;
  logic        state_bad;

  // A half beat always ends its packet, so the state is never advanced over one and only
  // its check is needed. Its high half is 0, so the check goes on over 64 zero bits as if
  // the beat were full, and one advanced state serves both beat sizes. The advance is a
  // bijection, so the residue moved the same way gives the same verdict.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      message_term[i] = ^({beat_high, beat_low} & MESSAGE[i]);
    end
  end

  // stage 1: the beat's own term, with the residue and any initial state folded in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data <= 1'b0;
      check_continue <= 1'b0;
    end else begin
      check_data <= beat_valid & beat_data;
      check_continue <= ~beat_sop;
    end
  end

  always_ff @(posedge clk) begin
    term <= message_term ^ (beat_half ? HALF_RESIDUE : FULL_RESIDUE) ^ (FULL_START & {32{beat_sop}});
  end

  // stage 2: advance the packet's state over the beat and check the residue
  assign mismatch = (full_advanced & {32{check_continue}}) ^ term;
  assign data_crc_bad = |mismatch;
  assign state_crc_bad = state_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_advanced <= FULL_START;
      state_bad <= (CRC32_INIT != CRC32_RESIDUE);
    end else if (check_data) begin
      full_advanced <= advance(mismatch, FULL_STATE) ^ NEXT_RESIDUE;
      state_bad <= data_crc_bad;
    end
  end

endmodule
