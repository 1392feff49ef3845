// ============================================================================
// usb_bridge.sv : USB command parser, response path and crossings
// ============================================================================

module usb_bridge #(
  parameter int RX_DEPTH_LOG2 = 9,
  parameter int TX_DEPTH_LOG2 = 11,
  parameter int MAX_RECORD    = 579
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,

  input  logic        rec_request,
  output logic        rec_grant,
  input  logic        rec_valid,
  input  logic [7:0]  rec_data,
  input  logic        rec_last,
  output logic        rec_ready,

  output logic        rec_lost,
  output logic        bad_command,
  output logic        activity
);

  localparam logic [7:0] CMD_WRITE  = 8'h57;
  localparam logic [7:0] CMD_READ   = 8'h52;
  localparam logic [7:0] CMD_SYNC   = 8'h55;
  localparam int         SYNC_RUN   = 7;
  localparam logic [7:0] READ_DATA  = 8'hA1;
  localparam logic [7:0] WRITE_ACK  = 8'hA2;

  // ==========================================================================
  // USB side
  // ==========================================================================

  logic                  rx_valid, rx_wready, rx_room;
  logic [7:0]            rx_data;
  logic [RX_DEPTH_LOG2:0] rx_level;
  logic                  tx_valid, tx_ready;
  logic [7:0]            tx_data;
  logic                  core_up;

  // Reading stops while the core is in reset, from the third usb edge after
  // the assertion on. Bytes already read stay in the command FIFO.
  sync_bit u_sync_core_reset (
    .clk(usb_clk), .rst_n(usb_rst_n), .d(core_rst_n), .q(core_up));

  // A read burst stops one edge after rx_room falls and the level lags the
  // pushes by two cycles, so four bytes of headroom are kept.
  assign rx_room = core_up && rx_wready && rx_level <= (1 << RX_DEPTH_LOG2) - 4;

  // Command start marks
  logic [2:0] command_left;
  logic       command_first;
  logic       aligned;
  logic [2:0] sync_count;
  logic       rx_keep;

  assign command_first = command_left == '0;

  // After a usb reset the next byte can be the tail of a command that the
  // host had started, and no byte value tells a tail from a command start.
  // Every byte is dropped until seven sync bytes in a row, which no stream
  // of whole commands holds, because a command is at most seven bytes long
  // and starts with 0x57 or 0x52. A sync byte in place of a command start
  // is dropped without counting.
  always_ff @(posedge usb_clk) begin
    if (!usb_rst_n) begin
      aligned    <= 1'b0;
      sync_count <= '0;
    end else if (rx_valid) begin
      sync_count <= rx_data == CMD_SYNC ? sync_count + 1'b1 : '0;
      if (rx_data == CMD_SYNC && sync_count == 3'(SYNC_RUN - 1)) aligned <= 1'b1;
    end
  end

  assign rx_keep = rx_valid && aligned && !(command_first && rx_data == CMD_SYNC);

  always_ff @(posedge usb_clk) begin
    if (!usb_rst_n)
      command_left <= '0;
    else if (rx_keep && command_first)
      command_left <= rx_data == CMD_WRITE ? 3'd6 : rx_data == CMD_READ ? 3'd2 : 3'd0;
    else if (rx_keep)
      command_left <= command_left - 1'b1;
  end

  usb_fifo_phy u_phy (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .usb_data  (usb_data),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .rx_room   (rx_room),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .tx_ready  (tx_ready));

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        fifo_valid, fifo_ready;
  logic [8:0]  fifo_byte;
  logic        out_valid, out_ready;
  logic [7:0]  out_byte;
  logic [TX_DEPTH_LOG2:0] out_level;

  // The core side tracks the USB reset itself so that a record cut by a USB
  // reset is dropped to its end and a half-received command is discarded.
  // The synchronizer is not cleared by a core reset, because it also
  // resets the read side of the command FIFO.
  logic usb_up;

  sync_bit u_sync_usb_reset (
    .clk(clk_core), .rst_n(1'b1), .d(usb_rst_n), .q(usb_up));

  // A core reset leaves the command FIFO alone, so the commands waiting in
  // it survive. Only a usb reset empties it.
  async_fifo #(.WIDTH(9), .DEPTH_LOG2(RX_DEPTH_LOG2)) u_command_fifo (
    .wclk   (usb_clk),
    .wrst_n (usb_rst_n),
    .wvalid (rx_keep),
    .wready (rx_wready),
    .wdata  ({command_first, rx_data}),
    .wlevel (rx_level),
    .rclk   (clk_core),
    .rrst_n (usb_up),
    .rvalid (fifo_valid),
    .rready (fifo_ready),
    .rdata  (fifo_byte));

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(TX_DEPTH_LOG2)) u_response_fifo (
    .wclk   (clk_core),
    .wrst_n (core_rst_n),
    .wvalid (out_valid),
    .wready (out_ready),
    .wdata  (out_byte),
    .wlevel (out_level),
    .rclk   (usb_clk),
    .rrst_n (usb_rst_n),
    .rvalid (tx_valid),
    .rready (tx_ready),
    .rdata  (tx_data));

  // ==========================================================================
  // Command parser
  // ==========================================================================

  typedef enum logic [2:0] {CMD_IDLE, CMD_COLLECT, CMD_ACCESS, CMD_WAIT, CMD_RESPOND} cmd_state_e;

  cmd_state_e  cmd_state;
  logic        is_write;
  logic [2:0]  remaining;
  logic [47:0] collected;
  logic        response_pending;
  logic        response_send;
  logic [55:0] response;
  logic [2:0]  response_left;
  logic        out_taken;
  logic        cmd_valid, cmd_take, cmd_first;
  logic [7:0]  cmd_byte;
  logic        core_ok;

  // The FIFO read pointer is not cleared by a core reset, so no pop may
  // depend on the asynchronous assertion directly. core_ok is the reset
  // taken through one flop, which gives the pop a whole cycle to settle.
  always_ff @(posedge clk_core) core_ok <= core_rst_n;

  // The FIFO RAM output is unregistered, so each byte is registered here
  // before it is decoded. A byte held here also survives a core reset.
  assign cmd_take   = core_ok && cmd_valid && (cmd_state == CMD_IDLE || cmd_state == CMD_COLLECT) &&
                      !response_send;
  assign fifo_ready = usb_up && core_ok && (!cmd_valid || cmd_take);

  always_ff @(posedge clk_core) begin
    if (!usb_up)         cmd_valid <= 1'b0;
    else if (fifo_ready) cmd_valid <= fifo_valid;
    if (fifo_ready && fifo_valid) {cmd_first, cmd_byte} <= fifo_byte;
  end

  assign reg_addr  = is_write ? collected[47:32] : collected[15:0];
  assign reg_wdata = collected[31:0];
  assign reg_write = is_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !usb_up) begin
      cmd_state        <= CMD_IDLE;
      reg_valid        <= 1'b0;
      bad_command      <= 1'b0;
      response_pending <= 1'b0;
      is_write         <= 1'b0;
      remaining        <= '0;
    end else begin
      reg_valid   <= 1'b0;
      bad_command <= 1'b0;

      case (cmd_state)
        // Bytes without a start mark are the tail of a command cut by a
        // core reset. They are dropped without counting.
        CMD_IDLE: begin
          if (cmd_take && cmd_first) begin
            is_write <= cmd_byte == CMD_WRITE;
            if (cmd_byte == CMD_WRITE) begin
              remaining <= 3'd6;
              cmd_state <= CMD_COLLECT;
            end else if (cmd_byte == CMD_READ) begin
              remaining <= 3'd2;
              cmd_state <= CMD_COLLECT;
            end else begin
              bad_command <= 1'b1;
            end
          end
        end

        CMD_COLLECT: begin
          if (cmd_take) begin
            remaining <= remaining - 1'b1;
            if (remaining == 3'd1) cmd_state <= CMD_ACCESS;
          end
        end

        CMD_ACCESS: begin
          reg_valid <= 1'b1;
          cmd_state <= CMD_WAIT;
        end

        CMD_WAIT: begin
          if (reg_done) begin
            response_pending <= 1'b1;
            cmd_state        <= CMD_RESPOND;
          end
        end

        CMD_RESPOND: begin
          if (response_send && response_left == 3'd1 && out_taken) begin
            response_pending <= 1'b0;
            cmd_state        <= CMD_IDLE;
          end
        end

        default: cmd_state <= CMD_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_state == CMD_COLLECT && cmd_take) collected <= {collected[39:0], cmd_byte};
  end

  // ==========================================================================
  // Response builder
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (cmd_state == CMD_WAIT && reg_done) begin
      if (is_write) begin
        response      <= {WRITE_ACK, reg_addr, 32'h0000_0000};
        response_left <= 3'd3;
      end else begin
        response      <= {READ_DATA, reg_addr, reg_rdata};
        response_left <= 3'd7;
      end
    end else if (response_send && out_taken) begin
      response      <= {response[47:0], 8'h00};
      response_left <= response_left - 1'b1;
    end
  end

  // ==========================================================================
  // Record arbiter
  // ==========================================================================

  typedef enum logic [1:0] {OUT_IDLE, OUT_RESPONSE, OUT_RECORD} out_state_e;

  out_state_e out_state;
  logic       last_record;
  logic [TX_DEPTH_LOG2:0] free_space;
  logic       out_last;
  logic       dropping, drop;

  assign free_space = (TX_DEPTH_LOG2+1)'(1 << TX_DEPTH_LOG2) - out_level;

  assign response_send = out_state == OUT_RESPONSE;
  assign rec_grant     = out_state == OUT_RECORD;

  always_comb begin
    out_valid = 1'b0;
    out_byte  = response[55:48];
    out_last  = 1'b0;
    if (response_send) begin
      out_valid = !drop;
      out_byte  = response[55:48];
      out_last  = response_left == 3'd1;
    end else if (rec_grant) begin
      out_valid = !drop && rec_valid;
      out_byte  = rec_data;
      out_last  = rec_last;
    end
  end

  // A record open when the USB side goes into reset is consumed and dropped
  // to its end, so the sources always reach a record boundary and the host
  // never sees the tail of a cut record.
  assign drop      = dropping || !usb_up;
  assign out_taken = (response_send || (rec_grant && rec_valid)) && (drop || out_ready);
  assign rec_ready = rec_grant && (drop || out_ready);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || out_state == OUT_IDLE) dropping <= 1'b0;
    else if (!usb_up)                         dropping <= 1'b1;
  end

  // Lost records. The host discards everything from a usb reset up to the
  // answer of its realignment read, a READ_DATA of address 0. A usb reset
  // counts as a loss whether or not record bytes were still in the response
  // FIFO, and so does every record byte dropped or sent until that answer.
  logic usb_was_up, realigning;

  always_ff @(posedge clk_core) begin
    usb_was_up <= usb_up;
    if (!core_rst_n)
      realigning <= 1'b0;
    else if (!usb_up)
      realigning <= 1'b1;
    else if (response_send && out_taken && response_left == 3'd7 &&
             response[55:32] == {READ_DATA, 16'h0000})
      realigning <= 1'b0;

    if (!core_rst_n)
      rec_lost <= 1'b0;
    else
      rec_lost <= (usb_was_up && !usb_up) || (rec_grant && rec_valid && out_taken && (drop || realigning));
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      out_state   <= OUT_IDLE;
      last_record <= 1'b0;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if (usb_up && out_ready && free_space >= (TX_DEPTH_LOG2+1)'(MAX_RECORD)) begin
            if (response_pending && cmd_state == CMD_RESPOND && (!rec_request || last_record)) begin
              out_state   <= OUT_RESPONSE;
              last_record <= 1'b0;
            end else if (rec_request) begin
              out_state   <= OUT_RECORD;
              last_record <= 1'b1;
            end
          end
        end

        OUT_RESPONSE: begin
          if (out_taken && out_last) out_state <= OUT_IDLE;
        end

        // A source may withdraw a request in the cycle the grant is given,
        // so the grant is dropped again when the request falls.
        OUT_RECORD: begin
          if ((out_taken && out_last) || !rec_request) out_state <= OUT_IDLE;
        end

        default: out_state <= OUT_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) activity <= 1'b0;
    else             activity <= cmd_take || (out_valid && out_ready);
  end

endmodule
