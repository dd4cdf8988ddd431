// Side-stream descrambler

module unimak_lane_descrambler
  import unimak_pkg::*;
(
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [66:0] word,
  input  logic        locked,
  output logic        stage_write,
  output logic        stage_ctrl,
  output logic [63:0] stage_payload,
  output logic        seeded,
  output logic        seed_err
);

  logic [57:0]  state;
  logic [63:0]  keystream;
  logic [57:0]  state_next;
  logic [63:0]  raw_payload;
  logic         is_ctrl;
  logic         is_data;
  logic         seed_load;

  // run the keystream 64 bits ahead, k[n] = k[n-39] ^ k[n-58]
  function automatic logic [63:0] run_keystream(input logic [57:0] start);
    logic [121:0] bits;
    bits[57:0] = start;
    for (int n = 58; n < 122; n++) begin
      bits[n] = bits[n-39] ^ bits[n-58];
    end
    return bits[121:58];
  endfunction

  // The state for the next codeword is the last 58 keystream bits.
  assign keystream = run_keystream(state);
  assign state_next = keystream[63:6];

  // undo the inversion, then the scrambling of data payloads
  assign raw_payload = word[66:3] ^ {64{word[2]}};
  assign is_ctrl = word[0] & ~word[1];
  assign is_data = ~is_ctrl;
  assign seed_load = word_valid & locked & is_ctrl & (raw_payload[63:60] == CTYPE_SEED);

  // A codeword with an invalid header is descrambled as data.
  always_ff @(posedge lane_clk) begin
    if (word_valid) begin
      stage_ctrl <= is_ctrl;
      stage_payload <= is_data ? raw_payload ^ keystream : raw_payload;
    end
  end

  // keystream state, seed and seed check
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      state <= '0;
      seeded <= 1'b0;
      seed_err <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_write <= word_valid & locked;
      seeded <= locked & (seeded | seed_load);
      seed_err <= seed_load & seeded & (state_next != raw_payload[57:0]);
      if (seed_load) begin
        state <= raw_payload[57:0];
      end else if (word_valid) begin
        state <= state_next;
      end
    end
  end

endmodule
