// ============================================================================
// mdio_master.sv : register-driven clause 22 MDIO master
// ============================================================================

module mdio_master #(
  parameter int HALF_PERIOD = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [26:0] command,
  output logic [31:0] status,

  output logic        mdc,
  inout  wire         mdio
);

  localparam int FRAME_BITS = 64;

  logic        busy, is_read;
  logic [63:0] frame;
  logic [6:0]  bit_count;
  logic [$clog2(HALF_PERIOD)-1:0] divider;
  logic        drive, mdio_out;
  logic [15:0] data;
  logic [9:0]  target;
  logic        mdio_in;
  logic        mdc_phase;
  logic        sample;

  // ==========================================================================
  // Pins
  // ==========================================================================

  // The pins follow the frame logic one cycle late. mdc is not reset with
  // the core, because a reset in a high phase would cut it below the 160 ns
  // of clause 22. It holds every level for at least HALF_PERIOD cycles
  // instead, and the lag this can leave after a reset ends in the idle
  // period of the released frame, while mdio is released.
  logic                           drive_pin;
  logic                           mdio_pin;
  logic                           mdc_pin  = 1'b0;
  logic [$clog2(HALF_PERIOD)-1:0] mdc_held = '0;
  logic                           mdc_settled;

  assign mdc_settled = mdc_held == $bits(mdc_held)'(HALF_PERIOD - 1);
  assign mdc         = mdc_pin;
  assign mdio        = drive_pin ? mdio_pin : 1'bz;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_pin <= 1'b0;
      mdio_pin  <= 1'b1;
    end else begin
      drive_pin <= drive;
      mdio_pin  <= mdio_out;
    end
  end

  always_ff @(posedge clk) begin
    if (mdc_settled && mdc_pin != mdc_phase) begin
      mdc_pin  <= mdc_phase;
      mdc_held <= '0;
    end else if (!mdc_settled) begin
      mdc_held <= mdc_held + 1'b1;
    end
  end

  sync_bit u_sync_mdio (.clk(clk), .rst_n(rst_n), .d(mdio), .q(mdio_in));

  assign status = {busy, 4'd0, is_read, target, data};

  // ==========================================================================
  // Frame
  // ==========================================================================

  // MDC low and high phases are HALF_PERIOD core cycles each. Bits change on
  // the falling edge and are sampled in the last cycle before the rising one.
  // A PHY may drive the last bit of a read until 300 ns after its rising
  // edge. The frame is therefore followed by an idle period with mdc low,
  // whose two phases count as bits 64 and 65, and busy falls at its end.
  logic phase_end;

  assign phase_end = divider == $bits(divider)'(HALF_PERIOD - 1);

  // A reset starts a frame with mdio released. A PHY whose frame was cut
  // takes the rest of it from the pull-up and then sees at least 32 ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b1;
      is_read   <= 1'b0;
      mdc_phase <= 1'b0;
      sample    <= 1'b0;
      drive     <= 1'b0;
      mdio_out  <= 1'b1;
      divider   <= '0;
      bit_count <= '0;
      data      <= '0;
      target    <= '0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        is_read   <= command[26];
        target    <= command[25:16];
        data      <= command[15:0];
        frame     <= {32'hFFFF_FFFF, 2'b01, command[26] ? 2'b10 : 2'b01, command[25:16],
                      command[26] ? 2'b11 : 2'b10, command[15:0]};
        bit_count <= '0;
        divider   <= '0;
        mdc_phase <= 1'b0;
        drive     <= 1'b1;
        mdio_out  <= 1'b1;
      end
    end else begin
      divider <= phase_end ? '0 : divider + 1'b1;

      // read data, sampled one cycle late like the pins
      sample <= phase_end && !mdc_phase && !bit_count[6] && is_read && bit_count >= 7'd48;
      if (sample) data <= {data[14:0], mdio_in};

      if (phase_end && !mdc_phase && !bit_count[6]) mdc_phase <= 1'b1;

      if (phase_end && (mdc_phase || bit_count[6])) begin
        mdc_phase <= 1'b0;
        bit_count <= bit_count + 1'b1;
        frame     <= {frame[62:0], 1'b1};
        if (bit_count == 7'(FRAME_BITS + 1)) busy <= 1'b0;
        if (bit_count == 7'(FRAME_BITS - 1) || (is_read && bit_count == 7'd45)) drive <= 1'b0;
      end

      mdio_out <= frame[63];
    end
  end

endmodule
