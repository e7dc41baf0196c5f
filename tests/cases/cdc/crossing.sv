// Two flops on unrelated clocks, joined through a synchronizer or, with RAW, directly
module cdc_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic launch;
  logic landed;

  always_ff @(posedge clk_a)
    launch <= d;

`ifdef RAW
  always_ff @(posedge clk_b)
    landed <= launch;
`else
  tm_sync u_sync (.clk(clk_b), .rst_n(1'b1), .d(launch), .q(landed));
`endif

  always_ff @(posedge clk_b)
    q <= landed;

endmodule
