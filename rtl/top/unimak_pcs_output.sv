// Packet stream output

module unimak_pcs_output
  import unimak_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // entries from the packet buffer
  output logic [2:0]   queue_free,
  output logic [1:0]   queue_alloc_index,
  input  logic         alloc_valid,
  input  logic         alloc_close,
  input  logic         alloc_filled,
  input  logic         alloc_eop,
  input  logic [4:0]   alloc_bytes,
  input  logic         alloc_crc_err,
  input  logic [127:0] alloc_data,
  input  logic         fill_valid,
  input  logic [1:0]   fill_index,
  input  logic [127:0] fill_data,
  input  logic         patch_valid,
  input  logic [1:0]   patch_index,
  input  logic         patch_crc_err,

  // packet stream to the fabric
  output logic         pkt_valid,
  output logic         pkt_sop,
  output logic         pkt_eop,
  output logic [4:0]   pkt_bytes,
  output logic         pkt_crc_err,
  output logic [127:0] pkt_data,
  input  logic         pkt_ready
);

  // Four entries cover the loop from a pop through the next fetch and macro read.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]        entry_ready;
  logic [DEPTH-1:0]        entry_sop;
  logic [DEPTH-1:0]        entry_eop;
  logic [DEPTH-1:0][4:0]   entry_bytes;
  logic [DEPTH-1:0]        entry_crc_err;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        data_write;
  logic [2:0]              alloc_ptr;
  logic [2:0]              head_ptr;
  logic [1:0]              alloc_index;
  logic [1:0]              close_index;
  logic [DEPTH-1:0]        alloc_hit;
  logic [DEPTH-1:0]        close_hit;
  logic [DEPTH-1:0]        fill_hit;
  logic [1:0]              head_index;
  logic                    next_sop;
  logic                    head_ready;
  logic                    load;
  logic                    pop;
  logic                    output_clk;
  logic                    head_crc_err;

  // The fill is the pointers' difference and an entry counts only between them, so a pop,
  // which pkt_ready decides late in the cycle, only advances the head pointer.
  assign alloc_index = alloc_ptr[1:0];
  assign head_index = head_ptr[1:0];
  assign queue_free = 3'(DEPTH) - (alloc_ptr - head_ptr);
  assign queue_alloc_index = alloc_index;

  // A full beat may come with its packet's errored end, which takes the entry behind it.
  assign close_index = alloc_index + 2'd1;

  for (genvar index = 0; index < DEPTH; index++) begin : g_hit
    assign alloc_hit[index] = alloc_valid & (alloc_index == 2'(index));
    assign close_hit[index] = alloc_close & (close_index == 2'(index));
    assign fill_hit[index] = fill_valid & (fill_index == 2'(index));
  end

  assign head_ready = (alloc_ptr != head_ptr) & entry_ready[head_index];
  assign load = pkt_ready | ~pkt_valid;
  assign pop = load & head_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      next_sop <= 1'b1;
    end else begin
      alloc_ptr <= alloc_ptr + {2'b00, alloc_valid} + {2'b00, alloc_close};
      head_ptr <= head_ptr + {2'b00, pop};
      if (alloc_valid) begin
        next_sop <= alloc_eop | alloc_close;
      end
    end
  end

  // entry flags, written when the entry is allocated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (alloc_hit[index]) begin
          entry_ready[index] <= alloc_filled;
        end else if (close_hit[index] | fill_hit[index]) begin
          entry_ready[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (alloc_hit[index]) begin
        entry_sop[index] <= next_sop;
        entry_eop[index] <= alloc_eop;
        entry_bytes[index] <= alloc_bytes;
      end else if (close_hit[index]) begin
        entry_sop[index] <= 1'b0;
        entry_eop[index] <= 1'b1;
        entry_bytes[index] <= 5'd0;
      end
    end
  end

  // an end beat's CRC flag may follow its entry by one cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (alloc_hit[index]) begin
        entry_crc_err[index] <= alloc_crc_err;
      end else if (close_hit[index]) begin
        entry_crc_err[index] <= 1'b1;
      end else if (patch_valid & (patch_index == 2'(index))) begin
        entry_crc_err[index] <= patch_crc_err;
      end
    end
  end

  assign head_crc_err = (patch_valid & (patch_index == head_index)) ? patch_crc_err : entry_crc_err[head_index];

  // entry data, from the input stage or from the macros two cycles after the fetch
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         data_clk;
    logic [127:0] beat;

    assign data_write[index] = (alloc_hit[index] & alloc_filled) | close_hit[index] | fill_hit[index];

    unimak_clock_gate u_gate (
      .clk(clk),
      .enable(data_write[index]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat <= fill_hit[index] ? fill_data : (alloc_data & {128{alloc_hit[index]}});
    end

    assign entry_data[index] = beat;
  end

  // output register, loaded whenever it is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_sop <= 1'b0;
      pkt_eop <= 1'b0;
      pkt_crc_err <= 1'b0;
    end else begin
      if (load) begin
        pkt_valid <= head_ready;
      end
      if (pop) begin
        pkt_sop <= entry_sop[head_index];
        pkt_eop <= entry_eop[head_index];
        pkt_crc_err <= head_crc_err;
      end
    end
  end

  // Byte count and data load through a clock gate, so pkt_ready, which arrives late, drives one
  // enable instead of a multiplexer in front of every bit. They mean something only with
  // pkt_valid, so they need no reset and may load from an empty entry.
  unimak_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pkt_bytes <= entry_bytes[head_index];
    pkt_data <= entry_data[head_index];
  end

endmodule
