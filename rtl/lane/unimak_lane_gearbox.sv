// 32 to 67 bit gearbox

module unimak_lane_gearbox (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [31:0] capture_word,
  input  logic        slip,
  output logic        word_valid,
  output logic [66:0] word
);

  logic [66:0] residue;
  logic [6:0]  residue_count;
  logic        slip_pending;

  logic [98:0] combined;
  logic [6:0]  fill_count;
  logic        take_slip;
  logic        emit;

  // append the captured word behind the held bits
  always_comb begin
    for (int j = 0; j < 99; j++) begin
      if (j < 67 && j < int'(residue_count)) begin
        combined[j] = residue[j];
      end else if (j >= int'(residue_count) && j < int'(residue_count) + 32) begin
        combined[j] = capture_word[j - int'(residue_count)];
      end else begin
        combined[j] = 1'b0;
      end
    end
  end

  // A slip skips the oldest held bit, so the next codeword needs 68 bits.
  assign fill_count = residue_count + 7'd32;
  assign take_slip = slip_pending | slip;
  assign emit = take_slip ? (fill_count >= 7'd68) : (fill_count >= 7'd67);

  // emit a codeword once enough bits are held
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      residue_count <= '0;
      slip_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
      slip_pending <= take_slip & ~emit;
      if (emit) begin
        residue_count <= take_slip ? fill_count - 7'd68 : fill_count - 7'd67;
      end else begin
        residue_count <= fill_count;
      end
    end
  end

  // move the data bits
  always_ff @(posedge lane_clk) begin
    if (emit) begin
      word <= take_slip ? combined[67:1] : combined[66:0];
      residue <= take_slip ? {36'd0, combined[98:68]} : {35'd0, combined[98:67]};
    end else begin
      residue <= combined[66:0];
    end
  end

endmodule
