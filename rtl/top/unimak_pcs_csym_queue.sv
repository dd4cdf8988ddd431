// Control symbol queue

module unimak_pcs_csym_queue
  import unimak_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ranked symbols of the group being sent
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

  logic [DEPTH-1:0][63:0] entries;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [4:0]             count;
  logic [4:0]             group_room;
  logic [3:0]             group_base;
  logic [4:0]             room;
  logic [3:0]             base;
  logic [3:0]             accepted;
  logic [LANES-1:0]       accept;
  logic [LANES-1:0]       take;
  logic                   even_take;
  logic                   odd_take;
  logic [2:0]             even_rank;
  logic [2:0]             odd_rank;
  logic [3:0]             even_target;
  logic [3:0]             odd_target;
  logic [63:0]            bank_even_data;
  logic [63:0]            bank_odd_data;
  logic [DEPTH-1:0]       entry_write;
  logic                   send;

  // Room is fixed when the group starts, and symbols that do not fit are dropped, highest lanes first.
  assign room = plan_start ? (5'(DEPTH) - count) : group_room;
  assign base = plan_start ? write_ptr : group_base;
  assign accepted = ({1'b0, plan_csym_count} > room) ? room[3:0] : plan_csym_count;
  assign send = (count != 5'd0);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = plan_csym[lane] & ({2'b00, plan_csym_rank[lane]} < room);
    end
  end

  // accepted symbols in this cycle's lanes, one even and one odd at most
  assign take = accept & window_lanes;
  assign even_take = |(take & EVEN_LANES);
  assign odd_take = |(take & ~EVEN_LANES);

  always_comb begin
    even_rank = '0;
    odd_rank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (EVEN_LANES[lane]) begin
        even_rank = even_rank | (plan_csym_rank[lane] & {3{take[lane]}});
      end else begin
        odd_rank = odd_rank | (plan_csym_rank[lane] & {3{take[lane]}});
      end
    end
  end

  assign even_target = base + {1'b0, even_rank};
  assign odd_target = base + {1'b0, odd_rank};

  // Two symbols of one cycle have consecutive ranks, so they land in opposite entry banks.
  assign bank_even_data = (even_take & ~even_target[0]) ? window_even : window_odd;
  assign bank_odd_data = (even_take & even_target[0]) ? window_even : window_odd;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = (even_take & (even_target == 4'(entry))) | (odd_take & (odd_target == 4'(entry)));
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
      count <= '0;
      group_room <= '0;
      group_base <= '0;
      evt_csym_drop <= '0;
    end else begin
      read_ptr <= read_ptr + {3'b000, send};
      count <= count + {4'b0000, even_take} + {4'b0000, odd_take} - {4'b0000, send};
      if (plan_start) begin
        write_ptr <= write_ptr + accepted;
        group_room <= room;
        group_base <= write_ptr;
        evt_csym_drop <= plan_csym_count - accepted;
      end else begin
        evt_csym_drop <= '0;
      end
    end
  end

  // one symbol per cycle to the link layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csym_valid <= 1'b0;
      csym_data <= '0;
    end else begin
      csym_valid <= send;
      if (send) begin
        csym_data <= entries[read_ptr];
      end
    end
  end

endmodule
