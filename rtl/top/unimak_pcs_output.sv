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
  logic [1:0]              alloc_ptr;
  logic [1:0]              head_ptr;
  logic [2:0]              count;
  logic                    next_sop;
  logic                    load;
  logic                    pop;
  logic                    head_crc_err;

  assign queue_free = 3'(DEPTH) - count;
  assign queue_alloc_index = alloc_ptr;

  // pkt_ready only opens the output register and advances the head
  assign load = ~pkt_valid | pkt_ready;
  assign pop = load & entry_ready[head_ptr];

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      count <= '0;
      next_sop <= 1'b1;
    end else begin
      alloc_ptr <= alloc_ptr + {1'b0, alloc_valid};
      head_ptr <= head_ptr + {1'b0, pop};
      count <= count + {2'b00, alloc_valid} - {2'b00, pop};
      if (alloc_valid) begin
        next_sop <= alloc_eop;
      end
    end
  end

  // entry flags, written when the entry is allocated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (alloc_valid & (alloc_ptr == 2'(index))) begin
          entry_ready[index] <= alloc_filled;
        end else if (fill_valid & (fill_index == 2'(index))) begin
          entry_ready[index] <= 1'b1;
        end else if (pop & (head_ptr == 2'(index))) begin
          entry_ready[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (alloc_valid & (alloc_ptr == 2'(index))) begin
        entry_sop[index] <= next_sop;
        entry_eop[index] <= alloc_eop;
        entry_bytes[index] <= alloc_bytes;
      end
    end
  end

  // an end beat's CRC flag may follow its entry by one cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (alloc_valid & (alloc_ptr == 2'(index))) begin
        entry_crc_err[index] <= alloc_crc_err;
      end else if (patch_valid & (patch_index == 2'(index))) begin
        entry_crc_err[index] <= patch_crc_err;
      end
    end
  end

  assign head_crc_err = (patch_valid & (patch_index == head_ptr)) ? patch_crc_err : entry_crc_err[head_ptr];

  // entry data, from the input stage or from the macros two cycles after the fetch
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         data_clk;
    logic [127:0] beat;

    assign data_write[index] = (alloc_valid & alloc_filled & (alloc_ptr == 2'(index))) | (fill_valid & (fill_index == 2'(index)));

    unimak_clock_gate u_gate (
      .clk(clk),
      .enable(data_write[index]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat <= (fill_valid & (fill_index == 2'(index))) ? fill_data : alloc_data;
    end

    assign entry_data[index] = beat;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_sop <= 1'b0;
      pkt_eop <= 1'b0;
      pkt_bytes <= '0;
      pkt_crc_err <= 1'b0;
      pkt_data <= '0;
    end else if (pop) begin
      pkt_valid <= 1'b1;
      pkt_sop <= entry_sop[head_ptr];
      pkt_eop <= entry_eop[head_ptr];
      pkt_bytes <= entry_bytes[head_ptr];
      pkt_crc_err <= head_crc_err;
      pkt_data <= entry_data[head_ptr];
    end else if (load) begin
      pkt_valid <= 1'b0;
    end
  end

endmodule
