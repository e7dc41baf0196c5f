// One bit through the dual-clock FIFO cell, written on clk_a and read on clk_b
module cdc_afifo_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic r_valid;
  logic r_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tm_afifo #(.WIDTH(1), .DEPTH(16)) u_fifo (
    .wclk    (clk_a),
    .wrst_n  (1'b1),
    .w_valid (1'b1),
    .w_ready (),
    .w_data  (d),
    .rclk    (clk_b),
    .rrst_n  (1'b1),
    .r_valid (r_valid),
    .r_ready (1'b1),
    .r_data  (r_data),
    .w_level (),
    .r_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_b)
    q <= r_valid && r_data;

endmodule
