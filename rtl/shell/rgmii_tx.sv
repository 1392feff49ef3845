// ============================================================================
// rgmii_tx.sv : RGMII transmit MAC and output DDR registers
// ============================================================================

module rgmii_tx #(
  parameter int IFG_BYTES = 12
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  input  logic       tx_error,
  input  logic       tx_bad_fcs,

  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  localparam int MIN_DATA = 60;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // ==========================================================================
  // Frame sequencing
  // ==========================================================================

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP, DISCARD} state_e;

  state_e      state;
  logic [3:0]  count;
  logic [5:0]  length;
  logic [31:0] crc;
  logic        invert;
  logic [7:0]  out_byte;
  logic        out_en, out_er;

  // The domain reset is registered at each port, because one net reaching
  // all eight ports across the chip missed 125 MHz. The keep stops synthesis
  // from merging the eight copies.
  logic rst_local_n;

  (* keep *) always_ff @(posedge clk)
    rst_local_n <= rst_n;

  // A frame that has started must be fed one byte per cycle. A missing byte
  // ends the frame with TX_ER, and the rest of it is discarded.
  assign tx_ready = state == DATA || state == DISCARD;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state    <= GAP;
      count    <= '0;
      out_en   <= 1'b0;
      out_er   <= 1'b0;
      out_byte <= '0;
    end else begin
      out_en <= 1'b0;
      out_er <= 1'b0;
      unique case (state)
        IDLE: begin
          if (tx_valid) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end
        PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count    <= count + 1'b1;
          crc      <= 32'hFFFF_FFFF;
          length   <= '0;
          if (count == 4'd7) state <= DATA;
        end
        DATA: begin
          out_en <= 1'b1;
          if (!tx_valid) begin
            out_er <= 1'b1;
            state  <= DISCARD;
            count  <= '0;
          end else begin
            out_byte <= tx_data;
            out_er   <= tx_error;
            crc      <= crc_byte(crc, tx_data);
            if (length != 6'(MIN_DATA)) length <= length + 1'b1;
            if (tx_last) begin
              invert <= tx_bad_fcs;
              count  <= '0;
              if (length >= 6'(MIN_DATA - 1)) state <= FCS;
              else                             state <= PAD;
            end
          end
        end
        PAD: begin
          out_en   <= 1'b1;
          out_byte <= 8'h00;
          crc      <= crc_byte(crc, 8'h00);
          length   <= length + 1'b1;
          if (length == 6'(MIN_DATA - 1)) state <= FCS;
        end
        FCS: begin
          out_en   <= 1'b1;
          out_byte <= ~crc[8*count[1:0] +: 8] ^ {8{invert}};
          count    <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end
        GAP: begin
          count <= count + 1'b1;
          if (count == 4'(IFG_BYTES - 1)) state <= IDLE;
        end
        DISCARD: begin
          if (tx_valid && tx_last) state <= GAP;
        end
        default: state <= GAP;
      endcase
    end
  end

  // ==========================================================================
  // Output DDR registers
  // ==========================================================================

  // Low nibble and TX_EN go out with the rising edge, high nibble and
  // TX_EN xor TX_ER with the falling edge. TXC is forwarded without a
  // phase shift because the PHY adds its own delay.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]),
                    .Q(rgmii_txd[i]));
  end

  ODDRX1F u_oddr_ctl (.SCLK(clk), .RST(1'b0), .D0(out_en), .D1(out_en ^ out_er),
                      .Q(rgmii_tx_ctl));

  ODDRX1F u_oddr_clk (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
