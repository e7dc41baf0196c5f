// SECDED check and correction of data and check bits, shared by the decoders and the memory wrappers
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module tm_secded_fix #(
  parameter int W = 64,
  parameter int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                    (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9
) (
  input  logic [W-1:0] data,
  input  logic [R:0]   check,
  output logic [W-1:0] corrected,
  output logic [R:0]   corrected_check,
  output logic         single,
  output logic         double
);

  localparam int RL   = R - R / 2;
  localparam int LO_N = 1 << RL;
  localparam int HI_N = 1 << (R - RL);

  logic [LO_N-1:0] lo_hot;
  logic [HI_N-1:0] hi_hot;
  logic            parity;

  tm_secded_locate #(.W(W), .R(R)) u_locate (
    .data   (data),
    .check  (check),
    .lo_hot (lo_hot),
    .hi_hot (hi_hot),
    .parity (parity),
    .single (single),
    .double (double)
  );

  tm_secded_flip #(.W(W), .R(R)) u_flip (
    .data            (data),
    .check           (check),
    .lo_hot          (lo_hot),
    .hi_hot          (hi_hot),
    .parity          (parity),
    .corrected       (corrected),
    .corrected_check (corrected_check)
  );

endmodule
