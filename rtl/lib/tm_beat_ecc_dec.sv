// Beat check and correction, two (72,64) halves
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module tm_beat_ecc_dec (
  input  logic [127:0] data,
  input  logic [15:0]  ecc,
  output logic [127:0] corrected,
  output logic         single,
  output logic         double
);

  logic [1:0] half_single;
  logic [1:0] half_double;
  logic [15:0] corrected_ecc;

  tm_secded_fix #(.W(64)) u_low (
    .data            (data[63:0]),
    .check           (ecc[7:0]),
    .corrected       (corrected[63:0]),
    .corrected_check (corrected_ecc[7:0]),
    .single          (half_single[0]),
    .double          (half_double[0])
  );

  tm_secded_fix #(.W(64)) u_high (
    .data            (data[127:64]),
    .check           (ecc[15:8]),
    .corrected       (corrected[127:64]),
    .corrected_check (corrected_ecc[15:8]),
    .single          (half_single[1]),
    .double          (half_double[1])
  );

  assign double = |half_double;
  assign single = (|half_single) && !double;

  logic unused;
  assign unused = ^corrected_ecc;

endmodule
