// Unimak-PCS shared parameters

package unimak_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int EB_DEPTH = 28;
  localparam int EB_PTR_BITS = 6;
  localparam int EB_ENTRY_BITS = 68;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // control codeword types, payload[63:60]
  localparam logic [3:0] CTYPE_IDLE = 4'h0;
  localparam logic [3:0] CTYPE_SEED = 4'h1;
  localparam logic [3:0] CTYPE_ALIGN = 4'h2;
  localparam logic [3:0] CTYPE_SOP = 4'h4;
  localparam logic [3:0] CTYPE_EOP = 4'h5;

  // alignment codeword, matched whole
  localparam logic [63:0] ALIGN_WORD = 64'h26A3_5C9E_17B4_D082;

  // CRC definitions
  localparam logic [23:0] CRC24_POLY = 24'h5D6DCB;
  localparam logic [23:0] CRC24_INIT = 24'hFFFFFF;
  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hC704DD7B;

  // block lock
  localparam int LOCK_GOOD_HEADERS = 64;
  localparam int LOCK_WINDOW = 64;
  localparam int LOCK_BAD_LIMIT = 16;

endpackage
