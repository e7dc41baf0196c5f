// Distributed RAM written on clk_a and read on clk_b, outside any FIFO cell
module cdc_ram_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       d,
  output logic       q
);

  logic [3:0] waddr;
  logic [3:0] raddr;
  logic       rdata;

  always_ff @(posedge clk_a)
    waddr <= waddr + 1'b1;

  always_ff @(posedge clk_b)
    raddr <= raddr + 1'b1;

  tm_rf #(.DEPTH(16), .WIDTH(1)) u_rf (
    .wclk  (clk_a),
    .we    (1'b1),
    .waddr (waddr),
    .wdata (d),
    .raddr (raddr),
    .rdata (rdata)
  );

  always_ff @(posedge clk_b)
    q <= rdata;

endmodule
