// Host FIFO bridge, register bus master, global registers and counters
//
// Bytes from the bridge chip cross into clk_core through a 16-entry host-to-core FIFO, where
// the command engine turns each command into one register bus access and queues its answer in
// the core-to-host FIFO. Units 0 (global registers) and 15 (counters) live here and answer on
// internal buses. Every status and event input and every unit's response is registered here
// first, because they come from units all over the die. The host soft reset clears the
// clk_host side and both host FIFOs together, because resetting one side of a Gray-pointer
// FIFO alone would corrupt it.
module tm_host
  import tm_pkg::*;
#(
  parameter bit PAD_REGS = 1'b0    // the pad ring registers every host FIFO pin
) (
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

  // status, core clock
  input  logic                  desc_ready,
  input  logic [1:0]            ch_up,
  input  logic [NPORT-1:0]      link_ok,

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

  localparam int FIFO_DEPTH = 16;
  localparam int LEVEL_W    = $clog2(FIFO_DEPTH) + 1;

  logic               rst_host_n;
  logic               rst_link_n;
  logic               cmd_w_valid;
  logic [7:0]         cmd_w_byte;
  logic [LEVEL_W-1:0] cmd_w_level;
  logic               cmd_r_valid;
  logic               cmd_r_ready;
  logic [7:0]         cmd_r_byte;
  logic               ans_w_valid;
  logic               ans_w_ready;
  logic [7:0]         ans_w_byte;
  logic [LEVEL_W-1:0] ans_w_level;
  logic               ans_r_valid;
  logic               ans_r_ready;
  logic [7:0]         ans_r_byte;
  logic               tx_idle;
  logic               tx_idle_core;
  logic               host_reset_req;
  rb_rsp_t [15:0]     rsp_all;
  rb_rsp_t [15:0]     rsp_q;
  logic               desc_ready_q;
  logic [1:0]         ch_up_q;
  logic [NPORT-1:0]   link_ok_q;
  mem_stat_t          mem_stat_q;
  logic [EV_W-1:0]    events_q;
  logic               enq_valid_q;
  logic [QID_W-1:0]   enq_qid_q;
  logic [1:0]         deq_valid_q;
  logic [1:0][QID_W-1:0] deq_qid_q;
  rb_rsp_t            regs_rsp;
  rb_rsp_t            count_rsp;
  mem_stat_t          count_stat;

  // resets of the bridge
  tm_reset_sync u_rst_host (
    .clk    (clk_host),
    .arst_n (arst_n && !soft_reset_host),
    .rst_n  (rst_host_n)
  );

  tm_reset_sync u_rst_link (
    .clk    (clk_core),
    .arst_n (rst_core_n && !soft_reset_host),
    .rst_n  (rst_link_n)
  );

  // bridge chip pins
  tm_host_fifo_if #(
    .LEVEL_W  (LEVEL_W),
    .DEPTH    (FIFO_DEPTH),
    .PAD_REGS (PAD_REGS)
  ) u_fifo_if (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .usb_d_in  (usb_d_in),
    .usb_d_out (usb_d_out),
    .usb_d_oe  (usb_d_oe),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n),
    .cmd_valid (cmd_w_valid),
    .cmd_byte  (cmd_w_byte),
    .cmd_level (cmd_w_level),
    .ans_valid (ans_r_valid),
    .ans_ready (ans_r_ready),
    .ans_byte  (ans_r_byte),
    .tx_idle   (tx_idle)
  );

  assign usb_siwu_n = 1'b1;

  // host FIFOs, the unused levels and flags are left open
  /* verilator lint_off PINCONNECTEMPTY */
  tm_afifo #(.WIDTH(8), .DEPTH(FIFO_DEPTH)) u_cmd_fifo (
    .wclk    (clk_host),
    .wrst_n  (rst_host_n),
    .w_valid (cmd_w_valid),
    .w_ready (),
    .w_data  (cmd_w_byte),
    .rclk    (clk_core),
    .rrst_n  (rst_link_n),
    .r_valid (cmd_r_valid),
    .r_ready (cmd_r_ready),
    .r_data  (cmd_r_byte),
    .w_level (cmd_w_level),
    .r_level ()
  );

  tm_afifo #(.WIDTH(8), .DEPTH(FIFO_DEPTH)) u_ans_fifo (
    .wclk    (clk_core),
    .wrst_n  (rst_link_n),
    .w_valid (ans_w_valid),
    .w_ready (ans_w_ready),
    .w_data  (ans_w_byte),
    .rclk    (clk_host),
    .rrst_n  (rst_host_n),
    .r_valid (ans_r_valid),
    .r_ready (ans_r_ready),
    .r_data  (ans_r_byte),
    .w_level (ans_w_level),
    .r_level ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  tm_sync u_sync_idle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (tx_idle),
    .q     (tx_idle_core)
  );

  // status, events and responses in
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_ready_q <= 1'b0;
      ch_up_q      <= '0;
      link_ok_q    <= '0;
      mem_stat_q   <= '0;
      events_q     <= '0;
      enq_valid_q  <= 1'b0;
      enq_qid_q    <= '0;
      deq_valid_q  <= '0;
      deq_qid_q    <= '0;
      rsp_q        <= '0;
    end else begin
      desc_ready_q <= desc_ready;
      ch_up_q      <= ch_up;
      link_ok_q    <= link_ok;
      mem_stat_q   <= mem_stat;
      events_q     <= events;
      enq_valid_q  <= enq_valid;
      enq_qid_q    <= enq_qid;
      deq_valid_q  <= deq_valid;
      deq_qid_q    <= deq_qid;
      rsp_q        <= rsp_all;
    end
  end

  // command engine and bus master
  always_comb begin
    rsp_all            = rb_rsp;
    rsp_all[RB_GLOBAL] = regs_rsp;
    rsp_all[RB_COUNT]  = count_rsp;
  end

  tm_host_cmd #(.LEVEL_W(LEVEL_W)) u_cmd (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cmd_valid       (cmd_r_valid),
    .cmd_ready       (cmd_r_ready),
    .cmd_byte        (cmd_r_byte),
    .ans_valid       (ans_w_valid),
    .ans_ready       (ans_w_ready),
    .ans_byte        (ans_w_byte),
    .ans_level       (ans_w_level),
    .tx_idle         (tx_idle_core),
    .rb_req          (rb_req),
    .rb_rsp          (rsp_q),
    .host_reset_req  (host_reset_req),
    .soft_reset_host (soft_reset_host)
  );

  // global registers
  tm_host_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .rb_req           (rb_req[RB_GLOBAL]),
    .rb_rsp           (regs_rsp),
    .soft_reset_rx    (soft_reset_rx),
    .soft_reset_tx    (soft_reset_tx),
    .host_reset_req   (host_reset_req),
    .desc_ready       (desc_ready_q),
    .ch_up            (ch_up_q),
    .link_ok          (link_ok_q),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_reset_n      (phy_reset_n),
    .sdram_rd_held    (sdram_rd_held),
    .sdram_phase_step (sdram_phase_step),
    .sdram_phase_dir  (sdram_phase_dir),
    .mem_ctl          (mem_ctl),
    .mem_stat         (mem_stat_q | count_stat)
  );

  // counters
  tm_host_count u_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rb_req    (rb_req[RB_COUNT]),
    .rb_rsp    (count_rsp),
    .events    (events_q),
    .enq_valid (enq_valid_q),
    .enq_qid   (enq_qid_q),
    .deq_valid (deq_valid_q),
    .deq_qid   (deq_qid_q),
    .mem_ctl   (mem_ctl),
    .mem_stat  (count_stat)
  );

endmodule
