// Control symbol queue

module unimak_pcs_csym_queue
  import unimak_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ranked symbols of the group being sent
  input  logic                        plan_load,
  input  logic                        plan_start,
  input  logic [LANES-1:0]            plan_csym,
  input  logic [LANES-1:0][2:0]       plan_csym_rank,
  input  logic [3:0]                  plan_csym_count,

  // the compactor's lanes of this cycle
  input  logic [LANES-1:0]            window_lanes,
  input  logic [63:0]                 window_even,
  input  logic [63:0]                 window_odd,

  // link layer stream
  output logic                        csym_valid,
  output logic [63:0]                 csym_data,

  output logic [3:0]                  evt_csym_drop
);

  localparam int DEPTH = 16;
  localparam logic [LANES-1:0] EVEN_LANES = LANES'(8'h55);

  logic [DEPTH-1:0][63:0]  entries;
  logic [3:0]              write_ptr;
  logic [3:0]              write_ptr_next;
  logic [3:0]              read_ptr;
  logic [4:0]              free;
  logic [4:0]              free_next;
  logic [4:0]              group_room;
  logic [3:0]              group_base;
  logic [3:0]              accepted;
  logic [LANES-1:0]        accept;
  logic [LANES-1:0]        take;
  logic [LANES-1:0][3:0]   target;
  logic [LANES-1:0]        target_odd;
  logic                    even_take;
  logic                    odd_take;
  logic                    even_to_even;
  logic                    even_to_odd;
  logic [63:0]             bank_even_data;
  logic [63:0]             bank_odd_data;
  logic [DEPTH-1:0]        entry_write;
  logic                    send;

  // Room and base are fixed when the group starts, and symbols that do not fit are dropped,
  // highest lanes first. Both are loaded in the cycle before, with the free count and write
  // pointer that the start cycle will see.
  assign accepted = ({1'b0, plan_csym_count} > group_room) ? group_room[3:0] : plan_csym_count;
  assign write_ptr_next = plan_start ? (write_ptr + accepted) : write_ptr;
  assign send = (free != 5'(DEPTH));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = plan_csym[lane] & ({2'b00, plan_csym_rank[lane]} < group_room);
      target[lane] = group_base + {1'b0, plan_csym_rank[lane]};
      target_odd[lane] = target[lane][0];
    end
  end

  // accepted symbols in this cycle's lanes, one even and one odd at most
  assign take = accept & window_lanes;
  assign even_take = |(take & EVEN_LANES);
  assign odd_take = |(take & ~EVEN_LANES);
  assign even_to_even = |(take & EVEN_LANES & ~target_odd);
  assign even_to_odd = |(take & EVEN_LANES & target_odd);
  assign free_next = free - {4'b0000, even_take} - {4'b0000, odd_take} + {4'b0000, send};

  // Two symbols of one cycle have consecutive ranks, so they land in opposite entry banks.
  assign bank_even_data = even_to_even ? window_even : window_odd;
  assign bank_odd_data = even_to_odd ? window_even : window_odd;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_write[entry] = entry_write[entry] | (take[lane] & (target[lane] == 4'(entry)));
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] symbol;

    unimak_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      symbol <= (entry % 2 == 0) ? bank_even_data : bank_odd_data;
    end

    assign entries[entry] = symbol;
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free <= 5'(DEPTH);
      group_room <= '0;
      group_base <= '0;
      evt_csym_drop <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr + {3'b000, send};
      free <= free_next;
      if (plan_load) begin
        group_room <= free_next;
        group_base <= write_ptr_next;
      end
      evt_csym_drop <= plan_start ? (plan_csym_count - accepted) : 4'd0;
    end
  end

  // one symbol per cycle to the link layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csym_valid <= 1'b0;
    end else begin
      csym_valid <= send;
    end
  end

  // The data means something only with csym_valid, so it follows the head without an enable or a reset.
  always_ff @(posedge clk) begin
    csym_data <= entries[read_ptr];
  end

endmodule
