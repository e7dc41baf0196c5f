// Behavioural ECP5 cells for the board-top testbench, where the Yosys ECP5 library has none or
// its model does not build in Verilator
`timescale 1ps / 1ps

// PLL. The VCO runs at CLKI / CLKI_DIV x CLKFB_DIV x the feedback output's divider, measured
// from CLKI. Each output divides the VCO by its DIV with a 50% duty cycle and is shifted by
// (CPHASE - (DIV - 1)) VCO cycles plus FPHASE eighths, so CPHASE = DIV - 1 means no shift, and
// the feedback output has its rising edges on those of CLKI. A PHASESTEP rising edge moves the
// output chosen by PHASESEL (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by one eighth of a VCO cycle,
// later with PHASEDIR low and earlier with it high, from its next rising edge on. This
// direction, the step size and the CPHASE convention are the assumptions of the pin plan. The
// outputs start, and LOCK rises, LOCK_CYCLES + 1 reference cycles after CLKI settles, and every
// output edge that falls on one instant changes in the same evaluation.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter int LOCK_CYCLES = 16
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam int DIVIDER [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int CPHASE [4]  = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
  localparam int FPHASE [4]  = '{CLKOP_FPHASE, CLKOS_FPHASE, CLKOS2_FPHASE, CLKOS3_FPHASE};
  localparam bit ENABLED [4] = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                                 CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};
  localparam int FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                                (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam bit FEEDBACK_KNOWN = FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "CLKOS2" ||
                                 FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OP" || FEEDBK_PATH == "INT_OS" ||
                                 FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "INT_OS3";

  initial
    if (!FEEDBACK_KNOWN) $fatal(1, "EHXPLLL model: feedback path %s is not modelled", FEEDBK_PATH);

  // reference period, measured
  realtime last_reference = 0;
  realtime reference_period = 0;
  int      settled = 0;
  bit      running = 1'b0;
  realtime start_time = 0;

  always @(posedge CLKI) begin
    if (last_reference > 0) begin
      if (reference_period > 0 && ($realtime - last_reference - reference_period) < 1.0 &&
          ($realtime - last_reference - reference_period) > -1.0)
        settled = settled + 1;
      else
        settled = 0;
      reference_period = $realtime - last_reference;
    end
    last_reference = $realtime;
    if (!running && settled >= LOCK_CYCLES) begin
      start_time = $realtime;
      running = 1'b1;
    end
  end

  // phase steps, counted in eighths of a VCO cycle
  int steps [4] = '{0, 0, 0, 0};
  int output_select;

  assign output_select = PHASESEL1 ? (PHASESEL0 ? 0 : 3) : (PHASESEL0 ? 2 : 1);

  always @(posedge PHASESTEP)
    if (DPHASE_SOURCE == "ENABLED" && running)
      steps[output_select] = steps[output_select] + (PHASEDIR ? -1 : 1);

  // outputs
  logic [3:0] level = 4'b0;
  logic       locked = 1'b0;

  initial begin : outputs
    real     eighth;
    real     next_edge [4];
    real     soonest;
    real     shift;
    int      applied [4];

    wait (running);
    eighth = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV) / 8.0;
    for (int k = 0; k < 4; k++) begin
      shift = 8.0 * (CPHASE[k] - (DIVIDER[k] - 1)) + FPHASE[k];
      while (shift < 0) shift = shift + 8.0 * DIVIDER[k];
      next_edge[k] = start_time + reference_period + eighth * shift;
      applied[k] = 0;
    end

    forever begin
      soonest = next_edge[0];
      for (int k = 1; k < 4; k++)
        if (next_edge[k] < soonest) soonest = next_edge[k];
      if (soonest > $realtime) #(soonest - $realtime);
      locked = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (next_edge[k] <= $realtime + 0.5) begin
          level[k] = ENABLED[k] ? !level[k] : 1'b0;
          if (!level[k]) begin
            // a step takes effect on the rising edge that follows
            next_edge[k] = next_edge[k] + eighth * (4.0 * DIVIDER[k] + (steps[k] - applied[k]));
            applied[k] = steps[k];
          end else begin
            next_edge[k] = next_edge[k] + eighth * 4.0 * DIVIDER[k];
          end
        end
      end
    end
  end

  assign CLKOP    = level[0];
  assign CLKOS    = level[1];
  assign CLKOS2   = level[2];
  assign CLKOS3   = level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = level[0];

endmodule

// Generic X1 DDR input. D is taken on the rising and on the following falling edge of SCLK,
// and both leave together at the next rising edge, Q0 the rising-edge bit.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0 = 1'b0,
  output logic Q1 = 1'b0
);

  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0       <= rise_bit;
      Q1       <= fall_bit;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_bit <= 1'b0;
    else
      fall_bit <= D;

endmodule

// Generic X1 DDR output. D0 and D1 are taken at a rising edge of SCLK and leave in the next
// period, D0 while SCLK is high and D1 while it is low. The cell's own pipeline latency is not
// modelled, and since every ODDRX1F of the top has the same one, no relation between pins
// depends on it.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic first = 1'b0;
  logic second = 1'b0;
  logic high_bit = 1'b0;
  logic low_bit = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first    <= 1'b0;
      second   <= 1'b0;
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      first    <= D0;
      second   <= D1;
      high_bit <= first;
      low_bit  <= second;
    end

  assign Q = SCLK ? high_bit : low_bit;

endmodule

// Input delay. Its delay only moves the input register's window, which the testbench's pin
// models place where the interface budget puts it, so the model passes A straight through.
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// Pad. The Yosys library's TRELLIS_IO compares T with z, which Verilator rejects as a tristate
// on a top-level port, so this one takes T as a plain enable (1 releases the pad).
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
