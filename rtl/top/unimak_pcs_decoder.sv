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
  output logic                        group_take,
  output logic                        group_slow,

  // beat plan, one entry per lane
  output logic                        plan_start,
  output logic                        plan_slow,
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

  logic [LANES-1:0]            is_data;
  logic [LANES-1:0]            is_sop;
  logic [LANES-1:0]            is_eop;
  logic [LANES-1:0]            is_delim;
  logic [LANES-1:0]            is_event;
  logic [LANES-1:0]            is_csym;

  // state seen by lane k, index LANES is after the group
  logic [LANES:0]              first_segment;
  logic [LANES:0]              open_before;
  logic [LANES:0]              data_before;
  logic [LANES:0]              parity_before;
  logic [LANES:0]              beat_before;
  logic [LANES-1:0]            next_is_eop;
  logic [LANES-1:0]            later_event;
  logic [LANES-1:0][LANES:0]   low_source;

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
  logic [LANES-1:0][2:0]       rank;
  logic [3:0]                  delim_count;
  logic [3:0]                  csym_total;

  // qualify the held group in its first cycle
  assign is_data = slot_new & slot_is_data;
  assign is_sop = slot_new & slot_is_sop;
  assign is_eop = slot_new & slot_is_eop;
  assign is_csym = slot_new & slot_is_csym;
  assign is_delim = is_sop | is_eop;
  assign is_event = is_data | is_delim;
  assign group_take = group_accept & |slot_new;

  // A start delimiter in an odd lane after a codeword or delimiter in the even lane beside it
  // can put two beats into one lane pair. Such a group is sent one lane per cycle over eight
  // cycles, and the reader holds its next read for it.
  always_comb begin
    group_slow = 1'b0;
    for (int pair = 0; pair < LANES / 2; pair++) begin
      group_slow = group_slow | (is_sop[2*pair+1] & (is_sop[2*pair] | is_data[2*pair]));
    end
    group_slow = group_slow & group_accept;
  end

  // look back from each lane to the last delimiter
  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      logic quiet;
      logic sop_seen;
      logic one_item;
      logic two_items;
      logic parity;
      quiet = 1'b1;
      sop_seen = 1'b0;
      one_item = 1'b0;
      two_items = 1'b0;
      parity = 1'b0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < k) begin
          sop_seen = sop_seen | (quiet & is_sop[j]);
          two_items = two_items | (quiet & is_data[j] & one_item);
          one_item = one_item | (quiet & is_data[j]);
          parity = parity ^ (quiet & is_data[j]);
          quiet = quiet & ~is_delim[j];
        end
      end
      first_segment[k] = quiet;
      open_before[k] = sop_seen | (quiet & packet_open);
      data_before[k] = one_item | (quiet & packet_has_data);
      parity_before[k] = parity ^ (quiet & packet_pending);
      beat_before[k] = two_items | (quiet & packet_pending & one_item);
    end
  end

  // look ahead to the next event, and back to the codeword that pairs with this one
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic quiet;
      quiet = 1'b1;
      next_is_eop[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j > k) begin
          next_is_eop[k] = next_is_eop[k] | (quiet & is_eop[j]);
          quiet = quiet & ~is_event[j];
        end
      end
      later_event[k] = ~quiet;
      quiet = 1'b1;
      low_source[k] = '0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < k) begin
          low_source[k][j] = quiet & is_data[j];
          quiet = quiet & ~is_event[j];
        end
      end
      low_source[k][LANES] = quiet;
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
      beat_first[k] = ~beat_before[k] & ~(first_segment[k] & packet_beat_sent);
      beat_last[k] = beat_full[k] & next_is_eop[k];
      beat_data[k] = beat_full[k] | beat_half[k];
      leftover[k] = packet_data[k] & ~parity_before[k] & ~later_event[k];
      low_source_used[k] = low_source[k] & {(LANES + 1){beat_data[k]}};
      delim_error[k] = (is_sop[k] & open_before[k]) | (is_eop[k] & ~(open_before[k] & data_before[k]));
      decode_error[k] = (is_data[k] & ~open_before[k]) | (slot_new[k] & slot_is_bad[k]);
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

  // plan register, held while the compactor sends the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_start <= 1'b0;
      plan_slow <= 1'b0;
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
    end else if (group_take) begin
      plan_start <= 1'b1;
      plan_slow <= group_slow;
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
      plan_slow <= 1'b0;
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
    end else if (group_take) begin
      packet_open <= open_before[LANES];
      packet_has_data <= open_before[LANES] & data_before[LANES];
      packet_pending <= open_before[LANES] & parity_before[LANES];
      packet_beat_sent <= open_before[LANES] & (beat_before[LANES] | (first_segment[LANES] & packet_beat_sent));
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
      evt_decode_err <= decode_error & {LANES{group_take}};
      evt_delim_err <= delim_count & {4{group_take}};
    end
  end

endmodule
