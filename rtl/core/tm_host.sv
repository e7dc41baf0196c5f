// Host FIFO bridge, register bus master, global registers and counters (port skeleton)
module tm_host
  import tm_pkg::*;
(
  input  logic                  arst_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // synchronous FIFO bridge chip, clk_host domain
  input  logic                  clk_host,
  input  logic [7:0]            usb_d_in,
  output logic [7:0]            usb_d_out,
  output logic                  usb_d_oe,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n,

  // register bus to the units, valid gated per unit
  output rb_req_t [15:0]        rb_req,
  input  rb_rsp_t [15:0]        rb_rsp,

  // soft resets, core clock levels
  output logic [NPORT-1:0]      soft_reset_rx,
  output logic                  soft_reset_tx,
  output logic                  soft_reset_host,

  // PHY management
  output logic                  mdc,
  output logic                  mdio_out,
  output logic                  mdio_oe,
  input  logic                  mdio_in,
  output logic [NPORT-1:0]      phy_reset_n,

  // SDRAM read capture phase, to the PLL
  input  logic [1:0]            sdram_rd_held,
  output logic                  sdram_phase_step,
  output logic                  sdram_phase_dir,

  // memory errors
  output mem_ctl_t              mem_ctl,
  input  mem_stat_t             mem_stat,      // OR of every unit's selected memory

  // counted events
  input  logic [EV_W-1:0]       events,
  input  logic                  enq_valid,
  input  logic [QID_W-1:0]      enq_qid,
  input  logic [1:0]            deq_valid,
  input  logic [1:0][QID_W-1:0] deq_qid
);
endmodule
