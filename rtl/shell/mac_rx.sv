// ============================================================================
// mac_rx.sv : RGMII receive framing, FCS check and word packing
// ============================================================================

module mac_rx
  import tsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rise_data,
  input  logic [3:0]  fall_data,
  input  logic        rise_ctl,
  input  logic        fall_ctl,

  output logic        wvalid,
  input  logic        wready,
  output mac_word_t   wdata,

  output logic        frame_start,
  output logic        frame_abort,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_error,
  output logic        frame_end,
  output logic        frame_fcs_ok
);

  localparam int          MAX_DATA     = 2048;
  localparam int          MIN_FRAME    = 64;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;
  localparam logic [7:0]  PREAMBLE     = 8'h55;
  localparam logic [7:0]  SFD          = 8'hD5;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // ==========================================================================
  // Byte assembly
  // ==========================================================================

  // The low nibble and RX_DV come on the rising edge, the high nibble and
  // RX_DV xor RX_ER on the falling edge.
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge clk) begin
    rx_byte <= {fall_data, rise_data};
    rx_dv   <= rise_ctl;
    rx_er   <= rise_ctl ^ fall_ctl;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [2:0] {SKIP, IDLE, PRE, DATA, STATUS} state_e;

  state_e      state;
  logic [31:0] crc;
  logic [15:0] length;
  logic        er_seen, overflow, first_word;
  logic [7:0]  delay [4];
  logic [2:0]  delay_count;
  logic [11:0] delivered;
  logic [23:0] pack;
  logic [1:0]  pack_count;
  logic        word_pending;
  mac_word_t   word;

  logic        take_byte, exit_byte, word_done, word_written;
  logic [7:0]  exit_value;

  assign take_byte  = state == DATA && rx_dv;
  assign exit_byte  = take_byte && delay_count == 3'd4 && !delivered[11];
  assign exit_value = delay[3];
  assign word_done  = exit_byte && pack_count == 2'd3;

  // ==========================================================================
  // Byte stream for forwarding
  // ==========================================================================

  // Outside a reset, every frame_start is followed by one frame_abort (no
  // SFD) or one frame_end. The FCS bytes are included and the 2,048-byte
  // limit of the core path does not apply.
  assign frame_start  = state == IDLE && rx_dv;
  assign frame_abort  = state == PRE && (!rx_dv || (rx_byte != SFD && rx_byte != PREAMBLE));
  assign byte_valid   = take_byte;
  assign byte_data    = rx_byte;
  assign byte_error   = rx_er;
  assign frame_end    = state == DATA && !rx_dv;
  assign frame_fcs_ok = crc == CRC_RESIDUE;

  // FIFO write
  always_comb begin
    wvalid       = 1'b0;
    wdata        = word;
    word_written = 1'b0;
    if (word_pending) begin
      wvalid = !overflow;
    end else if (state == STATUS) begin
      wvalid             = 1'b1;
      wdata              = '0;
      wdata.status       = 1'b1;
      wdata.data[15:0]   = length;
      wdata.data[ST_FCS_BAD]  = crc != CRC_RESIDUE;
      wdata.data[ST_RX_ER]    = er_seen;
      wdata.data[ST_ABORTED]  = overflow;
      wdata.data[ST_RUNT]     = length < 16'(MIN_FRAME);
      wdata.data[ST_OVERSIZE] = length > 16'(MAX_DATA);
      word_written       = wready;
    end
  end

  // The skip rule runs through the reset, so a frame whose preamble starts
  // in the first cycle after the release is taken and one already running
  // is skipped. A first word that still meets the closed FIFO aborts the
  // frame like an overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (rx_dv) state <= SKIP;
      else       state <= IDLE;
    end else begin
      unique case (state)
        SKIP:   if (!rx_dv) state <= IDLE;
        IDLE:   if (rx_dv)  state <= PRE;
        PRE: begin
          if (!rx_dv)                   state <= IDLE;
          else if (rx_byte == SFD)      state <= DATA;
          else if (rx_byte != PREAMBLE) state <= SKIP;
        end
        DATA:   if (!rx_dv) state <= STATUS;
        STATUS: begin
          if (word_written && rx_dv)    state <= SKIP;
          else if (word_written)        state <= IDLE;
        end
        default: state <= SKIP;
      endcase
    end
  end

  // FCS, length and error flags
  always_ff @(posedge clk) begin
    if (state == PRE) begin
      crc     <= 32'hFFFF_FFFF;
      length  <= '0;
      er_seen <= 1'b0;
    end else if (take_byte) begin
      crc     <= crc_byte(crc, rx_byte);
      if (length != 16'hFFFF) length <= length + 1'b1;
      if (rx_er) er_seen <= 1'b1;
    end
  end

  // Four-byte delay so the FCS never reaches the packer
  always_ff @(posedge clk) begin
    if (state != DATA) begin
      delay_count <= '0;
    end else if (take_byte) begin
      delay[0] <= rx_byte;
      for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
      if (delay_count != 3'd4) delay_count <= delay_count + 1'b1;
    end
  end

  // Word packing, first byte in [31:24]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= 1'b0;
      if (word_done) begin
        word_pending   <= 1'b1;
        word.status    <= 1'b0;
        word.sop       <= first_word;
        word.nbytes_m1 <= 2'd3;
        word.data      <= {pack, exit_value};
      end else if (state == DATA && !rx_dv && pack_count != 2'd0) begin
        word_pending   <= 1'b1;
        word.status    <= 1'b0;
        word.sop       <= first_word;
        word.nbytes_m1 <= pack_count - 1'b1;
        word.data      <= {pack, 8'h00};
      end
    end

    if (state == PRE) begin
      pack_count <= '0;
      delivered  <= '0;
      first_word <= 1'b1;
    end else if (exit_byte) begin
      pack_count <= pack_count + 1'b1;
      delivered  <= delivered + 1'b1;
      case (pack_count)
        2'd0:    pack        <= {exit_value, 16'h0000};
        2'd1:    pack[15:8]  <= exit_value;
        2'd2:    pack[7:0]   <= exit_value;
        default: first_word  <= 1'b0;
      endcase
    end
  end

  // A data word refused by a full FIFO ends the frame's data; its status
  // word still goes out, marked aborted.
  always_ff @(posedge clk) begin
    if (state == PRE) overflow <= 1'b0;
    else if (word_pending && !wready) overflow <= 1'b1;
  end

endmodule
