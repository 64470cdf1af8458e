// Behavioural model of the ECP5 block RAM DP16KD, for netlist simulation only

`timescale 1ps / 1ps

// The model covers the modes that synthesis of this design produces and stops
// on any other. Both ports use one width. At 36 bits port A writes and port B
// reads, with the word on DOB:DOA. Byte enables sit on the low address pins at
// 18 and 36 bits. Block RAM initial values other than zero are not modelled.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter     REGMODE_A = "NOREG",
  parameter     REGMODE_B = "NOREG",
  parameter     RESETMODE = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A = "0b000",
  parameter     CSDECODE_B = "0b000",
  parameter     WRITEMODE_A = "NORMAL",
  parameter     WRITEMODE_B = "NORMAL",
  parameter     CLKAMUX = "CLKA",
  parameter     CLKBMUX = "CLKB",
  parameter     GSR = "ENABLED",
  parameter     INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int SHIFT = (WIDTH == 36) ? 5 : (WIDTH == 18) ? 4 : (WIDTH == 9) ? 3 :
                         (WIDTH == 4) ? 2 : (WIDTH == 2) ? 1 : 0;
  localparam int WORDS = 1 << (14 - SHIFT);
  localparam bit WIDE  = (WIDTH == 36);

  // CSDECODE is written "0bxyz", and bit 0 of each ASCII digit is its value
  localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  localparam logic [319:0] INIT_ANY =
      INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
      INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
      INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
      INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
      INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
      INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
      INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
      INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

  // Supported modes
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: ports of different widths (%0d, %0d) are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD %m: width %0d does not exist", WIDTH);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if (RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: only RESETMODE ASYNC is modelled");
    if (CLKAMUX != "CLKA" && CLKAMUX != "INV" || CLKBMUX != "CLKB" && CLKBMUX != "INV")
      $fatal(1, "DP16KD %m: clock selection is not modelled");
    if (INIT_ANY != '0)
      $fatal(1, "DP16KD %m: initial contents other than zero are not modelled");
  end

  // Pins gathered into words
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                      ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                      ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  logic clock_a, clock_b;
  logic enable_a, enable_b;
  logic reset_a, reset_b;

  assign clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  assign clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  assign enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  assign enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
  assign reset_a  = WIDE ? RSTB : RSTA;
  assign reset_b  = RSTB;

  // Write data and byte lanes
  function automatic logic [35:0] lane_mask(input logic [13:0] address);
    logic [35:0] mask;
    mask = '0;
    if (WIDTH == 36) begin
      for (int lane = 0; lane < 4; lane++)
        if (address[lane]) mask[9 * lane +: 9] = '1;
    end else if (WIDTH == 18) begin
      for (int lane = 0; lane < 2; lane++)
        if (address[lane]) mask[9 * lane +: 9] = '1;
    end else begin
      mask[WIDTH - 1:0] = '1;
    end
    return mask;
  endfunction

  logic [35:0] write_a, write_b;
  logic [35:0] mask_a, mask_b;
  logic [13:0] word_a, word_b;

  assign write_a = WIDE ? {data_in_b, data_in_a} : {18'b0, data_in_a};
  assign write_b = {18'b0, data_in_b};
  assign mask_a  = lane_mask(address_a);
  assign mask_b  = lane_mask(address_b);
  assign word_a  = address_a >> SHIFT;
  assign word_b  = address_b >> SHIFT;

  // Array and read latches
  logic [35:0] memory [WORDS];
  logic [35:0] read_a, read_b;

  initial begin
    for (int word = 0; word < WORDS; word++) memory[word] = '0;
    read_a = '0;
    read_b = '0;
  end

  // Port A, write only at 36 bits
  always @(posedge clock_a or posedge reset_a)
    if (reset_a) begin
      read_a <= '0;
    end else if (enable_a) begin
      if (WEA) begin
        memory[word_a] <= (memory[word_a] & ~mask_a) | (write_a & mask_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          read_a <= (memory[word_a] & ~mask_a) | (write_a & mask_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          read_a <= memory[word_a];
      end else begin
        read_a <= memory[word_a];
      end
    end

  // Port B, read only at 36 bits
  always @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      read_b <= '0;
    end else if (enable_b) begin
      if (WEB && !WIDE) begin
        memory[word_b] <= (memory[word_b] & ~mask_b) | (write_b & mask_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          read_b <= (memory[word_b] & ~mask_b) | (write_b & mask_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          read_b <= memory[word_b];
      end else begin
        read_b <= memory[word_b];
      end
    end

  // Outputs, the unused pins of a narrow port at zero
  logic [17:0] data_out_a, data_out_b;

  assign data_out_a = WIDE ? read_b[17:0] : read_a[17:0];
  assign data_out_b = WIDE ? read_b[35:18] : read_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
