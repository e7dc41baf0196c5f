// RGMII MAC with speed bridge, pause and clock-loss recovery (port skeleton)
module tm_mac
  import tm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  arst_n,        // board reset and PLL lock, asynchronous

  // receive clock domain, from the input DDR cells
  input  logic                  clk_rx,
  input  logic [7:0]            rxd,           // [3:0] rising edge, [7:4] falling edge
  input  logic [1:0]            rx_ctl,        // [0] RX_DV at rising edge, [1] RX_DV xor RX_ER at falling edge

  // transmit clock domain, to the output DDR cells
  input  logic                  clk_tx,
  input  logic                  rst_tx_n,
  output logic [7:0]            txd,           // [3:0] rising edge, [7:4] falling edge
  output logic [1:0]            tx_ctl,        // [0] TX_EN at rising edge, [1] TX_EN xor TX_ER at falling edge
  output logic [1:0]            txc_pattern,   // TXC level at rising and falling edge for 10 and 100 Mb/s
  output logic                  tx_gigabit,    // TXC comes from clk_tx90 when set

  // core clock domain
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rx_soft_reset, // level, holds the receive domain in reset

  // committed frames to the classifier
  output logic                  rx_valid,
  input  logic                  rx_ready,
  output beat_t                 rx_beat,
  output logic [LEN_W-1:0]      rx_len,        // length of the current frame, valid with rx_valid

  // frames from the egress path
  input  logic                  tx_valid,
  output logic                  tx_ready,
  input  beat_t                 tx_beat,

  input  logic                  pause_req,     // admission asks for XOFF

  // registers, memory errors, events
  input  rb_req_t               rb_req,
  output rb_rsp_t               rb_rsp,
  input  mem_ctl_t              mem_ctl,
  output mem_stat_t             mem_stat,
  output logic [EV_PER_MAC-1:0] events,
  output logic                  link_ok
);
endmodule
