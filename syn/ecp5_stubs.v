// Port lists of the ECP5 cells that Yosys keeps in its simulation library, for read_slang
(* blackbox *)
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
endmodule

(* blackbox *)
module OFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3BX (input D, input SP, input SCLK, input PD, output Q);
  parameter GSR = "ENABLED";
endmodule

// string parameters stay untyped, or nextpnr reads them as numbers
(* blackbox *)
module TRELLIS_FF (input CLK, input LSR, input CE, input DI, input M, output Q);
  parameter GSR = "ENABLED";
  parameter CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter LSRMODE = "LSR";
endmodule
