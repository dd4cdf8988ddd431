// Packet buffer

module unimak_pcs_pkt_buffer
  import unimak_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat register
  input  logic         beat_valid,
  input  logic         beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_close,
  input  logic         beat_half,
  input  logic         beat_error,
  input  logic [63:0]  beat_low,
  input  logic [63:0]  beat_high,

  // residue checks of the beat taken in the previous cycle
  input  logic         data_crc_bad,
  input  logic         state_crc_bad,

  // output queue
  input  logic [2:0]   queue_free,
  input  logic [1:0]   queue_alloc_index,
  output logic         alloc_valid,
  output logic         alloc_close,
  output logic         alloc_filled,
  output logic         alloc_eop,
  output logic [4:0]   alloc_bytes,
  output logic         alloc_crc_err,
  output logic [127:0] alloc_data,
  output logic         fill_valid,
  output logic [1:0]   fill_index,
  output logic [127:0] fill_data,
  output logic         patch_valid,
  output logic [1:0]   patch_index,
  output logic         patch_crc_err,

  // events
  output logic [3:0]   evt_pkt_discard,
  output logic         evt_pkt_err_end,
  output logic         evt_crc32_err,
  output logic         evt_pkt_end
);

  localparam int ENTRIES = 512;
  localparam int DESCRIPTORS = 32;

  // byte counts kept in descriptors
  localparam logic [1:0] BYTES_0 = 2'd0;
  localparam logic [1:0] BYTES_8 = 2'd1;
  localparam logic [1:0] BYTES_16 = 2'd2;

  // zero-byte end beat, and the end of the packet with this beat
  logic                               beat_zero;
  logic                               beat_ends;

  // occupancy
  logic [9:0]                         write_ptr;
  logic [9:0]                         read_ptr;
  logic [9:0]                         used;
  logic [5:0]                         desc_write_ptr;
  logic [5:0]                         desc_read_ptr;
  logic [5:0]                         desc_used;
  logic [DESCRIPTORS-1:0][8:0]        desc_addr;
  logic [DESCRIPTORS-1:0][1:0]        desc_bytes;
  logic [DESCRIPTORS-1:0]             desc_crc_err;
  logic [8:0]                         head_addr;
  logic [1:0]                         head_code;
  logic [4:0]                         desc_next_index;
  logic                               desc_push;
  logic                               desc_pop;
  logic                               skipping;

  // input decision
  logic                               fits;
  logic                               reserved;
  logic                               live;
  logic                               take;
  logic                               refuse;
  logic                               cut;
  logic                               entry;
  logic                               entry_data;
  logic                               entry_end;
  logic [1:0]                         entry_bytes;
  logic                               entry_crc_err;
  logic                               entry_check;
  logic                               close_entry;
  logic                               close_bypass;
  logic                               close_store;
  logic [8:0]                         push_addr;
  logic [1:0]                         push_bytes;
  logic                               push_crc_err;
  logic                               empty;
  logic                               bypass;
  logic                               store;

  // residue check of the end beat taken in the previous cycle
  logic                               check_pending;
  logic                               check_data;
  logic                               check_queue;
  logic [1:0]                         check_queue_index;
  logic [4:0]                         check_desc_index;
  logic                               check_bad;
  logic                               head_patch;
  logic                               head_crc_err;

  // fetch side
  logic                               fetch;
  logic                               head_end;
  logic [1:0]                         head_bytes;
  logic                               fetch_dataless;
  logic                               fetch_read;

  // macro ports
  logic                               write_data_clk;
  logic [3:0]                         write_bank;
  logic [6:0]                         write_row;
  logic [127:0]                       write_data;
  logic [3:0]                         read_bank;
  logic [6:0]                         read_row;
  logic [1:0]                         read_index;
  logic [1:0]                         read_index_late;
  logic                               read_pending;
  logic [3:0][63:0]                   read_west;
  logic [3:0][63:0]                   read_east;
  logic [63:0]                        fill_west;
  logic [63:0]                        fill_east;

  function automatic logic [4:0] bytes_value(input logic [1:0] code);
    return {code == BYTES_16, code == BYTES_8, 3'b000};
  endfunction

  assign beat_zero = beat_valid & ~beat_data & ~beat_error;
  assign beat_ends = beat_eop | beat_close;

  // Every beat needs two free entries and one free descriptor, two for a first or end beat, so
  // the last of each stays reserved for the errored end of a packet cut short. That end always fits.
  assign fits = (used < 10'(ENTRIES - 1)) & ((beat_eop | beat_sop) ? (desc_used < 6'(DESCRIPTORS - 1)) : (desc_used < 6'(DESCRIPTORS)));
  assign reserved = beat_error & ~beat_sop;
  assign live = beat_valid & ~skipping;
  assign take = live & (fits | reserved);
  assign refuse = live & ~fits & ~reserved;
  assign cut = refuse & ~beat_sop;

  // the entry written for this beat, the beat itself or an errored end in its place
  assign entry = take | cut;
  assign entry_data = take & beat_data;
  assign entry_end = cut | (take & beat_eop);
  assign entry_bytes = entry_data ? (beat_half ? BYTES_8 : BYTES_16) : BYTES_0;
  assign entry_crc_err = cut | beat_error;


  // An end beat's residue check comes a cycle after the beat, so its flag is written into the
  // output queue entry or descriptor one cycle later. Reads in that cycle take it directly.
  assign entry_check = take & beat_eop & (beat_data | beat_zero);
  assign check_bad = check_data ? data_crc_bad : state_crc_bad;
  assign patch_valid = check_pending & check_queue;
  assign patch_index = check_queue_index;
  assign patch_crc_err = check_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_data <= 1'b0;
      check_queue <= 1'b0;
      check_queue_index <= '0;
      check_desc_index <= '0;
    end else begin
      check_pending <= entry_check;
      check_data <= beat_data;
      check_queue <= bypass;
      check_queue_index <= queue_alloc_index;
      check_desc_index <= desc_write_ptr[4:0];
    end
  end

  // straight to the output queue while nothing is stored
  assign empty = (used == 10'd0);
  assign bypass = entry & empty & (queue_free != 3'd0);
  assign store = entry & ~bypass;

  // The errored end that follows a taken full beat goes straight to the output queue beside it
  // when two entries are free there, so that the beats behind it need not take the longer way
  // through the macros. Otherwise it is stored, dataless, in the kept entries.
  assign close_entry = take & beat_close;
  assign close_bypass = close_entry & bypass & (queue_free > 3'd1);
  assign close_store = close_entry & ~close_bypass;

  // the rest of a refused packet is discarded up to its end beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipping <= 1'b0;
    end else if (skipping) begin
      skipping <= ~(beat_valid & beat_ends);
    end else begin
      skipping <= refuse & ~beat_ends;
    end
  end

  // events, one per cycle at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pkt_discard <= '0;
      evt_pkt_err_end <= 1'b0;
      evt_crc32_err <= 1'b0;
      evt_pkt_end <= 1'b0;
    end else begin
      evt_pkt_discard <= {3'b000, refuse};
      evt_pkt_err_end <= cut | (take & beat_error) | close_entry;
      evt_crc32_err <= check_pending & check_bad;
      evt_pkt_end <= (entry & entry_end) | close_entry;
    end
  end

  // Occupancy is counted in registers of its own, so the full and empty tests need no subtraction.
  assign desc_push = (store & entry_end) | close_store;
  assign desc_pop = fetch & head_end;

  // the descriptor pushed this cycle, the closing errored end's one behind a stored full beat
  assign push_addr = close_store ? (write_ptr[8:0] + {8'd0, store}) : write_ptr[8:0];
  assign push_bytes = close_store ? BYTES_0 : entry_bytes;
  assign push_crc_err = close_store | entry_crc_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      desc_used <= '0;
    end else begin
      used <= used + {9'd0, store} + {9'd0, close_store} - {9'd0, fetch};
      desc_used <= desc_used + {5'd0, desc_push} - {5'd0, desc_pop};
    end
  end

  // store: macro write registers and descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      desc_write_ptr <= '0;
      write_bank <= '0;
      write_row <= '0;
    end else begin
      write_ptr <= write_ptr + {9'd0, store} + {9'd0, close_store};
      desc_write_ptr <= desc_write_ptr + {5'd0, desc_push};
      write_bank <= {4{store & entry_data}} & (4'b0001 << write_ptr[8:7]);
      write_row <= write_ptr[6:0];
    end
  end

  unimak_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(store & entry_data),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {beat_high, beat_low};
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_addr[desc_write_ptr[4:0]] <= push_addr;
      desc_bytes[desc_write_ptr[4:0]] <= push_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (desc_push & (desc_write_ptr[4:0] == 5'(index))) begin
        desc_crc_err[index] <= push_crc_err;
      end else if (check_pending & ~check_queue & (check_desc_index == 5'(index))) begin
        desc_crc_err[index] <= check_bad;
      end
    end
  end

  // The oldest descriptor is held in registers. It is loaded from the entry behind it as it
  // leaves, or from the input stage when that entry is written in the same cycle.
  assign desc_next_index = desc_read_ptr[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (desc_push & ((desc_used == 6'd0) | ((desc_used == 6'd1) & desc_pop))) begin
      head_addr <= push_addr;
      head_code <= push_bytes;
    end else if (desc_pop) begin
      head_addr <= desc_addr[desc_next_index];
      head_code <= desc_bytes[desc_next_index];
    end
  end

  // fetch the oldest stored beat into the output queue, reading the macros only for data
  assign fetch = ~empty & (queue_free != 3'd0);
  assign head_end = (desc_used != 6'd0) & (head_addr == read_ptr[8:0]);
  assign head_bytes = head_end ? head_code : BYTES_16;
  assign fetch_dataless = fetch & (head_bytes == BYTES_0);
  assign fetch_read = fetch & ~fetch_dataless;
  assign head_patch = check_pending & ~check_queue & (check_desc_index == desc_read_ptr[4:0]);
  assign head_crc_err = head_patch ? check_bad : desc_crc_err[desc_read_ptr[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      desc_read_ptr <= '0;
      read_bank <= '0;
      read_row <= '0;
      read_index <= '0;
      read_index_late <= '0;
      read_pending <= 1'b0;
    end else begin
      read_ptr <= read_ptr + {9'd0, fetch};
      desc_read_ptr <= desc_read_ptr + {5'd0, desc_pop};
      read_bank <= {4{fetch_read}} & (4'b0001 << read_ptr[8:7]);
      read_row <= read_ptr[6:0];
      read_index <= queue_alloc_index;
      read_index_late <= read_index;
      read_pending <= |read_bank;
    end
  end

  // one output queue entry per cycle, from the input stage or the fetch
  assign alloc_valid = bypass | fetch;
  assign alloc_close = close_bypass;
  assign alloc_filled = bypass | fetch_dataless;
  assign alloc_eop = bypass ? entry_end : head_end;
  assign alloc_bytes = bypass ? bytes_value(entry_bytes) : bytes_value(head_bytes);
  assign alloc_crc_err = bypass ? (entry_end & entry_crc_err) : (head_end & head_crc_err);
  assign alloc_data = {128{bypass & entry_data}} & {beat_high, beat_low};

  // macros, bits 63:0 west and 127:64 east of each bank
  unimak_sram_128x64 u_bank_0_west (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[0]),
    .write_addr(write_row),
    .write_data(write_data[63:0]),
    .read_en(read_bank[0]),
    .read_addr(read_row),
    .read_data(read_west[0])
  );

  unimak_sram_128x64 u_bank_0_east (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[0]),
    .write_addr(write_row),
    .write_data(write_data[127:64]),
    .read_en(read_bank[0]),
    .read_addr(read_row),
    .read_data(read_east[0])
  );

  unimak_sram_128x64 u_bank_1_west (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[1]),
    .write_addr(write_row),
    .write_data(write_data[63:0]),
    .read_en(read_bank[1]),
    .read_addr(read_row),
    .read_data(read_west[1])
  );

  unimak_sram_128x64 u_bank_1_east (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[1]),
    .write_addr(write_row),
    .write_data(write_data[127:64]),
    .read_en(read_bank[1]),
    .read_addr(read_row),
    .read_data(read_east[1])
  );

  unimak_sram_128x64 u_bank_2_west (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[2]),
    .write_addr(write_row),
    .write_data(write_data[63:0]),
    .read_en(read_bank[2]),
    .read_addr(read_row),
    .read_data(read_west[2])
  );

  unimak_sram_128x64 u_bank_2_east (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[2]),
    .write_addr(write_row),
    .write_data(write_data[127:64]),
    .read_en(read_bank[2]),
    .read_addr(read_row),
    .read_data(read_east[2])
  );

  unimak_sram_128x64 u_bank_3_west (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[3]),
    .write_addr(write_row),
    .write_data(write_data[63:0]),
    .read_en(read_bank[3]),
    .read_addr(read_row),
    .read_data(read_west[3])
  );

  unimak_sram_128x64 u_bank_3_east (
    .clk(clk),
    .scan_en(scan_en),
    .write_en(write_bank[3]),
    .write_addr(write_row),
    .write_data(write_data[127:64]),
    .read_en(read_bank[3]),
    .read_addr(read_row),
    .read_data(read_east[3])
  );

  // Each SRAM wrapper passes its data only in the cycle after its read, so each side's bank
  // multiplexer is an OR along the macros toward the centre.
  always_comb begin
    fill_west = '0;
    fill_east = '0;
    for (int bank = 0; bank < 4; bank++) begin
      fill_west = fill_west | read_west[bank];
      fill_east = fill_east | read_east[bank];
    end
  end

  assign fill_valid = read_pending;
  assign fill_index = read_index_late;
  assign fill_data = {fill_east, fill_west};

endmodule
