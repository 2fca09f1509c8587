// the synthesis library ships DP16KD as a black box, so the netlist
// simulation takes this model of the true dual-port block RAM
`timescale 1ps / 1fs

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  logic DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output logic DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  logic DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output logic DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // pins as buses
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a = {CSA2, CSA1, CSA0};
  assign select_b = {CSB2, CSB1, CSB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  function automatic logic [2:0] chip_select(input logic [8*5-1:0] decode);
    case (decode)
      "0b001": return 3'd1;
      "0b010": return 3'd2;
      "0b011": return 3'd3;
      "0b100": return 3'd4;
      "0b101": return 3'd5;
      "0b110": return 3'd6;
      "0b111": return 3'd7;
      default: return 3'd0;
    endcase
  endfunction

  localparam logic [2:0] SELECT_A = chip_select(CSDECODE_A);
  localparam logic [2:0] SELECT_B = chip_select(CSDECODE_B);

  // 1,024 rows of two 9-bit bytes. x18 and x9 use every bit; x4, x2 and x1
  // leave out the ninth bit of each byte
  logic [17:0] rows [0:1023];

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // each INITVAL holds 16 rows of 20 bits, of which the low 18 are used
  initial
    for (int row = 0; row < 1024; row++)
      rows[row] = INITVAL[row * 20 +: 18];

  // physical bit of bit k of a word without the ninth bits
  function automatic int packed_bit(input int k);
    return k < 8 ? k : k + 1;
  endfunction

  // x36 is the pseudo dual-port mode, written on port A and read on port B,
  // with the two halves of a word in rows 2a and 2a + 1
  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [17:0] row;
    logic [35:0] word;
    int first;
    row = rows[address[13:4]];
    word = '0;
    case (width)
      36: word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
      18: word[17:0] = row;
      9: word[8:0] = address[3] ? row[17:9] : row[8:0];
      default: begin
        first = width == 4 ? 4 * address[3:2] : width == 2 ? 2 * address[3:1] : address[3:0];
        for (int k = 0; k < width; k++) word[k] = row[packed_bit(first + k)];
      end
    endcase
    return word;
  endfunction

  // the low address pins are the byte enables in x18 and x36
  task automatic write_word(input int width, input logic [13:0] address, input logic [35:0] word);
    logic [17:0] row;
    int first;
    row = rows[address[13:4]];
    case (width)
      36: begin
        for (int half = 0; half < 2; half++) begin
          row = rows[{address[13:5], half[0]}];
          if (address[2 * half]) row[8:0] = word[18 * half +: 9];
          if (address[2 * half + 1]) row[17:9] = word[18 * half + 9 +: 9];
          rows[{address[13:5], half[0]}] = row;
        end
      end
      18: begin
        if (address[0]) row[8:0] = word[8:0];
        if (address[1]) row[17:9] = word[17:9];
      end
      9: if (address[3]) row[17:9] = word[8:0]; else row[8:0] = word[8:0];
      default: begin
        first = width == 4 ? 4 * address[3:2] : width == 2 ? 2 * address[3:1] : address[3:0];
        for (int k = 0; k < width; k++) row[packed_bit(first + k)] = word[k];
      end
    endcase
    if (width != 36) rows[address[13:4]] = row;
  endtask

  // ports
  logic clock_a, clock_b, async_reset_a, async_reset_b;
  logic [35:0] write_data_a, latch_a, latch_b, register_a, register_b;

  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign async_reset_a = RESETMODE == "ASYNC" && RSTA;
  assign async_reset_b = RESETMODE == "ASYNC" && RSTB;
  assign write_data_a = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'd0, data_in_a};

  initial begin
    latch_a = '0;
    latch_b = '0;
    register_a = '0;
    register_b = '0;
  end

  always @(posedge clock_a or posedge async_reset_a)
    if (RSTA) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (OCEA) register_a <= latch_a;
      if (CEA && select_a == SELECT_A) begin
        if (WEA) begin
          if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
          write_word(DATA_WIDTH_A, address_a, write_data_a);
          if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_word(DATA_WIDTH_A, address_a);
        end else latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (RSTB) begin
      latch_b <= '0;
      register_b <= '0;
    end else begin
      if (OCEB) register_b <= latch_b;
      if (CEB && select_b == SELECT_B) begin
        if (WEB) begin
          if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
          write_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b});
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
        end else latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end

  // a 36-bit read comes out on both sets of output pins
  logic [35:0] out_a, out_b;

  assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign data_out_a = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign data_out_b = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
