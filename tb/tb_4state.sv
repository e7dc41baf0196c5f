// Four-state run of tm_chip after reset: no unknown value on any control output
`timescale 1ps / 1ps
module tb_4state;
  import tm_pkg::*;

  localparam time RUN_PS    = 40_000_000;   // 40 us after reset
  localparam time RESET_PS  = 1_000_000;    // two cycles of the slowest receive clock
  localparam time SETTLE_PS = 2_000_000;    // outputs may be unknown this long after power-on

  logic       arst_n = 1'b0;
  logic       clk_core = 1'b0, clk_tx = 1'b0, clk_sdram = 1'b0, clk_sdram_rd = 1'b0, clk_host = 1'b0;
  logic [3:0] clk_rx = '0;

  logic [NPORT-1:0][7:0] rgmii_rxd = '0, rgmii_txd;
  logic [NPORT-1:0][1:0] rgmii_rx_ctl = '0, rgmii_tx_ctl, rgmii_txc_pattern;
  logic [NPORT-1:0]      rgmii_tx_gigabit, phy_reset_n;
  logic                  mdc, mdio_out, mdio_oe;
  logic [1:0]            sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0][1:0]       sd_ba;
  logic [1:0][11:0]      sd_a;
  logic [1:0][3:0]       sd_dqm;
  logic [1:0][31:0]      sd_dq_out;
  logic                  sdram_phase_step, sdram_phase_dir;
  logic [7:0]            usb_d_out;
  logic                  usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // clocks
  always #10000 clk_core = ~clk_core;
  always #4000  clk_tx = ~clk_tx;
  always #4000  clk_sdram = ~clk_sdram;
  always @(clk_sdram) clk_sdram_rd <= #1000 clk_sdram;
  always #8333  clk_host = ~clk_host;
  always #4000  clk_rx[0] = ~clk_rx[0];
  always #4001  clk_rx[1] = ~clk_rx[1];
  always #3999  clk_rx[2] = ~clk_rx[2];
  always #4002  clk_rx[3] = ~clk_rx[3];

  tm_chip dut (
    .arst_n, .clk_core, .clk_tx, .clk_sdram, .clk_sdram_rd, .clk_host, .clk_rx,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc_pattern, .rgmii_tx_gigabit,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_reset_n,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq_out, .sd_dq_oe,
    .sd_dq_in(64'h0), .sdram_phase_step, .sdram_phase_dir,
    .usb_d_in(8'h00), .usb_d_out, .usb_d_oe, .usb_rxf_n(1'b1), .usb_txe_n(1'b1),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // control outputs, and data outputs while they are enabled
  int unknown = 0;
  int samples = 0;

  task automatic check(input string name, input logic [127:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx || value[i] === 1'bz) begin
        if (unknown < 20) $display("UNKNOWN %s bit %0d at %0t ps", name, i, $time);
        unknown++;
        break;
      end
  endtask

  // flat copies, since Icarus indexes packed arrays only with constants
  wire [7:0]  tx_ctl_flat = rgmii_tx_ctl;
  wire [31:0] txd_flat = rgmii_txd;
  wire [63:0] dq_out_flat = sd_dq_out;
  wire [3:0]  ba_flat = sd_ba;
  wire [23:0] a_flat = sd_a;

  always @(posedge clk_core) if (arst_n && $time > SETTLE_PS) begin
    samples++;
    check("rgmii_tx_ctl", 128'(rgmii_tx_ctl), 8);
    check("rgmii_txc_pattern", 128'(rgmii_txc_pattern), 8);
    check("rgmii_tx_gigabit", 128'(rgmii_tx_gigabit), 4);
    for (int p = 0; p < NPORT; p++)
      if (tx_ctl_flat[2 * p] !== 1'b0) check("rgmii_txd", 128'(txd_flat[8 * p +: 8]), 8);
    check("phy_reset_n", 128'(phy_reset_n), 4);
    check("mdc", 128'(mdc), 1);
    check("mdio_oe", 128'(mdio_oe), 1);
    if (mdio_oe !== 1'b0) check("mdio_out", 128'(mdio_out), 1);
    check("sd_cke", 128'(sd_cke), 2);
    check("sd_cs_n", 128'(sd_cs_n), 2);
    for (int c = 0; c < 2; c++)
      if (sd_cs_n[c] !== 1'b1) begin
        check("sd_ras_n", 128'(sd_ras_n[c]), 1);
        check("sd_cas_n", 128'(sd_cas_n[c]), 1);
        check("sd_we_n", 128'(sd_we_n[c]), 1);
        check("sd_ba", 128'(ba_flat[2 * c +: 2]), 2);
        check("sd_a", 128'(a_flat[12 * c +: 12]), 12);
      end
    check("sd_dqm", 128'(sd_dqm), 8);
    check("sd_dq_oe", 128'(sd_dq_oe), 2);
    for (int c = 0; c < 2; c++)
      if (sd_dq_oe[c] !== 1'b0) check("sd_dq_out", 128'(dq_out_flat[32 * c +: 32]), 32);
    check("sdram_phase_step", 128'(sdram_phase_step), 1);
    check("sdram_phase_dir", 128'(sdram_phase_dir), 1);
    check("usb_d_oe", 128'(usb_d_oe), 1);
    if (usb_d_oe !== 1'b0) check("usb_d_out", 128'(usb_d_out), 8);
    check("usb_rd_n", 128'(usb_rd_n), 1);
    check("usb_wr_n", 128'(usb_wr_n), 1);
    check("usb_oe_n", 128'(usb_oe_n), 1);
    check("usb_siwu_n", 128'(usb_siwu_n), 1);
  end

  initial begin
    #(RESET_PS) arst_n = 1'b1;
    #(RUN_PS);
    if (samples == 0) $display("RESULT FAIL no samples taken");
    else if (unknown != 0) $display("RESULT FAIL %0d unknown control output samples in %0d core cycles", unknown, samples);
    else $display("RESULT PASS no unknown control output in %0d core cycles after reset", samples);
    $finish;
  end
endmodule
