// Port lists of the ECP5 I/O cells that Yosys keeps in its simulation library, for read_slang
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
