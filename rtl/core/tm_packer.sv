// Write packer of one side: packs the classifier's beats into its 16 queues' byte streams,
// stages full beats per queue in a 2 KB ring and writes them to DRAM in block-bounded bursts.
// The aligner feeds the ring, the segment block keeps each queue one segment ahead, and the
// writer drains the ring to both channels and commits in byte order.
module tm_packer
  import tm_pkg::*;
  import tm_packer_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [AGE_W-1:0]            stamp,       // age stamp, steps every AGE_TICK cycles

  // header and frame beats from the classifier
  input  logic                        in_valid,
  output logic                        in_ready,
  input  beat_t                       in_beat,
  input  logic [LQID_W-1:0]           in_qid,

  // staging ring credits
  output logic                        cr_valid,
  output logic [LQID_W-1:0]           cr_qid,
  output logic [BURST_W-1:0]          cr_beats,

  // segment allocation, responses in request order
  input  logic                        desc_ready,
  output logic                        al_valid,
  input  logic                        al_ready,
  output logic [QID_W-1:0]            al_qid,
  input  logic                        al_rsp_valid,
  input  logic [QID_W-1:0]            al_rsp_qid,
  input  logic [PTR_W-1:0]            al_rsp_ptr,

  // first header of a segment
  output logic                        fh_valid,
  input  logic                        fh_ready,
  output logic [PTR_W-1:0]            fh_ptr,
  output logic [10:0]                 fh_offset,

  // SDRAM writes, one port per channel
  output logic     [1:0]              wr_valid,
  input  logic     [1:0]              wr_ready,
  output sd_req_t  [1:0]              wr_req,
  output logic     [1:0]              wr_urgent,   // express burst waiting or not yet performed
  output logic     [1:0][AGE_W-1:0]   wr_wait,     // its oldest wait, valid with wr_urgent
  output logic     [1:0]              wd_valid,
  input  logic     [1:0]              wd_ready,
  output word144_t [1:0]              wd_data,
  output logic     [1:0][15:0]        wd_mask,     // byte enables
  input  logic     [1:0]              wc_valid,    // write performed
  input  logic     [1:0][REQ_ID_W-1:0] wc_id,
  input  logic     [1:0]              ch_up,

  // commits to the reassembler of this side
  output logic                        cm_valid,
  output logic [LQID_W-1:0]           cm_qid,
  output logic [POS_W-1:0]            cm_pos,
  output logic                        cm_frame,    // cm_pos ends a frame
  output logic [AGE_W-1:0]            cm_since,    // stamp of the frame's queue when it became express

  input  rb_req_t                     rb_req,
  output rb_rsp_t                     rb_rsp,
  input  mem_ctl_t                    mem_ctl,
  output mem_stat_t                   mem_stat,
  output logic                        ev_flush
);

  // aligner
  logic [NQ_SIDE-1:0][1:0]        seg_ahead;
  logic [NQ_SIDE-1:0]             fh_pending;
  logic                           fh_space;
  logic                           cross_valid;
  logic [LQID_W-1:0]              cross_qid;
  logic                           hdr_valid;
  logic [LQID_W-1:0]              hdr_qid;
  logic [1:0]                     hdr_seg;
  logic [10:0]                    hdr_offset;
  logic                           stage_we;
  logic [STAGE_AW-1:0]            stage_waddr;
  word144_t                       stage_wdata;
  logic [NQ_SIDE-1:0][LPOS_W-1:0] staged_pos;
  staged_t                        staged;
  logic [LQID_W-1:0]              residue_raddr;
  word144_t                       residue_rdata;
  logic                           accept_we;
  logic [LQID_W-1:0]              accept_qid;
  logic [POS_W-1:0]               accept_pos_next;
  logic                           ecc_single;
  logic                           ecc_double;

  tm_packer_align u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_beat         (in_beat),
    .in_qid          (in_qid),
    .seg_ahead       (seg_ahead),
    .fh_space        (fh_space),
    .fh_pending      (fh_pending),
    .cross_valid     (cross_valid),
    .cross_qid       (cross_qid),
    .hdr_valid       (hdr_valid),
    .hdr_qid         (hdr_qid),
    .hdr_seg         (hdr_seg),
    .hdr_offset      (hdr_offset),
    .stage_we        (stage_we),
    .stage_waddr     (stage_waddr),
    .stage_wdata     (stage_wdata),
    .staged_pos      (staged_pos),
    .staged          (staged),
    .residue_raddr   (residue_raddr),
    .residue_rdata   (residue_rdata),
    .accept_we       (accept_we),
    .accept_qid      (accept_qid),
    .accept_pos_next (accept_pos_next),
    .ecc_single      (ecc_single),
    .ecc_double      (ecc_double)
  );

  // segment chain and first headers
  logic [LQID_W-1:0]  chain_qid;
  logic [1:0]         chain_seg;
  logic [PTR_W-1:0]   chain_ptr;

  tm_packer_seg #(.SIDE(SIDE)) u_seg (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_ready   (desc_ready),
    .al_valid     (al_valid),
    .al_ready     (al_ready),
    .al_qid       (al_qid),
    .al_rsp_valid (al_rsp_valid),
    .al_rsp_qid   (al_rsp_qid),
    .al_rsp_ptr   (al_rsp_ptr),
    .fh_valid     (fh_valid),
    .fh_ready     (fh_ready),
    .fh_ptr       (fh_ptr),
    .fh_offset    (fh_offset),
    .cross_valid  (cross_valid),
    .cross_qid    (cross_qid),
    .hdr_valid    (hdr_valid),
    .hdr_qid      (hdr_qid),
    .hdr_seg      (hdr_seg),
    .hdr_offset   (hdr_offset),
    .seg_ahead    (seg_ahead),
    .fh_space     (fh_space),
    .fh_pending   (fh_pending),
    .chain_qid    (chain_qid),
    .chain_seg    (chain_seg),
    .chain_ptr    (chain_ptr)
  );

  // staging rings, 16 queues x 128 beats
  logic                stage_re;
  logic [STAGE_AW-1:0] stage_raddr;
  word144_t            stage_rdata;
  logic                stage_rvalid;
  logic                stage_single;
  logic                stage_double;

  tm_sram_1c #(
    .DEPTH  (NQ_SIDE * SEG_BEATS),
    .WIDTH  ($bits(word144_t)),
    .CODE   (1'b1),
    .MEM_ID (MEM_PK_STAGE0 + 8'(SIDE))
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (stage_we),
    .waddr       (stage_waddr),
    .wdata       (stage_wdata),
    .re          (stage_re),
    .raddr       (stage_raddr),
    .rdata       (stage_rdata),
    .rvalid      (stage_rvalid),
    .rerr_single (stage_single),
    .rerr_double (stage_double),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );

  // The channel state comes from the controllers on both sides of the die, so the
  // writer works from a registered copy.
  logic [1:0] ch_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ch_up_q <= '0;
    else
      ch_up_q <= ch_up;
  end

  // DRAM writer
  logic [CFG_W-1:0]          flush_limit;
  logic [CFG_W-1:0]          flush_time;

  tm_packer_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .stamp         (stamp),
    .staged_pos    (staged_pos),
    .staged        (staged),
    .residue_raddr (residue_raddr),
    .residue_rdata (residue_rdata),
    .stage_re      (stage_re),
    .stage_raddr   (stage_raddr),
    .stage_rdata   (stage_rdata),
    .stage_rvalid  (stage_rvalid),
    .chain_qid     (chain_qid),
    .chain_seg     (chain_seg),
    .chain_ptr     (chain_ptr),
    .fh_pending    (fh_pending),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_req        (wr_req),
    .wr_urgent     (wr_urgent),
    .wr_wait       (wr_wait),
    .wd_valid      (wd_valid),
    .wd_ready      (wd_ready),
    .wd_data       (wd_data),
    .wd_mask       (wd_mask),
    .wc_valid      (wc_valid),
    .wc_id         (wc_id),
    .ch_up         (ch_up_q),
    .cm_valid      (cm_valid),
    .cm_qid        (cm_qid),
    .cm_pos        (cm_pos),
    .cm_frame      (cm_frame),
    .cm_since      (cm_since),
    .cr_valid      (cr_valid),
    .cr_qid        (cr_qid),
    .cr_beats      (cr_beats),
    .flush_limit   (flush_limit),
    .flush_time    (flush_time),
    .ev_flush      (ev_flush)
  );

  // registers
  localparam logic [11:0] REG_FLUSH_LIMIT = 12'h000;
  localparam logic [11:0] REG_FLUSH_TIME  = 12'h004;
  localparam logic [11:0] REG_ECC_COUNT   = 12'h008;
  localparam logic [3:0]  REG_QUEUE_PAGE  = 4'h1;       // 0x100 + 16 * queue

  localparam logic [CFG_W-1:0] FLUSH_LIMIT_RESET = CFG_W'(400);   // 8 us
  localparam logic [CFG_W-1:0] FLUSH_TIME_RESET  = CFG_W'(50);    // 1 us

  logic [15:0]        ecc_single_count;
  logic [15:0]        ecc_double_count;
  logic               reg_pending;
  logic [11:0]        reg_addr;
  logic [NQ_SIDE-1:0] accept_started;
  logic [NQ_SIDE-1:0] commit_started;
  logic [POS_W-1:0]   accept_copy;
  logic [POS_W-1:0]   commit_copy;
  logic [POS_W-1:0]   reg_accept;
  logic [POS_W-1:0]   reg_commit;
  logic [LQID_W-1:0]  reg_qid;
  logic [31:0]        reg_rdata;
  logic               counts_clear;

  assign counts_clear = rb_req.valid && rb_req.we && (rb_req.addr == REG_ECC_COUNT);
  assign reg_qid      = reg_addr[7:4];

  // Copies of the accepted and committed positions, so a register read never takes a
  // read port from the datapath.
  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(POS_W)) u_accept_copy (
    .wclk  (clk),
    .we    (accept_we),
    .waddr (accept_qid),
    .wdata (accept_pos_next),
    .raddr (reg_qid),
    .rdata (accept_copy)
  );

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(POS_W)) u_commit_copy (
    .wclk  (clk),
    .we    (cm_valid),
    .waddr (cm_qid),
    .wdata (cm_pos),
    .raddr (reg_qid),
    .rdata (commit_copy)
  );

  assign reg_accept = accept_started[reg_qid] ? accept_copy : '0;
  assign reg_commit = commit_started[reg_qid] ? commit_copy : '0;

  always_comb begin
    reg_rdata = '0;
    if (reg_addr[11:8] == REG_QUEUE_PAGE) begin
      case (reg_addr[3:0])
        4'h0:    reg_rdata = 32'(reg_accept);
        4'h4:    reg_rdata = 32'(reg_commit);
        4'h8:    reg_rdata = 32'(POS_W'(reg_accept - {reg_commit[POS_W-1:4], 4'd0}));
        default: reg_rdata = '0;
      endcase
    end else begin
      case (reg_addr)
        REG_FLUSH_LIMIT: reg_rdata = 32'(flush_limit);
        REG_FLUSH_TIME:  reg_rdata = 32'(flush_time);
        REG_ECC_COUNT:   reg_rdata = {ecc_double_count, ecc_single_count};
        default:         reg_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_limit      <= FLUSH_LIMIT_RESET;
      flush_time       <= FLUSH_TIME_RESET;
      ecc_single_count <= '0;
      ecc_double_count <= '0;
      reg_pending      <= 1'b0;
      reg_addr         <= '0;
      accept_started   <= '0;
      commit_started   <= '0;
      rb_rsp           <= '0;
    end else begin
      if (accept_we)
        accept_started[accept_qid] <= 1'b1;
      if (cm_valid)
        commit_started[cm_qid] <= 1'b1;

      // a clear in the same cycle as an error wins
      if (counts_clear) begin
        ecc_single_count <= '0;
        ecc_double_count <= '0;
      end else begin
        if (ecc_single && (ecc_single_count != 16'hFFFF))
          ecc_single_count <= ecc_single_count + 16'd1;
        if (ecc_double && (ecc_double_count != 16'hFFFF))
          ecc_double_count <= ecc_double_count + 16'd1;
      end

      if (rb_req.valid && rb_req.we) begin
        if (rb_req.addr == REG_FLUSH_LIMIT)
          flush_limit <= rb_req.wdata[CFG_W-1:0];
        if (rb_req.addr == REG_FLUSH_TIME)
          flush_time <= rb_req.wdata[CFG_W-1:0];
      end

      reg_pending <= rb_req.valid;
      if (rb_req.valid)
        reg_addr <= rb_req.addr;

      rb_rsp.ack   <= reg_pending;
      rb_rsp.rdata <= reg_pending ? reg_rdata : '0;
    end
  end

  logic unused;
  assign unused = ^{rb_req.wdata[31:CFG_W], stage_single, stage_double};

endmodule
