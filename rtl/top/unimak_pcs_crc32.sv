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

  // one message bit, MSB of each byte first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic message_bit);
    logic feedback;
    feedback = crc[31] ^ message_bit;
    return {crc[30:0], 1'b0} ^ (CRC32_POLY & {32{feedback}});
  endfunction

  function automatic logic [31:0] message_term_64(input logic [63:0] message);
    logic [31:0] crc;
    crc = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = crc_step(crc, message[8*byte_index+bit_index]);
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] message_term_128(input logic [127:0] message);
    logic [31:0] crc;
    crc = '0;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = crc_step(crc, message[8*byte_index+bit_index]);
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] state_term(input logic [31:0] state, input int message_bits);
    logic [31:0] crc;
    crc = state;
    for (int bit_index = 0; bit_index < message_bits; bit_index++) begin
      crc = crc_step(crc, 1'b0);
    end
    return crc;
  endfunction

  logic [31:0] term;
  logic        check_data;
  logic        check_sop;
  logic        check_half;
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] crc_after;

  // stage 1: the beat's own term, since the CRC is linear in state and message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data <= 1'b0;
      check_sop <= 1'b0;
      check_half <= 1'b0;
    end else begin
      check_data <= beat_valid & beat_data;
      check_sop <= beat_sop;
      check_half <= beat_half;
    end
  end

  always_ff @(posedge clk) begin
    term <= beat_half ? message_term_64(beat_low) : message_term_128({beat_high, beat_low});
  end

  // stage 2: advance the packet's state over the beat and check the residue
  assign crc_start = check_sop ? CRC32_INIT : crc_state;
  assign crc_after = (check_half ? state_term(crc_start, 64) : state_term(crc_start, 128)) ^ term;
  assign data_crc_bad = (crc_after != CRC32_RESIDUE);
  assign state_crc_bad = (crc_state != CRC32_RESIDUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= CRC32_INIT;
    end else if (check_data) begin
      crc_state <= crc_after;
    end
  end

endmodule
