// ============================================================================
// dp16kd.sv : behavioral ECP5 block RAM for netlist simulation
// ============================================================================

`timescale 1ps/1ps

// The DP16KD in the yosys cell library declares only parameters and ports, so
// every block RAM of a netlist would read zero. This model covers the modes
// that synth_ecp5 uses here: equal port widths of 1 to 18 bits, the 36-bit
// pseudo dual port (port A writes, port B reads), no output register, clocks
// not inverted, chip select decode 0b000 and all-zero INITVAL. Any other
// setting stops the run. It is read before cells_sim.v and takes precedence
// (MODDUP).
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter INIT_DATA           = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ---------------------------------------------------------------- settings
  localparam bit PDP   = DATA_WIDTH_A == 36;
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int LOW   = WIDTH == 1 ? 0 : WIDTH == 2 ? 1 : WIDTH == 4 ? 2 :
                         WIDTH == 9 ? 3 : WIDTH == 18 ? 4 : 5;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B ||
        !(WIDTH inside {1, 2, 4, 9, 18, 36}) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        (INITVAL_00 |
      INITVAL_00 |
      INITVAL_01 |
      INITVAL_02 |
      INITVAL_03 |
      INITVAL_04 |
      INITVAL_05 |
      INITVAL_06 |
      INITVAL_07 |
      INITVAL_08 |
      INITVAL_09 |
      INITVAL_0A |
      INITVAL_0B |
      INITVAL_0C |
      INITVAL_0D |
      INITVAL_0E |
      INITVAL_0F |
      INITVAL_10 |
      INITVAL_11 |
      INITVAL_12 |
      INITVAL_13 |
      INITVAL_14 |
      INITVAL_15 |
      INITVAL_16 |
      INITVAL_17 |
      INITVAL_18 |
      INITVAL_19 |
      INITVAL_1A |
      INITVAL_1B |
      INITVAL_1C |
      INITVAL_1D |
      INITVAL_1E |
      INITVAL_1F |
      INITVAL_20 |
      INITVAL_21 |
      INITVAL_22 |
      INITVAL_23 |
      INITVAL_24 |
      INITVAL_25 |
      INITVAL_26 |
      INITVAL_27 |
      INITVAL_28 |
      INITVAL_29 |
      INITVAL_2A |
      INITVAL_2B |
      INITVAL_2C |
      INITVAL_2D |
      INITVAL_2E |
      INITVAL_2F |
      INITVAL_30 |
      INITVAL_31 |
      INITVAL_32 |
      INITVAL_33 |
      INITVAL_34 |
      INITVAL_35 |
      INITVAL_36 |
      INITVAL_37 |
      INITVAL_38 |
      INITVAL_39 |
      INITVAL_3A |
      INITVAL_3B |
      INITVAL_3C |
      INITVAL_3D |
      INITVAL_3E |
      INITVAL_3F) != 320'h0)
      $fatal(1, "DP16KD %m: setting not covered by tb/models/dp16kd.sv");
  end

  // ---------------------------------------------------------------- pins
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // ---------------------------------------------------------------- array
  // One bit per cell, so a word of any width starts at address * width
  logic mem [0:18431];

  initial
    for (int i = 0; i < 18432; i++)
      mem[i] = 1'b0;

  // Byte enables sit on the low address bits in the 18- and 36-bit modes
  function automatic bit enabled(input logic [13:0] address, input int bit_index);
    if (WIDTH == 36)
      return address[bit_index / 9];
    if (WIDTH == 18)
      return address[bit_index / 9];
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- ports
  // Writes are nonblocking, so a read of the same word on the other port at
  // the same edge returns the old data, as the RTL memories do.
  always @(posedge CLKA or posedge RSTA) begin
    int          base;
    logic [35:0] old_word;
    logic [35:0] new_word;

    if (RSTA) begin
      if (!PDP)
        out_a <= '0;
    end else if (CEA && select_a) begin
      base     = int'(address_a >> LOW) * WIDTH;
      new_word = PDP ? {data_b, data_a} : 36'(data_a);
      for (int i = 0; i < WIDTH; i++)
        old_word[i] = mem[base + i];
      if (WEA) begin
        for (int i = 0; i < WIDTH; i++)
          if (enabled(address_a, i))
            mem[base + i] <= new_word[i];
      end
      if (!PDP) begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          out_a <= old_word[17:0];
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= new_word[17:0];
      end
    end
  end

  always @(posedge CLKB or posedge RSTB) begin
    int          base;
    logic [35:0] old_word;
    logic [35:0] new_word;

    if (RSTB) begin
      out_b <= '0;
      if (PDP)
        out_a <= '0;
    end else if (CEB && select_b) begin
      base     = int'(address_b >> LOW) * WIDTH;
      new_word = 36'(data_b);
      for (int i = 0; i < WIDTH; i++)
        old_word[i] = mem[base + i];
      if (PDP) begin
        out_a <= old_word[17:0];
        out_b <= old_word[35:18];
      end else begin
        if (WEB) begin
          for (int i = 0; i < WIDTH; i++)
            if (enabled(address_b, i))
              mem[base + i] <= new_word[i];
        end
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
          out_b <= old_word[17:0];
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= new_word[17:0];
      end
    end
  end

endmodule
