// AHB-Lite slave for the register block

module unimak_pcs_ahb (
  input  logic        ahb_clk,
  input  logic        ahb_hresetn,
  input  logic        core_rst_port_n,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // handshake to the core clock domain
  output logic        request_level,
  output logic [9:0]  held_addr,
  output logic        held_write,
  input  logic        ack_level,
  input  logic [31:0] held_rdata
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    STATE_READY,
    STATE_PENDING,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_running;
  logic        ack_sync;
  logic        transfer;
  logic        legal;
  logic        handshake_idle;
  logic        launch;
  logic        launch_direct;
  logic [1:0]  handshake_settle;
  logic [9:0]  request_addr;
  logic        request_write;

  // core reset as seen here
  unimak_reset_sync u_core_reset_sync (
    .clk(ahb_clk),
    .rst_in_n(core_rst_port_n),
    .test_mode(test_mode),
    .rst_out_n(core_running)
  );

  // synchronize the acknowledge
  unimak_sync u_ack_sync (
    .clk(ahb_clk),
    .async_in(ack_level),
    .sync_out(ack_sync)
  );

  // decode the address phase
  assign transfer = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign legal = (ahb_hsize == HSIZE_WORD) & (ahb_haddr[1:0] == 2'b00);
  assign handshake_idle = ~request_level & ~ack_sync & (handshake_settle == 2'd0);

  // A transfer starts its request at once when the handshake is idle. Otherwise it waits
  // in STATE_PENDING, because the core may still sample held_addr for the older request.
  always_comb begin
    state_next = state;
    launch = 1'b0;
    launch_direct = 1'b0;
    case (state)
      STATE_READY, STATE_ERROR_SECOND: begin
        state_next = STATE_READY;
        if (transfer) begin
          if (!legal || !core_running) begin
            state_next = STATE_ERROR_FIRST;
          end else if (handshake_idle) begin
            state_next = STATE_WAIT;
            launch = 1'b1;
            launch_direct = 1'b1;
          end else begin
            state_next = STATE_PENDING;
          end
        end
      end
      STATE_PENDING: begin
        if (!core_running) begin
          state_next = STATE_ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = STATE_WAIT;
          launch = 1'b1;
        end
      end
      STATE_WAIT: begin
        if (!core_running) begin
          state_next = STATE_ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = STATE_READY;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        state_next = STATE_READY;
      end
    endcase
  end

  // drive the bus outputs from flops
  always_ff @(posedge ahb_clk) begin
    if (!ahb_hresetn) begin
      state <= STATE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == STATE_READY) || (state_next == STATE_ERROR_SECOND);
      ahb_hresp <= (state_next == STATE_ERROR_FIRST) || (state_next == STATE_ERROR_SECOND);
      if (state == STATE_WAIT && state_next == STATE_READY) begin
        ahb_hrdata <= held_rdata;
      end
    end
  end

  // keep the address phase of a transfer that has to wait
  always_ff @(posedge ahb_clk) begin
    if (state_next == STATE_PENDING && state != STATE_PENDING) begin
      request_addr <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
  end

  // load the held address when the request rises
  always_ff @(posedge ahb_clk) begin
    if (launch && ahb_hresetn) begin
      held_addr <= launch_direct ? ahb_haddr[11:2] : request_addr;
      held_write <= launch_direct ? ahb_hwrite : request_write;
    end
  end

  // ahb_hresetn alone does not clear the request. The request completes its four-phase
  // handshake instead, so the core never sees one cut short. Both resets together clear it,
  // which also gives it a known value at power-up.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_hresetn && !core_running) begin
      request_level <= 1'b0;
    end else if (request_level && ack_sync) begin
      request_level <= 1'b0;
    end else if (launch && ahb_hresetn) begin
      request_level <= 1'b1;
    end
  end

  // After both resets clear the request, the core may still raise and drop one acknowledge
  // for it. Hold off the next request for three cycles, which covers that acknowledge as
  // long as five core_clk cycles fit in two ahb_clk cycles.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_hresetn && !core_running) begin
      handshake_settle <= 2'd3;
    end else if (handshake_settle != 2'd0) begin
      handshake_settle <= handshake_settle - 2'd1;
    end
  end

endmodule
