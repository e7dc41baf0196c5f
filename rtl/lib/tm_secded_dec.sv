// Extended Hamming SECDED decoder
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module tm_secded_dec #(
  parameter int W = 64,
  parameter int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                    (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9
) (
  input  logic [W-1:0] data,
  input  logic [R:0]   check,
  output logic [W-1:0] corrected,
  output logic         single,
  output logic         double
);

  logic [R:0] corrected_check;

  tm_secded_fix #(.W(W), .R(R)) u_fix (
    .data            (data),
    .check           (check),
    .corrected       (corrected),
    .corrected_check (corrected_check),
    .single          (single),
    .double          (double)
  );

  logic unused;
  assign unused = ^corrected_check;

endmodule
