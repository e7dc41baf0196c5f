// Behavioural DP16KD for netlist simulation, in the modes that synth_ecp5 uses: equal port widths
// of 1 to 18 bits or the 36-bit pseudo dual port, no output register, no chip select decode and no
// initial contents. A read of a word that the other port writes in the same time step returns X.
`timescale 1ns / 1ps
module DP16KD (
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
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;

  // 36-bit mode: port A writes DIA and DIB, port B reads onto DOA and DOB
  localparam WIDE = (DATA_WIDTH_A == 36);
  localparam W    = WIDE ? 36 : DATA_WIDTH_A;
  localparam AW   = (W == 36) ? 9 : (W == 18) ? 10 : (W == 9) ? 11 : (W == 4) ? 12 : (W == 2) ? 13 : 14;

  // initial contents are not modelled, so a block with any must stop the run
  localparam HAS_INIT = |{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
                         INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
                         INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
                         INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
                         INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
                         INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
                         INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
                         INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        HAS_INIT) begin
      $display("DP16KD model: unsupported configuration in %m");
      $finish(1);
    end
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  reg [W-1:0]  mem [0:(1 << AW) - 1];
  reg [17:0]   doa = 18'd0;
  reg [17:0]   dob = 18'd0;
  reg          clka_seen = 1'b0;
  reg          clkb_seen = 1'b0;
  reg          a_rise;
  reg          b_rise;
  reg          a_write;
  reg          b_write;
  reg [AW-1:0] a_word;
  reg [AW-1:0] b_word;
  reg [AW-1:0] a_wr_word;
  reg [AW-1:0] b_wr_word;
  reg [AW-1:0] a_rd_word;
  reg [AW-1:0] b_rd_word;
  realtime     a_wr_time = -1.0;
  realtime     b_wr_time = -1.0;
  realtime     a_rd_time = -1.0;
  realtime     b_rd_time = -1.0;
  integer      i;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // Contents start random, as in the wrapper bodies of the RTL, from Verilator's seed. Another
  // simulator keeps X unless +tm_mem_seed=<n> is given. The output latches start at zero, as
  // the primitive's do after configuration.
  initial begin : fill
    int unsigned state;
    string       path;
    reg [W+31:0] bits;

    for (i = 0; i < (1 << AW); i = i + 1)
      mem[i] = {W{1'bx}};
`ifdef VERILATOR
    state = $urandom;
`else
    if (!$value$plusargs("tm_mem_seed=%d", state))
      disable fill;
`endif
    path = $sformatf("%m");
    for (int n = 0; n < path.len(); n++)
      state = state * 32'd33 + {24'd0, path[n]};
    state |= 32'd1;

    bits = '0;
    for (i = 0; i < (1 << AW); i = i + 1) begin
      for (int b = 0; b < W; b += 32) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        bits = {bits[W-1:0], state};
      end
      mem[i] = bits[W-1:0];
    end
  end

  // byte enables sit in the low address bits in the 18 and 36-bit modes
  function [W-1:0] merge(input [W-1:0] old, input [W-1:0] data, input [3:0] be);
    integer b;
    begin
      merge = old;
      if (W >= 18) begin
        for (b = 0; b < W / 9; b = b + 1)
          if (be[b])
            merge[9 * b +: 9] = data[9 * b +: 9];
      end else begin
        merge = data;
      end
    end
  endfunction

  // Both ports live in one process, so the array and the outputs have one driver each. With a
  // process per port, the Verilator build did not keep the order of the two ports'
  // non-blocking writes to one output, and a collision X then landed on the next read. Reads
  // are taken before the writes of the same edge. A write that meets a read of the same word
  // at the same time, in this activation or an earlier one, makes that read X.
  always @(CLKA or CLKB or RSTA or RSTB) begin
    a_rise    = CLKA && !clka_seen;
    b_rise    = CLKB && !clkb_seen;
    clka_seen = CLKA;
    clkb_seen = CLKB;
    a_word    = ada[13 -: AW];
    b_word    = adb[13 -: AW];
    a_write   = a_rise && CEA && (WIDE ? (|ada[3:0]) : WEA);
    b_write   = b_rise && CEB && !WIDE && WEB;

    // reads
    if (a_rise && CEA && !WIDE) begin
      if (!WEA) begin
        doa <= (b_write && b_word == a_word) || (b_wr_time == $realtime && b_wr_word == a_word) ? 18'bx : mem[a_word];
        a_rd_word = a_word;
        a_rd_time = $realtime;
      end else if (WRITEMODE_A == "WRITETHROUGH") begin
        doa <= merge(mem[a_word], {18'd0, dia}, ada[3:0]);
      end else if (WRITEMODE_A == "READBEFOREWRITE") begin
        doa <= mem[a_word];
      end
    end
    if (b_rise && CEB && WIDE) begin
      {dob, doa} <= (a_write && a_word == b_word) || (a_wr_time == $realtime && a_wr_word == b_word) ? 36'bx : mem[b_word];
      b_rd_word = b_word;
      b_rd_time = $realtime;
    end else if (b_rise && CEB) begin
      if (!WEB) begin
        dob <= (a_write && a_word == b_word) || (a_wr_time == $realtime && a_wr_word == b_word) ? 18'bx : mem[b_word];
        b_rd_word = b_word;
        b_rd_time = $realtime;
      end else if (WRITEMODE_B == "WRITETHROUGH") begin
        dob <= merge(mem[b_word], {18'd0, dib}, adb[3:0]);
      end else if (WRITEMODE_B == "READBEFOREWRITE") begin
        dob <= mem[b_word];
      end
    end

    // writes, and the reads of an earlier activation at this time that they meet
    if (a_write) begin
      mem[a_word] <= merge(mem[a_word], WIDE ? {dib, dia} : {18'd0, dia}, ada[3:0]);
      if (!b_rise && b_rd_time == $realtime && b_rd_word == a_word) begin
        if (WIDE)
          {dob, doa} <= 36'bx;
        else
          dob <= 18'bx;
      end
      a_wr_word = a_word;
      a_wr_time = $realtime;
    end
    if (b_write) begin
      mem[b_word] <= merge(mem[b_word], {18'd0, dib}, adb[3:0]);
      if (!a_rise && a_rd_time == $realtime && a_rd_word == b_word)
        doa <= 18'bx;
      b_wr_word = b_word;
      b_wr_time = $realtime;
    end

    // output resets, not gated by the clock enable
    if (RESETMODE == "SYNC" && a_rise && RSTA && !WIDE)
      doa <= 18'd0;
    if (RESETMODE == "SYNC" && b_rise && RSTB) begin
      dob <= 18'd0;
      if (WIDE)
        doa <= 18'd0;
    end
    if (RESETMODE == "ASYNC" && RSTA && !WIDE)
      doa <= 18'd0;
    if (RESETMODE == "ASYNC" && RSTB) begin
      dob <= 18'd0;
      if (WIDE)
        doa <= 18'd0;
    end
  end

endmodule
