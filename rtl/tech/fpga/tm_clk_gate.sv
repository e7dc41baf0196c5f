// Clock gate, FPGA body: the clock is passed through and the gate becomes an enable
module tm_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic clk_out,
  output logic en_out
);

  assign clk_out = clk;
  assign en_out  = en || test_en;

endmodule
