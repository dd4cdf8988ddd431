// Group decoder

module unimak_pcs_decoder
  import unimak_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // held group
  input  logic [LANES-1:0]            slot_new,
  input  logic [LANES-1:0]            slot_is_data,
  input  logic [LANES-1:0]            slot_is_sop,
  input  logic [LANES-1:0]            slot_is_eop,
  input  logic [LANES-1:0]            slot_is_csym,
  input  logic [LANES-1:0]            slot_is_bad,

  // reader
  input  logic                        group_accept,
  input  logic                        abort,

  // group taken into the plan, and the plan's next window
  output logic                        group_take,
  output logic                        plan_load,

  // beat plan, one entry per lane
  output logic                        plan_start,
  output logic [LANES-1:0]            plan_full,
  output logic [LANES-1:0]            plan_half,
  output logic [LANES-1:0]            plan_zero,
  output logic [LANES-1:0]            plan_error,
  output logic [LANES-1:0]            plan_first,
  output logic [LANES-1:0]            plan_last,
  output logic [LANES-1:0][LANES:0]   plan_low_source,
  output logic [LANES-1:0]            plan_leftover,

  // control symbols, held with the plan
  output logic [LANES-1:0]            plan_csym,
  output logic [LANES-1:0][2:0]       plan_csym_rank,
  output logic [3:0]                  plan_csym_count,

  // events
  output logic [LANES-1:0]            evt_decode_err,
  output logic [3:0]                  evt_delim_err
);

  // open packet state, after the last accepted group
  logic                        packet_open;
  logic                        packet_has_data;
  logic                        packet_pending;
  logic                        packet_beat_sent;

  logic [LANES-1:0]            new_data;
  logic [LANES-1:0]            new_sop;
  logic [LANES-1:0]            new_delim;

  // group terms seen by lane k, index LANES is after the group
  logic [LANES:0]              quiet;
  logic [LANES:0]              sop_seen;
  logic [LANES:0]              one_item;
  logic [LANES:0]              two_items;
  logic [LANES:0]              parity;

  // the same, registered for the second stage
  logic                        take;
  logic [LANES-1:0]            group_lanes;
  logic [LANES:0]              group_quiet;
  logic [LANES:0]              group_sop_seen;
  logic [LANES:0]              group_one_item;
  logic [LANES:0]              group_two_items;
  logic [LANES:0]              group_parity;

  // the group's kinds, from the slots
  logic [LANES-1:0]            is_data;
  logic [LANES-1:0]            is_sop;
  logic [LANES-1:0]            is_eop;
  logic [LANES-1:0]            is_csym;
  logic [LANES-1:0]            is_bad;
  logic [LANES-1:0]            is_event;

  // packet state seen by lane k
  logic [LANES:0]              open_before;
  logic [LANES:0]              data_before;
  logic [LANES:0]              parity_before;
  logic [LANES:0]              beat_before;

  logic [LANES-1:0]            next_is_eop;
  logic [LANES-1:0]            later_event;
  logic [LANES-1:0][LANES:0]   low_source;
  logic [LANES-1:0][2:0]       rank;
  logic [3:0]                  csym_total;
  logic [LANES-1:0]            packet_data;
  logic [LANES-1:0]            normal_close;
  logic [LANES-1:0]            beat_full;
  logic [LANES-1:0]            beat_half;
  logic [LANES-1:0]            beat_zero;
  logic [LANES-1:0]            beat_error;
  logic [LANES-1:0]            beat_first;
  logic [LANES-1:0]            beat_last;
  logic [LANES-1:0]            beat_data;
  logic [LANES-1:0]            leftover;
  logic [LANES-1:0][LANES:0]   low_source_used;
  logic [LANES-1:0]            delim_error;
  logic [LANES-1:0]            decode_error;
  logic [3:0]                  delim_count;

  // Stage 1 looks back over the group in its first cycle, without the packet state. Stage 2
  // adds the state and reads the group's kinds from the slots, which hold them until the next
  // group arrives. Groups are at least four cycles apart, so the slots and the packet state
  // are both current when stage 2 reads them.
  assign new_data = slot_new & slot_is_data;
  assign new_sop = slot_new & slot_is_sop;
  assign new_delim = slot_new & (slot_is_sop | slot_is_eop);

  // look back from each lane to the last delimiter
  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      logic segment_quiet;
      logic segment_sop;
      logic segment_one;
      logic segment_two;
      logic segment_parity;
      segment_quiet = 1'b1;
      segment_sop = 1'b0;
      segment_one = 1'b0;
      segment_two = 1'b0;
      segment_parity = 1'b0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < k) begin
          segment_sop = segment_sop | (segment_quiet & new_sop[j]);
          segment_two = segment_two | (segment_quiet & new_data[j] & segment_one);
          segment_one = segment_one | (segment_quiet & new_data[j]);
          segment_parity = segment_parity ^ (segment_quiet & new_data[j]);
          segment_quiet = segment_quiet & ~new_delim[j];
        end
      end
      quiet[k] = segment_quiet;
      sop_seen[k] = segment_sop;
      one_item[k] = segment_one;
      two_items[k] = segment_two;
      parity[k] = segment_parity;
    end
  end

  // stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= group_accept & |slot_new;
    end
  end

  always_ff @(posedge clk) begin
    group_lanes <= slot_new;
    group_quiet <= quiet;
    group_sop_seen <= sop_seen;
    group_one_item <= one_item;
    group_two_items <= two_items;
    group_parity <= parity;
  end

  // stage 2: the packet state seen by each lane
  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      open_before[k] = group_sop_seen[k] | (group_quiet[k] & packet_open);
      data_before[k] = group_one_item[k] | (group_quiet[k] & packet_has_data);
      parity_before[k] = group_parity[k] ^ (group_quiet[k] & packet_pending);
      beat_before[k] = group_two_items[k] | (group_quiet[k] & packet_pending & group_one_item[k]);
    end
  end

  // A lane that missed the group still holds an older codeword.
  assign is_data = group_lanes & slot_is_data;
  assign is_sop = group_lanes & slot_is_sop;
  assign is_eop = group_lanes & slot_is_eop;
  assign is_csym = group_lanes & slot_is_csym;
  assign is_bad = group_lanes & slot_is_bad;
  assign is_event = is_data | is_sop | is_eop;

  // look ahead to the next event, and back to the codeword that pairs with this one
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic ahead_quiet;
      logic back_quiet;
      ahead_quiet = 1'b1;
      next_is_eop[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j > k) begin
          next_is_eop[k] = next_is_eop[k] | (ahead_quiet & is_eop[j]);
          ahead_quiet = ahead_quiet & ~is_event[j];
        end
      end
      later_event[k] = ~ahead_quiet;
      back_quiet = 1'b1;
      low_source[k] = '0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < k) begin
          low_source[k][j] = back_quiet & is_data[j];
          back_quiet = back_quiet & ~is_event[j];
        end
      end
      low_source[k][LANES] = back_quiet;
    end
  end

  // beats, one lane at most each
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      packet_data[k] = is_data[k] & open_before[k];
      normal_close[k] = is_eop[k] & open_before[k] & data_before[k];
      beat_full[k] = packet_data[k] & parity_before[k];
      beat_half[k] = normal_close[k] & parity_before[k];
      beat_zero[k] = normal_close[k] & ~parity_before[k] & ~beat_before[k];
      beat_error[k] = is_sop[k] & open_before[k] & data_before[k];
      beat_first[k] = ~beat_before[k] & ~(group_quiet[k] & packet_beat_sent);
      beat_last[k] = beat_full[k] & next_is_eop[k];
      beat_data[k] = beat_full[k] | beat_half[k];
      leftover[k] = packet_data[k] & ~parity_before[k] & ~later_event[k];
      low_source_used[k] = low_source[k] & {(LANES + 1){beat_data[k]}};
      delim_error[k] = (is_sop[k] & open_before[k]) | (is_eop[k] & ~(open_before[k] & data_before[k]));
      decode_error[k] = (is_data[k] & ~open_before[k]) | is_bad[k];
    end
  end

  // count delimiter errors and rank the control symbols
  always_comb begin
    delim_count = '0;
    csym_total = '0;
    for (int k = 0; k < LANES; k++) begin
      rank[k] = csym_total[2:0];
      delim_count = delim_count + {3'b000, delim_error[k]};
      csym_total = csym_total + {3'b000, is_csym[k]};
    end
  end

  // the compactor's window starts with the plan
  assign group_take = take;
  assign plan_load = take | abort;

  // plan register, held while the compactor sends the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_start <= 1'b0;
      plan_full <= '0;
      plan_half <= '0;
      plan_zero <= '0;
      plan_error <= '0;
      plan_first <= '0;
      plan_last <= '0;
      plan_low_source <= '0;
      plan_leftover <= '0;
      plan_csym <= '0;
      plan_csym_rank <= '0;
      plan_csym_count <= '0;
    end else if (take) begin
      plan_start <= 1'b1;
      plan_full <= beat_full;
      plan_half <= beat_half;
      plan_zero <= beat_zero;
      plan_error <= beat_error;
      plan_first <= beat_first;
      plan_last <= beat_last;
      plan_low_source <= low_source_used;
      plan_leftover <= leftover;
      plan_csym <= is_csym;
      plan_csym_rank <= rank;
      plan_csym_count <= csym_total;
    end else if (abort) begin
      plan_start <= 1'b1;
      plan_full <= '0;
      plan_half <= '0;
      plan_zero <= '0;
      plan_error <= {{(LANES - 1){1'b0}}, packet_open & packet_has_data};
      plan_first <= {{(LANES - 1){1'b0}}, ~packet_beat_sent};
      plan_last <= '0;
      plan_low_source <= '0;
      plan_leftover <= '0;
      plan_csym <= '0;
      plan_csym_rank <= '0;
      plan_csym_count <= '0;
    end else begin
      plan_start <= 1'b0;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_has_data <= 1'b0;
      packet_pending <= 1'b0;
      packet_beat_sent <= 1'b0;
    end else if (take) begin
      packet_open <= open_before[LANES];
      packet_has_data <= open_before[LANES] & data_before[LANES];
      packet_pending <= open_before[LANES] & parity_before[LANES];
      packet_beat_sent <= open_before[LANES] & (beat_before[LANES] | (group_quiet[LANES] & packet_beat_sent));
    end else if (abort) begin
      packet_open <= 1'b0;
      packet_has_data <= 1'b0;
      packet_pending <= 1'b0;
      packet_beat_sent <= 1'b0;
    end
  end

  // events, one cycle each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_decode_err <= '0;
      evt_delim_err <= '0;
    end else begin
      evt_decode_err <= decode_error & {LANES{take}};
      evt_delim_err <= delim_count & {4{take}};
    end
  end

endmodule
