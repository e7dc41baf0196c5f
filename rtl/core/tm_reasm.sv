// Read reassembler and head buffers of one side.
// The reassembler fetches each queue's committed bytes from both SDRAM channels into the
// queue's 2 KB ring in the head buffer, follows the queue's segment chain and releases each
// segment once all of it has arrived. It parses the in-band headers to tell the schedulers
// which queues hold a whole packet, and streams a dequeued frame to its MAC as stored beats.
module tm_reasm
  import tm_pkg::*;
  import tm_reasm_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // commits from the packer of this side
  input  logic                           cm_valid,
  input  logic [LQID_W-1:0]              cm_qid,
  input  logic [POS_W-1:0]               cm_pos,
  input  logic                           cm_frame,
  input  logic [AGE_W-1:0]               cm_since,

  // chain lookups, responses in request order
  output logic                           lk_valid,
  input  logic                           lk_ready,
  output logic                           lk_head,
  output logic [QID_W-1:0]               lk_qid,
  output logic [PTR_W-1:0]               lk_ptr,
  input  logic                           lk_rsp_valid,
  input  logic [PTR_W-1:0]               lk_rsp_ptr,
  input  logic                           lk_rsp_fh_valid,
  input  logic [10:0]                    lk_rsp_fh_offset,

  // segment releases
  output logic                           rl_valid,
  input  logic                           rl_ready,
  output logic [QID_W-1:0]               rl_qid,
  output logic [PTR_W-1:0]               rl_ptr,

  // SDRAM reads, one port per channel
  output logic     [1:0]                 rd_valid,
  input  logic     [1:0]                 rd_ready,
  output sd_req_t  [1:0]                 rd_req,
  input  logic     [1:0]                 rr_valid,
  input  word144_t [1:0]                 rr_data,
  input  logic     [1:0][REQ_ID_W-1:0]   rr_id,
  input  logic     [1:0]                 rr_last,
  input  logic     [1:0]                 ch_up,

  // service order
  input  logic [AGE_W-1:0]               stamp,
  output logic     [1:0]                 rd_urgent,
  output logic     [1:0][AGE_W-1:0]      rd_wait,
  input  logic     [1:0]                 rd_taken,

  // egress, the two ports of this side
  output logic  [1:0][NCLASS-1:0]        pkt_avail,
  output logic  [1:0][NCLASS-1:0][LEN_W-1:0] pkt_len,
  input  logic  [1:0]                    deq_valid,
  // each bit depends on its own port only; Verilator sees the vector as one loop
  /* verilator lint_off UNOPTFLAT */
  output logic  [1:0]                    deq_ready,
  /* verilator lint_on UNOPTFLAT */
  input  logic  [1:0][2:0]               deq_cls,
  output logic  [1:0]                    tx_valid,
  input  logic  [1:0]                    tx_ready,
  output beat_t [1:0]                    tx_beat,

  // packets dequeued and bytes skipped, for occupancy
  output logic                           dq_valid,
  output logic [LQID_W-1:0]              dq_qid,
  output logic [LEN_W-1:0]               dq_len,
  output logic                           sk_valid,
  input  logic                           sk_ready,
  output logic [LQID_W-1:0]              sk_qid,
  output logic [SKIP_W-1:0]              sk_bytes,

  input  rb_req_t                        rb_req,
  output rb_rsp_t                        rb_rsp,
  input  mem_ctl_t                       mem_ctl,
  output mem_stat_t                      mem_stat,
  output logic                           ev_hdr_err,
  output logic                           ev_skip,
  output logic                           ev_tx_ecc
);

  // engine links
  logic                       init_done;
  logic                       fetch_enable;
  logic [1:0]                 ring_we;
  logic [LQID_W-1:0]          ring_waddr;
  logic [6:0]                 ring_wdata;
  logic                       beat_in;
  logic [1:0]                 last_in;
  logic [1:0][LQID_W-1:0]     last_in_qid;
  logic [LEVEL_W-1:0]         fill_level;
  logic [1:0]                 arrived;
  logic [1:0][LQID_W-1:0]     arrived_qid;
  logic                       parse_idle;
  logic                       parse_start;
  logic [LQID_W-1:0]          parse_qid;
  logic [10:0]                parse_offset;
  logic                       parse_done;
  logic [LQID_W-1:0]          parse_done_qid;
  logic                       parse_ok;
  logic [LEN_W-1:0]           parse_len;
  logic                       parse_ack;
  logic [1:0]                 job_valid;
  logic [LQID_W-1:0]          job_qid;
  logic [10:0]                job_offset;
  logic [LEN_W-1:0]           job_len;
  logic [1:0]                 tx_done;
  logic [1:0]                 tx_idle;
  logic [1:0]                 tx_ecc;
  logic                       reg_valid;
  logic [LQID_W-1:0]          reg_qid;
  queue_field_t               reg_field;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

  // The channel state comes from the controllers on both sides of the die, so the
  // reassembler works from a registered copy. The controllers hold rd_ready low while a
  // channel is down, so a request offered in the cycle before the copy falls is not taken.
  logic [1:0] ch_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ch_up_q <= '0;
    else
      ch_up_q <= ch_up;
  end

  // head buffer ports
  logic                       hb_we;
  logic [RING_AW-1:0]         hb_waddr;
  word144_t                   hb_wdata;
  logic                       hb_re;
  logic [RING_AW-1:0]         hb_raddr;
  word144_t                   hb_rdata;
  logic                       hb_rvalid;
  logic                       hb_single;
  logic                       hb_double;

  tm_reasm_engine #(.SIDE(SIDE)) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .fetch_enable     (fetch_enable),
    .cm_valid         (cm_valid),
    .cm_qid           (cm_qid),
    .cm_pos           (cm_pos),
    .cm_frame         (cm_frame),
    .cm_since         (cm_since),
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
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_req           (rd_req),
    .ch_up            (ch_up_q),
    .stamp            (stamp),
    .rd_urgent        (rd_urgent),
    .rd_wait          (rd_wait),
    .rd_taken         (rd_taken),
    .ring_we          (ring_we),
    .ring_waddr       (ring_waddr),
    .ring_wdata       (ring_wdata),
    .beat_in          (beat_in),
    .last_in          (last_in),
    .last_in_qid      (last_in_qid),
    .fill_level       (fill_level),
    .arrived          (arrived),
    .arrived_qid      (arrived_qid),
    .parse_idle       (parse_idle),
    .parse_start      (parse_start),
    .parse_qid        (parse_qid),
    .parse_offset     (parse_offset),
    .parse_done       (parse_done),
    .parse_done_qid   (parse_done_qid),
    .parse_ok         (parse_ok),
    .parse_len        (parse_len),
    .parse_ack        (parse_ack),
    .pkt_avail        (pkt_avail),
    .pkt_len          (pkt_len),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_cls          (deq_cls),
    .job_valid        (job_valid),
    .job_qid          (job_qid),
    .job_offset       (job_offset),
    .job_len          (job_len),
    .tx_done          (tx_done),
    .tx_idle          (tx_idle),
    .dq_valid         (dq_valid),
    .dq_qid           (dq_qid),
    .dq_len           (dq_len),
    .sk_valid         (sk_valid),
    .sk_ready         (sk_ready),
    .sk_qid           (sk_qid),
    .sk_bytes         (sk_bytes),
    .reg_valid        (reg_valid),
    .reg_qid          (reg_qid),
    .reg_field        (reg_field),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ev_hdr_err       (ev_hdr_err),
    .ev_skip          (ev_skip)
  );

  tm_reasm_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .rr_valid    (rr_valid),
    .rr_data     (rr_data),
    .rr_id       (rr_id),
    .rr_last     (rr_last),
    .ch_up       (ch_up_q),
    .ring_we     (ring_we),
    .ring_waddr  (ring_waddr),
    .ring_wdata  (ring_wdata),
    .beat_in     (beat_in),
    .last_in     (last_in),
    .last_in_qid (last_in_qid),
    .fill_level  (fill_level),
    .arrived     (arrived),
    .arrived_qid (arrived_qid),
    .hb_we       (hb_we),
    .hb_waddr    (hb_waddr),
    .hb_wdata    (hb_wdata)
  );

  tm_sram_1c #(
    .DEPTH  (2048),
    .WIDTH  (144),
    .CODE   (1'b1),
    .MEM_ID (MEM_RA_HEAD0 + 8'(SIDE))
  ) u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (hb_we),
    .waddr       (hb_waddr),
    .wdata       (hb_wdata),
    .re          (hb_re),
    .raddr       (hb_raddr),
    .rdata       (hb_rdata),
    .rvalid      (hb_rvalid),
    .rerr_single (hb_single),
    .rerr_double (hb_double),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );

  // head buffer read port, round robin over the parser and the two egress ports
  logic [2:0]                   rd_want;
  logic [2:0][RING_AW-1:0]      rd_addr;
  logic [2:0]                   rd_grant;
  logic [2:0]                   rd_back;
  logic [1:0]                   rd_last;
  logic [1:0][2:0]              owner_pipe;

  always_comb begin
    case (rd_last)
      2'd0:    rd_grant = rd_want[1] ? 3'b010 : rd_want[2] ? 3'b100 : {2'b00, rd_want[0]};
      2'd1:    rd_grant = rd_want[2] ? 3'b100 : rd_want[0] ? 3'b001 : {1'b0, rd_want[1], 1'b0};
      default: rd_grant = rd_want[0] ? 3'b001 : rd_want[1] ? 3'b010 : {rd_want[2], 2'b00};
    endcase
    hb_re    = (rd_grant != '0);
    hb_raddr = rd_grant[0] ? rd_addr[0] : rd_grant[1] ? rd_addr[1] : rd_addr[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last    <= 2'd2;
      owner_pipe <= '0;
    end else begin
      if (hb_re)
        rd_last <= rd_grant[0] ? 2'd0 : rd_grant[1] ? 2'd1 : 2'd2;
      owner_pipe <= {owner_pipe[0], rd_grant};
    end
  end

  assign rd_back = hb_rvalid ? owner_pipe[1] : '0;

  tm_reasm_parse u_parse (
    .clk          (clk),
    .rst_n        (rst_n),
    .idle         (parse_idle),
    .start        (parse_start),
    .start_qid    (parse_qid),
    .start_offset (parse_offset),
    .rd_req       (rd_want[0]),
    .rd_addr      (rd_addr[0]),
    .rd_grant     (rd_grant[0]),
    .rd_valid     (rd_back[0]),
    .rd_data      (hb_rdata),
    .rd_double    (hb_double),
    .done         (parse_done),
    .done_qid     (parse_done_qid),
    .ok           (parse_ok),
    .len          (parse_len),
    .ack          (parse_ack)
  );

  for (genvar k = 0; k < 2; k++) begin : g_port
    tm_reasm_tx u_tx (
      .clk        (clk),
      .rst_n      (rst_n),
      .job_valid  (job_valid[k]),
      .job_qid    (job_qid),
      .job_offset (job_offset),
      .job_len    (job_len),
      .rd_req     (rd_want[k + 1]),
      .rd_addr    (rd_addr[k + 1]),
      .rd_grant   (rd_grant[k + 1]),
      .rd_valid   (rd_back[k + 1]),
      .rd_data    (hb_rdata),
      .rd_double  (hb_double),
      .done       (tx_done[k]),
      .idle       (tx_idle[k]),
      .tx_valid   (tx_valid[k]),
      .tx_ready   (tx_ready[k]),
      .tx_beat    (tx_beat[k]),
      .ev_ecc     (tx_ecc[k])
    );
  end

  assign ev_tx_ecc = |tx_ecc;

  // registers
  logic [15:0] hdr_err_count;
  logic [15:0] skip_count;
  logic [15:0] tx_ecc_count;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        queue_reg;

  always_comb begin
    reg_qid   = (rb_req.addr[11:8] == 4'h1) ? rb_req.addr[7:4] : rb_req.addr[5:2];
    reg_field = QF_COMMIT;
    queue_reg = 1'b1;
    case (rb_req.addr[11:8])
      4'h1:    reg_field = queue_field_t'({1'b0, rb_req.addr[3:2]});
      4'h2:    reg_field = QF_STATE;
      4'h3:    reg_field = QF_SEGMENT;
      default: queue_reg = 1'b0;
    endcase
    if ((rb_req.addr[11:8] != 4'h1) && (rb_req.addr[7:6] != 2'b00))
      queue_reg = 1'b0;
    reg_valid = rb_req.valid && !rb_req.we && queue_reg;
  end

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic event_in);
    return (event_in && (count != 16'hFFFF)) ? count + 16'd1 : count;
  endfunction

  // A write to a counter clears it, and an event in the same cycle is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_enable  <= 1'b1;
      hdr_err_count <= '0;
      skip_count    <= '0;
      tx_ecc_count  <= '0;
      local_ack     <= 1'b0;
      local_rdata   <= '0;
    end else begin
      hdr_err_count <= count_up(hdr_err_count, ev_hdr_err);
      skip_count    <= count_up(skip_count, ev_skip);
      tx_ecc_count  <= count_up(tx_ecc_count, ev_tx_ecc);
      local_ack     <= rb_req.valid && (rb_req.we || !queue_reg);
      local_rdata   <= '0;
      if (rb_req.valid && rb_req.we) begin
        case (rb_req.addr)
          12'h000: fetch_enable  <= rb_req.wdata[0];
          12'h008: hdr_err_count <= '0;
          12'h00C: skip_count    <= '0;
          12'h010: tx_ecc_count  <= '0;
          default: ;
        endcase
      end else if (rb_req.valid) begin
        case (rb_req.addr)
          12'h000: local_rdata <= {31'd0, fetch_enable};
          12'h004: local_rdata <= {25'd0, ch_up_q, rd_valid, rl_valid, lk_valid, init_done};
          12'h008: local_rdata <= {16'd0, hdr_err_count};
          12'h00C: local_rdata <= {16'd0, skip_count};
          12'h010: local_rdata <= {16'd0, tx_ecc_count};
          default: ;
        endcase
      end
    end
  end

  // response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rsp <= '0;
    end else begin
      rb_rsp <= '0;
      if (local_ack) begin
        rb_rsp.ack   <= 1'b1;
        rb_rsp.rdata <= local_rdata;
      end else if (reg_ack) begin
        rb_rsp.ack   <= 1'b1;
        rb_rsp.rdata <= reg_rdata;
      end
    end
  end

  logic unused;
  assign unused = hb_single;

endmodule
