// Status and error counter registers

module unimak_pcs_counters
  import unimak_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // access from the AHB bridge
  input  logic        request_level,
  input  logic [9:0]  held_addr,
  input  logic        held_write,
  output logic        ack_level,
  output logic [31:0] held_rdata,

  // status levels
  input  logic [7:0]  lane_up,
  input  logic [7:0]  head_align,
  input  logic        aligned,

  // lane events
  input  logic [7:0]  evt_sync_err,
  input  logic [7:0]  evt_lock_loss,
  input  logic [7:0]  evt_seed_err,
  input  logic [7:0]  evt_crc24_err,
  input  logic [7:0]  evt_overflow,
  input  logic [7:0]  evt_decode_err,

  // port events and counts
  input  logic        evt_align_loss,
  input  logic        evt_crc32_err,
  input  logic [3:0]  evt_csym_drop,
  input  logic [3:0]  evt_pkt_discard,
  input  logic        evt_pkt_err_end,
  input  logic [3:0]  evt_delim_err,
  input  logic        evt_pkt_end
);

  // register map, in word addresses (byte address bits 11:2)
  localparam logic [31:0] ID_VALUE = 32'h554D_0100;
  localparam int GLOBAL_COUNTERS = 7;
  localparam int GLOBAL_FIRST_COUNTER = 4;
  localparam int PKT_COUNT_INDEX = 6;
  localparam int LANE_COUNTERS = 6;
  localparam int LANE_WORDS = 8;
  localparam logic [3:0] LANE_BLOCK = 4'h1;
  localparam int LANE_GROUPS = 2;
  localparam int GROUP_LANES = LANES / LANE_GROUPS;

  logic [LANES-1:0] lane_up_q;
  logic [LANES-1:0] head_align_q;
  logic             aligned_q;
  logic [LANES-1:0] sync_err_q;
  logic [LANES-1:0] lock_loss_q;
  logic [LANES-1:0] seed_err_q;
  logic [LANES-1:0] crc24_err_q;
  logic [LANES-1:0] overflow_q;
  logic [LANES-1:0] decode_err_q;
  logic             align_loss_q;
  logic             crc32_err_q;
  logic [3:0]       csym_drop_q;
  logic [3:0]       pkt_discard_q;
  logic             pkt_err_end_q;
  logic [3:0]       delim_err_q;
  logic             pkt_end_q;

  // counters, lane k counter j at index LANE_COUNTERS * k + j
  logic [3:0]                     global_increment [GLOBAL_COUNTERS];
  logic [GLOBAL_COUNTERS-1:0]     global_clear;
  logic [GLOBAL_COUNTERS-1:0]     global_clear_next;
  logic [15:0]                    global_count [GLOBAL_COUNTERS];
  logic [LANES*LANE_COUNTERS-1:0] lane_increment;
  logic [LANES*LANE_COUNTERS-1:0] lane_clear;
  logic [LANES*LANE_COUNTERS-1:0] lane_clear_next;
  logic [15:0]                    lane_count [LANES*LANE_COUNTERS];

  // access pipeline
  logic        request_sync;
  logic        access_start;
  logic        access_valid;
  logic        select_valid;
  logic [9:0]  access_addr;
  logic        access_write;
  logic        global_region;
  logic        lane_region;
  logic [2:0]  lane_index;
  logic [2:0]  lane_offset;
  logic [3:0]  global_offset;
  logic [15:0] global_register [16];
  logic [15:0] lane_register [LANES*LANE_WORDS];
  logic [15:0] global_word;
  logic [15:0] group_word [LANE_GROUPS];
  logic [15:0] global_read;
  logic [15:0] group_read [LANE_GROUPS];
  logic        read_id;
  logic        read_global;
  logic        read_lane;
  logic        read_upper_group;
  logic [31:0] read_data;

  // register the datapath inputs
  always_ff @(posedge core_clk) begin
    lane_up_q <= lane_up;
    head_align_q <= head_align;
    aligned_q <= aligned;
    sync_err_q <= evt_sync_err;
    lock_loss_q <= evt_lock_loss;
    seed_err_q <= evt_seed_err;
    crc24_err_q <= evt_crc24_err;
    overflow_q <= evt_overflow;
    decode_err_q <= evt_decode_err;
    align_loss_q <= evt_align_loss;
    crc32_err_q <= evt_crc32_err;
    csym_drop_q <= evt_csym_drop;
    pkt_discard_q <= evt_pkt_discard;
    pkt_err_end_q <= evt_pkt_err_end;
    delim_err_q <= evt_delim_err;
    pkt_end_q <= evt_pkt_end;
  end

  // port counters, 0x010 to 0x028
  assign global_increment[0] = {3'b000, align_loss_q};
  assign global_increment[1] = {3'b000, crc32_err_q};
  assign global_increment[2] = csym_drop_q;
  assign global_increment[3] = pkt_discard_q;
  assign global_increment[4] = {3'b000, pkt_err_end_q};
  assign global_increment[5] = delim_err_q;
  assign global_increment[6] = {3'b000, pkt_end_q};

  // PKT_COUNT holds the low 16 bits of the packet count, so it wraps instead of saturating.
  for (genvar i = 0; i < GLOBAL_COUNTERS; i++) begin : g_global
    unimak_pcs_counter #(
      .INCREMENT_BITS(4),
      .SATURATE(i != PKT_COUNT_INDEX)
    ) u_counter (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .clear(global_clear[i]),
      .increment(global_increment[i]),
      .count(global_count[i])
    );
  end

  // lane counters, offsets 0x04 to 0x18 of each lane block
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_increment[LANE_COUNTERS*k+0] = sync_err_q[k];
    assign lane_increment[LANE_COUNTERS*k+1] = lock_loss_q[k];
    assign lane_increment[LANE_COUNTERS*k+2] = seed_err_q[k];
    assign lane_increment[LANE_COUNTERS*k+3] = crc24_err_q[k];
    assign lane_increment[LANE_COUNTERS*k+4] = overflow_q[k] & aligned_q;
    assign lane_increment[LANE_COUNTERS*k+5] = decode_err_q[k];

    for (genvar j = 0; j < LANE_COUNTERS; j++) begin : g_counter
      unimak_pcs_counter u_counter (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(lane_clear[LANE_COUNTERS*k+j]),
        .increment(lane_increment[LANE_COUNTERS*k+j]),
        .count(lane_count[LANE_COUNTERS*k+j])
      );
    end
  end

  // synchronize the request
  unimak_sync u_request_sync (
    .clk(core_clk),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  assign access_start = request_sync & ~ack_level & ~access_valid & ~select_valid;

  // capture the held address, which is stable while the request is high
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_addr <= held_addr;
      access_write <= held_write;
    end
  end

  // decode the address
  assign global_region = access_addr[9:4] == 6'd0;
  assign lane_region = access_addr[9:6] == LANE_BLOCK;
  assign lane_index = access_addr[5:3];
  assign lane_offset = access_addr[2:0];
  assign global_offset = access_addr[3:0];

  // arrange the registers by address
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      global_register[w] = '0;
    end
    global_register[1] = {7'd0, aligned_q, lane_up_q};
    for (int i = 0; i < GLOBAL_COUNTERS; i++) begin
      global_register[GLOBAL_FIRST_COUNTER+i] = global_count[i];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_register[LANE_WORDS*k] = {14'd0, head_align_q[k], lane_up_q[k]};
      for (int j = 0; j < LANE_COUNTERS; j++) begin
        lane_register[LANE_WORDS*k+j+1] = lane_count[LANE_COUNTERS*k+j];
      end
      lane_register[LANE_WORDS*k+7] = '0;
    end
  end

  // select within the port block and within each group of four lane blocks
  always_comb begin
    global_word = global_register[global_offset];
    for (int g = 0; g < LANE_GROUPS; g++) begin
      group_word[g] = lane_register[LANE_WORDS*(GROUP_LANES*g+int'(lane_index[1:0]))+int'(lane_offset)];
    end
  end

  // decode the counter clears
  always_comb begin
    for (int i = 0; i < GLOBAL_COUNTERS; i++) begin
      global_clear_next[i] = access_valid & access_write & global_region & (global_offset == 4'(GLOBAL_FIRST_COUNTER + i));
    end
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANE_COUNTERS; j++) begin
        lane_clear_next[LANE_COUNTERS*k+j] = access_valid & access_write & lane_region & (lane_index == 3'(k)) & (lane_offset == 3'(j + 1));
      end
    end
  end

  // Clears need no reset because they follow access_valid, which is reset, and the
  // counters themselves are reset for as long as the core reset lasts.
  always_ff @(posedge core_clk) begin
    global_clear <= global_clear_next;
    lane_clear <= lane_clear_next;
  end

  // register the first read stage
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      global_read <= global_word;
      for (int g = 0; g < LANE_GROUPS; g++) begin
        group_read[g] <= group_word[g];
      end
      read_id <= global_region & (global_offset == 4'd0);
      read_global <= global_region;
      read_lane <= lane_region;
      read_upper_group <= lane_index[2];
    end
  end

  // select the block
  always_comb begin
    read_data = '0;
    if (read_id) begin
      read_data = ID_VALUE;
    end else if (read_global) begin
      read_data = {16'd0, global_read};
    end else if (read_lane) begin
      read_data = {16'd0, group_read[read_upper_group]};
    end
  end

  // Run the access pipeline and acknowledge at its end. During core reset the acknowledge
  // follows the request, so the handshake completes without an access. The bridge answers
  // such a request with ERROR, because its own copy of the core reset asserts no later
  // than this acknowledge can reach it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      select_valid <= 1'b0;
      ack_level <= request_sync;
    end else begin
      access_valid <= access_start;
      select_valid <= access_valid;
      if (select_valid) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // load the read data as the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      held_rdata <= read_data;
    end
  end

endmodule
