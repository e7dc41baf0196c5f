// A reset of clock a on a global network, into a reset synchronizer of clock b or, with RAW,
// straight into a flop of clock b
module cdc_reset_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic        rst_a_n;
  logic [15:0] shift;
  logic        toggle;

  tm_reset_sync u_rst_a (.clk(clk_a), .arst_n(d), .rst_n(rst_a_n));

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n)
      shift <= '0;
    else
      shift <= {shift[14:0], 1'b1};
  end

`ifdef RAW
  always_ff @(posedge clk_b or negedge rst_a_n) begin
    if (!rst_a_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end
`else
  logic rst_b_n;

  tm_reset_sync u_rst_b (.clk(clk_b), .arst_n(rst_a_n), .rst_n(rst_b_n));

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end
`endif

  assign q = toggle ^ shift[15];

endmodule
