// RGMII pads of one port: DDR input cells on the PHY's RXC and DDR output cells on clk_tx and clk_tx90.
// At 1000 Mb/s TXC is a constant 1-0 pattern on clk_tx90, 2 ns after the data. At 10 and 100 Mb/s
// the MAC's TXC pattern is moved into clk_tx90 on its falling edge, 6 ns after clk_tx, and leaves
// on the next clk_tx90 rising edge, so TXC comes 10 ns later than it would from clk_tx. That is
// small against the 20 or 200 ns half period, and the crossing stays a timed half-cycle path.
module tm_fpga_rgmii_io (
  input  logic       rxc,
  input  logic       rx_ctl_pin,
  input  logic [3:0] rxd_pin,
  output logic       txc_pin,
  output logic       tx_ctl_pin,
  output logic [3:0] txd_pin,

  input  logic       clk_tx,
  input  logic       clk_tx90,
  output logic       clk_rx,
  output logic [7:0] rxd,           // [3:0] rising edge, [7:4] falling edge
  output logic [1:0] rx_ctl,
  input  logic [7:0] txd,
  input  logic [1:0] tx_ctl,
  input  logic [1:0] txc_pattern,
  input  logic       tx_gigabit
);

  assign clk_rx = rxc;

  // receive
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rxd_pin[i]), .SCLK(rxc), .RST(1'b0), .Q0(rxd[i]), .Q1(rxd[i + 4]));
  end

  IDDRX1F u_rx_ctl (.D(rx_ctl_pin), .SCLK(rxc), .RST(1'b0), .Q0(rx_ctl[0]), .Q1(rx_ctl[1]));

  // transmit data
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.D0(txd[i]), .D1(txd[i + 4]), .SCLK(clk_tx), .RST(1'b0), .Q(txd_pin[i]));
  end

  ODDRX1F u_tx_ctl (.D0(tx_ctl[0]), .D1(tx_ctl[1]), .SCLK(clk_tx), .RST(1'b0), .Q(tx_ctl_pin));

  // transmit clock
  logic [1:0] txc_slow;
  logic       gigabit;

  always_ff @(negedge clk_tx90) begin
    txc_slow <= txc_pattern;
    gigabit  <= tx_gigabit;
  end

  ODDRX1F u_txc (
    .D0   (gigabit ? 1'b1 : txc_slow[0]),
    .D1   (gigabit ? 1'b0 : txc_slow[1]),
    .SCLK (clk_tx90),
    .RST  (1'b0),
    .Q    (txc_pin)
  );

endmodule
