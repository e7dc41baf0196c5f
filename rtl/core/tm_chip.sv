// Packet buffer chip core: MACs, buffer, SDRAM controllers, host bridge and trace
module tm_chip
  import tm_pkg::*;
#(
  parameter bit HOST_PAD_REGS = 1'b0,   // the board top registers every host FIFO pin
  parameter bit SDRAM_PAD_REGS = 1'b0   // the board top registers every SDRAM command and DQ pin again
) (
  input  logic                       arst_n,          // board reset and both PLLs locked

  input  logic                       clk_core,
  input  logic                       clk_tx,
  input  logic                       clk_sdram,
  input  logic                       clk_sdram_rd,
  input  logic                       clk_host,
  input  logic [NPORT-1:0]           clk_rx,

  // RGMII, after and before the DDR cells
  input  logic [NPORT-1:0][7:0]      rgmii_rxd,
  input  logic [NPORT-1:0][1:0]      rgmii_rx_ctl,
  output logic [NPORT-1:0][7:0]      rgmii_txd,
  output logic [NPORT-1:0][1:0]      rgmii_tx_ctl,
  output logic [NPORT-1:0][1:0]      rgmii_txc_pattern,
  output logic [NPORT-1:0]           rgmii_tx_gigabit,
  output logic                       mdc,
  output logic                       mdio_out,
  output logic                       mdio_oe,
  input  logic                       mdio_in,
  output logic [NPORT-1:0]           phy_reset_n,

  // SDRAM channels
  output logic [1:0]                 sd_cke,
  output logic [1:0]                 sd_cs_n,
  output logic [1:0]                 sd_ras_n,
  output logic [1:0]                 sd_cas_n,
  output logic [1:0]                 sd_we_n,
  output logic [1:0][1:0]            sd_ba,
  output logic [1:0][11:0]           sd_a,
  output logic [1:0][3:0]            sd_dqm,
  output logic [1:0][31:0]           sd_dq_out,
  output logic [1:0]                 sd_dq_oe,
  input  logic [1:0][31:0]           sd_dq_in,
  output logic                       sdram_phase_step,
  output logic                       sdram_phase_dir,

  // host FIFO bridge
  input  logic [7:0]                 usb_d_in,
  output logic [7:0]                 usb_d_out,
  output logic                       usb_d_oe,
  input  logic                       usb_rxf_n,
  input  logic                       usb_txe_n,
  output logic                       usb_rd_n,
  output logic                       usb_wr_n,
  output logic                       usb_oe_n,
  output logic                       usb_siwu_n
);

  // resets
  logic                 rst_core_n;
  logic                 rst_tx_n;
  logic [NPORT-1:0]     soft_reset_rx;
  logic                 soft_reset_tx;
  // the host soft reset acts inside tm_host
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 soft_reset_host;
  /* verilator lint_on UNUSEDSIGNAL */

  tm_reset_sync u_rst_core (.clk(clk_core), .arst_n(arst_n), .rst_n(rst_core_n));
  tm_reset_sync u_rst_tx   (.clk(clk_tx),   .arst_n(arst_n && !soft_reset_tx), .rst_n(rst_tx_n));

  // register bus and memory error control
  rb_req_t [15:0]  rb_req;
  wire rb_rsp_t [15:0] rb_rsp;
  rb_rsp_t         sc_rsp_all;
  mem_ctl_t        mem_ctl;
  mem_stat_t       mem_stat;
  mem_stat_t [NPORT-1:0] mac_mem_stat;
  mem_stat_t       cl_mem_stat;
  mem_stat_t [1:0] pk_mem_stat;
  mem_stat_t       ds_mem_stat;
  mem_stat_t [1:0] ra_mem_stat;
  mem_stat_t [NPORT-1:0] sc_mem_stat;
  mem_stat_t       tr_mem_stat;
  rb_rsp_t [NPORT-1:0] sc_rb_rsp;

  // events
  logic [EV_W-1:0] events;
  logic [NPORT-1:0][EV_PER_MAC-1:0] mac_events;
  logic [NPORT-1:0] ev_drop, ev_pause;
  logic [1:0]       ev_flush, ev_hdr_err, ev_skip, ev_tx_ecc, ev_reinit, ev_wecc;
  logic             ev_empty;
  logic             enq_valid;
  logic [QID_W-1:0] enq_qid;

  // MAC to classifier, egress to MAC
  logic  [NPORT-1:0]            rx_valid, rx_ready;
  beat_t [NPORT-1:0]            rx_beat;
  logic  [NPORT-1:0][LEN_W-1:0] rx_len;
  logic  [NPORT-1:0]            pause_req;
  logic  [NPORT-1:0]            tx_valid, tx_ready;
  beat_t [NPORT-1:0]            tx_beat;
  logic  [NPORT-1:0]            link_ok;

  // classifier to packers
  logic  [1:0]                  pk_valid, pk_ready;
  beat_t [1:0]                  pk_beat;
  logic  [1:0][LQID_W-1:0]      pk_qid;
  logic  [1:0]                  cr_valid;
  logic  [1:0][LQID_W-1:0]      cr_qid;
  logic  [1:0][BURST_W-1:0]     cr_beats;
  logic  [1:0]                  dq_valid;
  logic  [1:0][LQID_W-1:0]      dq_qid;
  logic  [1:0][LEN_W-1:0]       dq_len;
  logic  [1:0]                  sk_valid;
  logic  [1:0]                  sk_ready;
  logic  [1:0][LQID_W-1:0]      sk_qid;
  logic  [1:0][SKIP_W-1:0]      sk_bytes;

  // descriptor manager
  logic                         desc_ready;
  logic  [PTR_W:0]              free_segments;
  logic  [1:0]                  al_valid, al_ready, al_rsp_valid;
  logic  [1:0][QID_W-1:0]       al_qid, al_rsp_qid;
  logic  [1:0][PTR_W-1:0]       al_rsp_ptr;
  logic  [1:0]                  fh_valid, fh_ready;
  logic  [1:0][PTR_W-1:0]       fh_ptr;
  logic  [1:0][10:0]            fh_offset;
  logic  [1:0]                  lk_valid, lk_ready, lk_head, lk_rsp_valid, lk_rsp_fh_valid;
  logic  [1:0][QID_W-1:0]       lk_qid;
  logic  [1:0][PTR_W-1:0]       lk_ptr, lk_rsp_ptr;
  logic  [1:0][10:0]            lk_rsp_fh_offset;
  logic  [1:0]                  rl_valid, rl_ready;
  logic  [1:0][QID_W-1:0]       rl_qid;
  logic  [1:0][PTR_W-1:0]       rl_ptr;

  // commits
  logic  [1:0]                  cm_valid;
  logic  [1:0][LQID_W-1:0]      cm_qid;
  logic  [1:0][POS_W-1:0]       cm_pos;
  logic  [1:0]                  cm_frame;
  logic  [1:0][AGE_W-1:0]       cm_since;

  // SDRAM requests, indexed [side][channel] at the packers and reassemblers
  logic     [1:0][1:0]                wr_valid, wr_ready, wd_valid, wd_ready, wc_valid;
  sd_req_t  [1:0][1:0]                wr_req;
  word144_t [1:0][1:0]                wd_data;
  logic     [1:0][1:0][15:0]          wd_mask;
  logic     [1:0][1:0][REQ_ID_W-1:0]  wc_id;
  logic     [1:0][1:0]                rd_valid, rd_ready, rr_valid, rr_last;
  sd_req_t  [1:0][1:0]                rd_req;
  word144_t [1:0][1:0]                rr_data;
  logic     [1:0][1:0][REQ_ID_W-1:0]  rr_id;
  logic     [1:0][1:0]                wr_urgent, rd_urgent, rd_taken;
  logic     [1:0][1:0][AGE_W-1:0]     wr_wait, rd_wait;

  // the same, indexed [channel][side] at the controllers
  logic     [1:0][1:0]                c_wr_valid, c_wr_ready, c_wd_valid, c_wd_ready, c_wc_valid;
  sd_req_t  [1:0][1:0]                c_wr_req;
  word144_t [1:0][1:0]                c_wd_data;
  logic     [1:0][1:0][15:0]          c_wd_mask;
  logic     [1:0][REQ_ID_W-1:0]       c_wc_id;
  logic     [1:0][1:0]                c_rd_valid, c_rd_ready, c_rr_valid;
  sd_req_t  [1:0][1:0]                c_rd_req;
  word144_t [1:0]                     c_rr_data;
  logic     [1:0][REQ_ID_W-1:0]       c_rr_id;
  logic     [1:0]                     c_rr_last;
  logic     [1:0][1:0]                c_wr_urgent, c_rd_urgent, c_rd_taken;
  logic     [1:0][1:0][AGE_W-1:0]     c_wr_wait, c_rd_wait;
  logic     [1:0]                     ch_up, rd_held;
  logic     [1:0][1:0]                side_ch_up;
  logic     [1:0][1:0]                bus_flush;
  logic     [1:0][1:0]                return_flush;

  // egress scheduling
  logic  [1:0][1:0][NCLASS-1:0]            pkt_avail;
  logic  [1:0][1:0][NCLASS-1:0][LEN_W-1:0] pkt_len;
  logic  [1:0][1:0]                        deq_valid, deq_ready;
  logic  [1:0][1:0][2:0]                   deq_cls;
  logic  [1:0][1:0]                        ra_tx_valid, ra_tx_ready;
  beat_t [1:0][1:0]                        ra_tx_beat;

  // MACs
  for (genvar p = 0; p < NPORT; p++) begin : g_mac
    tm_mac #(.PORT(p)) u_mac (
      .arst_n        (arst_n),
      .clk_rx        (clk_rx[p]),
      .rxd           (rgmii_rxd[p]),
      .rx_ctl        (rgmii_rx_ctl[p]),
      .clk_tx        (clk_tx),
      .rst_tx_n      (rst_tx_n),
      .txd           (rgmii_txd[p]),
      .tx_ctl        (rgmii_tx_ctl[p]),
      .txc_pattern   (rgmii_txc_pattern[p]),
      .tx_gigabit    (rgmii_tx_gigabit[p]),
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .rx_soft_reset (soft_reset_rx[p]),
      .rx_valid      (rx_valid[p]),
      .rx_ready      (rx_ready[p]),
      .rx_beat       (rx_beat[p]),
      .rx_len        (rx_len[p]),
      .tx_valid      (tx_valid[p]),
      .tx_ready      (tx_ready[p]),
      .tx_beat       (tx_beat[p]),
      .pause_req     (pause_req[p]),
      .rb_req        (rb_req[RB_MAC0 + p]),
      .rb_rsp        (rb_rsp[RB_MAC0 + p]),
      .mem_ctl       (mem_ctl),
      .mem_stat      (mac_mem_stat[p]),
      .events        (mac_events[p]),
      .link_ok       (link_ok[p])
    );

    // egress port p is port p[0] of side p[1]
    assign tx_valid[p]                 = ra_tx_valid[p / 2][p % 2];
    assign tx_beat[p]                  = ra_tx_beat[p / 2][p % 2];
    assign ra_tx_ready[p / 2][p % 2]   = tx_ready[p];
  end

  // classifier
  tm_classifier u_classifier (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_beat       (rx_beat),
    .rx_len        (rx_len),
    .pause_req     (pause_req),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_beat       (pk_beat),
    .pk_qid        (pk_qid),
    .cr_valid      (cr_valid),
    .cr_qid        (cr_qid),
    .cr_beats      (cr_beats),
    .dq_valid      (dq_valid),
    .dq_qid        (dq_qid),
    .dq_len        (dq_len),
    .sk_valid      (sk_valid),
    .sk_ready      (sk_ready),
    .sk_qid        (sk_qid),
    .sk_bytes      (sk_bytes),
    .desc_ready    (desc_ready),
    .free_segments (free_segments),
    .rb_req        (rb_req[RB_CL]),
    .rb_rsp        (rb_rsp[RB_CL]),
    .mem_ctl       (mem_ctl),
    .mem_stat      (cl_mem_stat),
    .ev_drop       (ev_drop),
    .ev_pause      (ev_pause),
    .enq_valid     (enq_valid),
    .enq_qid       (enq_qid)
  );

  // age stamp for the service order of idle-queue requests
  logic [AGE_W-1:0]            stamp;
  logic [$clog2(AGE_TICK)-1:0] stamp_step;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stamp      <= '0;
      stamp_step <= '0;
    end else begin
      stamp_step <= stamp_step + 1'b1;
      if (stamp_step == '1)
        stamp <= stamp + 1'b1;
    end
  end

  // per-side write packer and read reassembler
  for (genvar s = 0; s < 2; s++) begin : g_side
    tm_packer #(.SIDE(s)) u_packer (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .in_valid     (pk_valid[s]),
      .in_ready     (pk_ready[s]),
      .in_beat      (pk_beat[s]),
      .in_qid       (pk_qid[s]),
      .cr_valid     (cr_valid[s]),
      .cr_qid       (cr_qid[s]),
      .cr_beats     (cr_beats[s]),
      .desc_ready   (desc_ready),
      .al_valid     (al_valid[s]),
      .al_ready     (al_ready[s]),
      .al_qid       (al_qid[s]),
      .al_rsp_valid (al_rsp_valid[s]),
      .al_rsp_qid   (al_rsp_qid[s]),
      .al_rsp_ptr   (al_rsp_ptr[s]),
      .fh_valid     (fh_valid[s]),
      .fh_ready     (fh_ready[s]),
      .fh_ptr       (fh_ptr[s]),
      .fh_offset    (fh_offset[s]),
      .wr_valid     (wr_valid[s]),
      .wr_ready     (wr_ready[s]),
      .wr_req       (wr_req[s]),
      .wd_valid     (wd_valid[s]),
      .wd_ready     (wd_ready[s]),
      .wd_data      (wd_data[s]),
      .wd_mask      (wd_mask[s]),
      .wc_valid     (wc_valid[s]),
      .wc_id        (wc_id[s]),
      .stamp        (stamp),
      .wr_urgent    (wr_urgent[s]),
      .wr_wait      (wr_wait[s]),
      .ch_up        (side_ch_up[s]),
      .cm_valid     (cm_valid[s]),
      .cm_qid       (cm_qid[s]),
      .cm_pos       (cm_pos[s]),
      .cm_frame     (cm_frame[s]),
      .cm_since     (cm_since[s]),
      .rb_req       (rb_req[RB_PK0 + s]),
      .rb_rsp       (rb_rsp[RB_PK0 + s]),
      .mem_ctl      (mem_ctl),
      .mem_stat     (pk_mem_stat[s]),
      .ev_flush     (ev_flush[s])
    );

    tm_reasm #(.SIDE(s)) u_reasm (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .cm_valid         (cm_valid[s]),
      .cm_qid           (cm_qid[s]),
      .cm_pos           (cm_pos[s]),
      .cm_frame         (cm_frame[s]),
      .cm_since         (cm_since[s]),
      .lk_valid         (lk_valid[s]),
      .lk_ready         (lk_ready[s]),
      .lk_head          (lk_head[s]),
      .lk_qid           (lk_qid[s]),
      .lk_ptr           (lk_ptr[s]),
      .lk_rsp_valid     (lk_rsp_valid[s]),
      .lk_rsp_ptr       (lk_rsp_ptr[s]),
      .lk_rsp_fh_valid  (lk_rsp_fh_valid[s]),
      .lk_rsp_fh_offset (lk_rsp_fh_offset[s]),
      .rl_valid         (rl_valid[s]),
      .rl_ready         (rl_ready[s]),
      .rl_qid           (rl_qid[s]),
      .rl_ptr           (rl_ptr[s]),
      .rd_valid         (rd_valid[s]),
      .rd_ready         (rd_ready[s]),
      .rd_req           (rd_req[s]),
      .rr_valid         (rr_valid[s]),
      .rr_data          (rr_data[s]),
      .rr_id            (rr_id[s]),
      .rr_last          (rr_last[s]),
      .stamp            (stamp),
      .rd_urgent        (rd_urgent[s]),
      .rd_wait          (rd_wait[s]),
      .rd_taken         (rd_taken[s]),
      .ch_up            (side_ch_up[s]),
      .pkt_avail        (pkt_avail[s]),
      .pkt_len          (pkt_len[s]),
      .deq_valid        (deq_valid[s]),
      .deq_ready        (deq_ready[s]),
      .deq_cls          (deq_cls[s]),
      .tx_valid         (ra_tx_valid[s]),
      .tx_ready         (ra_tx_ready[s]),
      .tx_beat          (ra_tx_beat[s]),
      .dq_valid         (dq_valid[s]),
      .dq_qid           (dq_qid[s]),
      .dq_len           (dq_len[s]),
      .sk_valid         (sk_valid[s]),
      .sk_ready         (sk_ready[s]),
      .sk_qid           (sk_qid[s]),
      .sk_bytes         (sk_bytes[s]),
      .rb_req           (rb_req[RB_RA0 + s]),
      .rb_rsp           (rb_rsp[RB_RA0 + s]),
      .mem_ctl          (mem_ctl),
      .mem_stat         (ra_mem_stat[s]),
      .ev_hdr_err       (ev_hdr_err[s]),
      .ev_skip          (ev_skip[s]),
      .ev_tx_ecc        (ev_tx_ecc[s])
    );

    // egress schedulers of this side
    for (genvar k = 0; k < 2; k++) begin : g_sched
      rb_req_t sc_req;

      always_comb begin
        sc_req       = rb_req[RB_SC];
        sc_req.valid = rb_req[RB_SC].valid && (rb_req[RB_SC].addr[9:8] == 2'(2 * s + k));
      end

      tm_egress_sched #(.PORT(2 * s + k)) u_sched (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .pkt_avail (pkt_avail[s][k]),
        .pkt_len   (pkt_len[s][k]),
        .deq_valid (deq_valid[s][k]),
        .deq_ready (deq_ready[s][k]),
        .deq_cls   (deq_cls[s][k]),
        .rb_req    (sc_req),
        .rb_rsp    (sc_rb_rsp[2 * s + k]),
        .mem_ctl   (mem_ctl),
        .mem_stat  (sc_mem_stat[2 * s + k])
      );
    end
  end

  always_comb begin
    sc_rsp_all = '0;
    for (int p = 0; p < NPORT; p++)
      sc_rsp_all = sc_rsp_all | sc_rb_rsp[p];
  end

  assign rb_rsp[RB_SC] = sc_rsp_all;

  // descriptor manager
  tm_desc u_desc (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .al_valid         (al_valid),
    .al_ready         (al_ready),
    .al_qid           (al_qid),
    .al_rsp_valid     (al_rsp_valid),
    .al_rsp_qid       (al_rsp_qid),
    .al_rsp_ptr       (al_rsp_ptr),
    .fh_valid         (fh_valid),
    .fh_ready         (fh_ready),
    .fh_ptr           (fh_ptr),
    .fh_offset        (fh_offset),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_head          (lk_head),
    .lk_qid           (lk_qid),
    .lk_ptr           (lk_ptr),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_ptr       (lk_rsp_ptr),
    .lk_rsp_fh_valid  (lk_rsp_fh_valid),
    .lk_rsp_fh_offset (lk_rsp_fh_offset),
    .rl_valid         (rl_valid),
    .rl_ready         (rl_ready),
    .rl_qid           (rl_qid),
    .rl_ptr           (rl_ptr),
    .ready            (desc_ready),
    .free_segments    (free_segments),
    .rb_req           (rb_req[RB_DS]),
    .rb_rsp           (rb_rsp[RB_DS]),
    .mem_ctl          (mem_ctl),
    .mem_stat         (ds_mem_stat),
    .ev_empty         (ev_empty)
  );

  // SDRAM controllers, one per channel, each serving both sides
  for (genvar c = 0; c < 2; c++) begin : g_sdram
    for (genvar s = 0; s < 2; s++) begin : g_req
      // A bus to the far channel crosses the die, so it has a stage at each end, and a bus
      // to the near channel has one.
      localparam int STAGES = (c == s) ? 1 : 2;

      // kept, so synthesis does not merge the two sides' copies into one flop
      (* keep *)
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
          side_ch_up[s][c] <= 1'b0;
        else
          side_ch_up[s][c] <= ch_up[c];
      end

      // The packer and reassembler see ch_up through this copy and a flop of their own, two
      // cycles after the controller. They send again every request they handed over before
      // they saw the fall and count one handed over after it as sent. So the request stages
      // are emptied only in the cycle after the fall, the last one before the requesters see
      // it, and a request handed over during the stop waits at the controller's port.
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
          bus_flush[c][s] <= 1'b0;
        else
          bus_flush[c][s] <= side_ch_up[s][c] && !ch_up[c];
      end

      // completions and read data dropped for the whole stop
      assign return_flush[c][s] = !(ch_up[c] && side_ch_up[s][c]);

      tm_slice #(.WIDTH($bits(sd_req_t)), .STAGES(STAGES)) u_wr (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (bus_flush[c][s]),
        .in_valid  (wr_valid[s][c]),
        .in_ready  (wr_ready[s][c]),
        .in_data   (wr_req[s][c]),
        .out_valid (c_wr_valid[c][s]),
        .out_ready (c_wr_ready[c][s]),
        .out_data  (c_wr_req[c][s])
      );

      tm_slice #(.WIDTH($bits(word144_t) + 16), .STAGES(STAGES)) u_wd (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (bus_flush[c][s]),
        .in_valid  (wd_valid[s][c]),
        .in_ready  (wd_ready[s][c]),
        .in_data   ({wd_data[s][c], wd_mask[s][c]}),
        .out_valid (c_wd_valid[c][s]),
        .out_ready (c_wd_ready[c][s]),
        .out_data  ({c_wd_data[c][s], c_wd_mask[c][s]})
      );

      tm_slice #(.WIDTH($bits(sd_req_t)), .STAGES(STAGES)) u_rd (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (bus_flush[c][s]),
        .in_valid  (rd_valid[s][c]),
        .in_ready  (rd_ready[s][c]),
        .in_data   (rd_req[s][c]),
        .out_valid (c_rd_valid[c][s]),
        .out_ready (c_rd_ready[c][s]),
        .out_data  (c_rd_req[c][s])
      );

      tm_pipe #(.WIDTH(REQ_ID_W), .STAGES(STAGES)) u_wc (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (return_flush[c][s]),
        .in_valid  (c_wc_valid[c][s]),
        .in_data   (c_wc_id[c]),
        .out_valid (wc_valid[s][c]),
        .out_data  (wc_id[s][c])
      );

      tm_pipe #(.WIDTH($bits(word144_t) + REQ_ID_W + 1), .STAGES(STAGES)) u_rr (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (return_flush[c][s]),
        .in_valid  (c_rr_valid[c][s]),
        .in_data   ({c_rr_data[c], c_rr_id[c], c_rr_last[c]}),
        .out_valid (rr_valid[s][c]),
        .out_data  ({rr_data[s][c], rr_id[s][c], rr_last[s][c]})
      );

      // The urgent flags and waits are service-order hints, so they take the bus stages as
      // plain flops, and a read grant goes back like a completion.
      tm_pipe #(.WIDTH(AGE_W), .STAGES(STAGES)) u_wr_age (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (1'b0),
        .in_valid  (wr_urgent[s][c]),
        .in_data   (wr_wait[s][c]),
        .out_valid (c_wr_urgent[c][s]),
        .out_data  (c_wr_wait[c][s])
      );

      tm_pipe #(.WIDTH(AGE_W), .STAGES(STAGES)) u_rd_age (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (1'b0),
        .in_valid  (rd_urgent[s][c]),
        .in_data   (rd_wait[s][c]),
        .out_valid (c_rd_urgent[c][s]),
        .out_data  (c_rd_wait[c][s])
      );

      // a grant carries no data
      /* verilator lint_off UNUSEDSIGNAL */
      logic taken_data;
      /* verilator lint_on UNUSEDSIGNAL */

      tm_pipe #(.WIDTH(1), .STAGES(STAGES)) u_rd_taken (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .flush     (return_flush[c][s]),
        .in_valid  (c_rd_taken[c][s]),
        .in_data   (1'b0),
        .out_valid (rd_taken[s][c]),
        .out_data  (taken_data)
      );
    end

    tm_sdram_ctrl #(.CHANNEL(c), .PAD_REGS(SDRAM_PAD_REGS)) u_sdram (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .clk_sdram    (clk_sdram),
      .arst_sdram_n (arst_n),
      .clk_sdram_rd (clk_sdram_rd),
      .wr_valid     (c_wr_valid[c]),
      .wr_ready     (c_wr_ready[c]),
      .wr_req       (c_wr_req[c]),
      .wd_valid     (c_wd_valid[c]),
      .wd_ready     (c_wd_ready[c]),
      .wd_data      (c_wd_data[c]),
      .wd_mask      (c_wd_mask[c]),
      .wc_valid     (c_wc_valid[c]),
      .wc_id        (c_wc_id[c]),
      .wr_urgent    (c_wr_urgent[c]),
      .wr_wait      (c_wr_wait[c]),
      .rd_urgent    (c_rd_urgent[c]),
      .rd_wait      (c_rd_wait[c]),
      .rd_taken     (c_rd_taken[c]),
      .rd_valid     (c_rd_valid[c]),
      .rd_ready     (c_rd_ready[c]),
      .rd_req       (c_rd_req[c]),
      .rr_valid     (c_rr_valid[c]),
      .rr_data      (c_rr_data[c]),
      .rr_id        (c_rr_id[c]),
      .rr_last      (c_rr_last[c]),
      .ch_up        (ch_up[c]),
      .rd_held      (rd_held[c]),
      .sd_cke       (sd_cke[c]),
      .sd_cs_n      (sd_cs_n[c]),
      .sd_ras_n     (sd_ras_n[c]),
      .sd_cas_n     (sd_cas_n[c]),
      .sd_we_n      (sd_we_n[c]),
      .sd_ba        (sd_ba[c]),
      .sd_a         (sd_a[c]),
      .sd_dqm       (sd_dqm[c]),
      .sd_dq_out    (sd_dq_out[c]),
      .sd_dq_oe     (sd_dq_oe[c]),
      .sd_dq_in     (sd_dq_in[c]),
      .rb_req       (rb_req[RB_SD0 + c]),
      .rb_rsp       (rb_rsp[RB_SD0 + c]),
      .ev_reinit    (ev_reinit[c]),
      .ev_wecc      (ev_wecc[c])
    );
  end

  // trace capture
  logic [7:0][127:0] trace_groups;

  always_comb begin
    trace_groups[0] = pk_beat[0].data;
    trace_groups[1] = pk_beat[1].data;
    trace_groups[2] = wd_data[0][0].data;
    trace_groups[3] = c_rr_data[0].data;
    trace_groups[4] = tx_beat[0].data;
    trace_groups[5] = 128'({cm_pos[1], cm_qid[1], cm_valid[1], cm_pos[0], cm_qid[0], cm_valid[0],
                       al_rsp_ptr[1], al_rsp_valid[1], al_rsp_ptr[0], al_rsp_valid[0],
                       free_segments, desc_ready});
    trace_groups[6] = 128'({rx_valid, rx_ready, tx_valid, tx_ready, pause_req, link_ok,
                       pk_valid, pk_ready, pk_qid, cr_valid, dq_valid,
                       wr_valid, wr_ready, wd_valid, wd_ready, wc_valid,
                       rd_valid, rd_ready, rr_valid, ch_up, rd_held,
                       al_valid, al_ready, fh_valid, fh_ready, lk_valid, lk_ready, rl_valid, rl_ready,
                       deq_valid, deq_ready, deq_cls, ra_tx_valid, ra_tx_ready});
    trace_groups[7] = 128'({events, enq_valid, enq_qid, dq_valid, dq_qid, dq_len});
  end

  tm_trace u_trace (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .groups   (trace_groups),
    .events   (events),
    .rb_req   (rb_req[RB_TR]),
    .rb_rsp   (rb_rsp[RB_TR]),
    .mem_ctl  (mem_ctl),
    .mem_stat (tr_mem_stat)
  );

  // event vector
  always_comb begin
    events = '0;
    for (int p = 0; p < NPORT; p++) begin
      events[EV_MAC_BASE + EV_PER_MAC * p +: EV_PER_MAC] = mac_events[p];
      events[EV_CL_DROP + p]  = ev_drop[p];
      events[EV_CL_PAUSE + p] = ev_pause[p];
    end
    for (int s = 0; s < 2; s++) begin
      events[EV_PK_FLUSH + s]   = ev_flush[s];
      events[EV_RA_HDR_ERR + s] = ev_hdr_err[s];
      events[EV_RA_SKIP + s]    = ev_skip[s];
      events[EV_SD_REINIT + s]  = ev_reinit[s];
      events[EV_SD_WECC + s]    = ev_wecc[s];
      events[EV_TX_ECC + s]     = ev_tx_ecc[s];
    end
    events[EV_DS_EMPTY] = ev_empty;
  end

  // memory status, only the selected memory drives a non-zero value
  always_comb begin
    mem_stat = cl_mem_stat | ds_mem_stat | tr_mem_stat;
    for (int p = 0; p < NPORT; p++)
      mem_stat = mem_stat | mac_mem_stat[p] | sc_mem_stat[p];
    for (int s = 0; s < 2; s++)
      mem_stat = mem_stat | pk_mem_stat[s] | ra_mem_stat[s];
  end

  // host bridge, registers and counters
  logic [1:0][QID_W-1:0] deq_qid;

  assign deq_qid[0] = {1'b0, dq_qid[0]};
  assign deq_qid[1] = {1'b1, dq_qid[1]};

  // Status and events reach the host from flops here, one core cycle late, so no unit's
  // output logic shares a cycle with the host's own registers across the die.
  logic                  host_desc_ready;
  logic [1:0]            host_ch_up;
  logic [1:0]            host_rd_held;
  logic [NPORT-1:0]      host_link_ok;
  mem_stat_t             host_mem_stat;
  logic [EV_W-1:0]       host_events;
  logic                  host_enq_valid;
  logic [QID_W-1:0]      host_enq_qid;
  logic [1:0]            host_deq_valid;
  logic [1:0][QID_W-1:0] host_deq_qid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_desc_ready <= 1'b0;
      host_ch_up      <= '0;
      host_rd_held    <= '0;
      host_link_ok    <= '0;
      host_mem_stat   <= '0;
      host_events     <= '0;
      host_enq_valid  <= 1'b0;
      host_enq_qid    <= '0;
      host_deq_valid  <= '0;
      host_deq_qid    <= '0;
    end else begin
      host_desc_ready <= desc_ready;
      host_ch_up      <= ch_up;
      host_rd_held    <= rd_held;
      host_link_ok    <= link_ok;
      host_mem_stat   <= mem_stat;
      host_events     <= events;
      host_enq_valid  <= enq_valid;
      host_enq_qid    <= enq_qid;
      host_deq_valid  <= dq_valid;
      host_deq_qid    <= deq_qid;
    end
  end

  tm_host #(.PAD_REGS(HOST_PAD_REGS)) u_host (
    .arst_n           (arst_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_host         (clk_host),
    .usb_d_in         (usb_d_in),
    .usb_d_out        (usb_d_out),
    .usb_d_oe         (usb_d_oe),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .rb_req           (rb_req),
    .rb_rsp           (rb_rsp),
    .soft_reset_rx    (soft_reset_rx),
    .soft_reset_tx    (soft_reset_tx),
    .soft_reset_host  (soft_reset_host),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_reset_n      (phy_reset_n),
    .desc_ready       (host_desc_ready),
    .ch_up            (host_ch_up),
    .link_ok          (host_link_ok),
    .sdram_rd_held    (host_rd_held),
    .sdram_phase_step (sdram_phase_step),
    .sdram_phase_dir  (sdram_phase_dir),
    .mem_ctl          (mem_ctl),
    .mem_stat         (host_mem_stat),
    .events           (host_events),
    .enq_valid        (host_enq_valid),
    .enq_qid          (host_enq_qid),
    .deq_valid        (host_deq_valid),
    .deq_qid          (host_deq_qid)
  );

  assign rb_rsp[RB_GLOBAL] = '0;
  assign rb_rsp[RB_COUNT]  = '0;

endmodule
