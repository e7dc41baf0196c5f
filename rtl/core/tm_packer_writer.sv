// Packer DRAM writer: drains the staging rings into both SDRAM channels and commits.
// Each queue has one write slot per channel. A pick stage chooses a queue for a free
// channel engine (lost requests first, then an aged residue, an idle queue's first burst,
// full beats round robin, and last the residue of a queue idle for the flush time), and
// the engine reads the beats from the ring, or from the residue file for a beat that is
// still partial, into its data FIFO. Performed writes retire in byte order per queue,
// which advances the committed position and returns staging credit. Idle-queue first
// bursts and aged residues are express: an age scan picks them oldest first by the stamp
// taken when the queue became express, and each channel reports its oldest express wait.
module tm_packer_writer
  import tm_pkg::*;
  import tm_packer_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [AGE_W-1:0]                 stamp,

  // staging state from the aligner
  input  logic [NQ_SIDE-1:0][LPOS_W-1:0]   staged_pos,
  input  staged_t                          staged,
  output logic [LQID_W-1:0]                residue_raddr,
  input  word144_t                         residue_rdata,

  // staging ring read port
  output logic                             stage_re,
  output logic [STAGE_AW-1:0]              stage_raddr,
  input  word144_t                         stage_rdata,
  input  logic                             stage_rvalid,

  // segment chain
  output logic [LQID_W-1:0]                chain_qid,
  output logic [1:0]                       chain_seg,
  input  logic [PTR_W-1:0]                 chain_ptr,
  input  logic [NQ_SIDE-1:0]               fh_pending,

  // SDRAM write ports
  output logic     [1:0]                   wr_valid,
  input  logic     [1:0]                   wr_ready,
  output sd_req_t  [1:0]                   wr_req,
  output logic     [1:0]                   wr_urgent,
  output logic     [1:0][AGE_W-1:0]        wr_wait,
  output logic     [1:0]                   wd_valid,
  input  logic     [1:0]                   wd_ready,
  output word144_t [1:0]                   wd_data,
  output logic     [1:0][15:0]             wd_mask,
  input  logic     [1:0]                   wc_valid,
  input  logic     [1:0][REQ_ID_W-1:0]     wc_id,
  input  logic     [1:0]                   ch_up,

  // commits and credits
  output logic                             cm_valid,
  output logic [LQID_W-1:0]                cm_qid,
  output logic [POS_W-1:0]                 cm_pos,
  output logic                             cm_frame,
  output logic [AGE_W-1:0]                 cm_since,
  output logic                             cr_valid,
  output logic [LQID_W-1:0]                cr_qid,
  output logic [BURST_W-1:0]               cr_beats,

  input  logic [CFG_W-1:0]                 flush_limit,
  input  logic [CFG_W-1:0]                 flush_time,
  output logic                             ev_flush
);

  // per-queue state
  logic  [NQ_SIDE-1:0][LPOS_W-1:0] sent_pos;
  slot_t [NQ_SIDE-1:0][1:0]        slot;
  logic  [NQ_SIDE-1:0]             newer;      // channel of the younger request
  logic  [NQ_SIDE-1:0]             fresh;      // first frame after the queue was idle
  logic  [NQ_SIDE-1:0]             fresh_eop;  // its end is staged at fresh_end
  logic  [NQ_SIDE-1:0][LPOS_W-1:0] fresh_end;
  logic  [NQ_SIDE-1:0]             aged;       // residue older than the flush limit
  logic  [NQ_SIDE-1:0]             long_end;   // residue ends a frame of LONG_FRAME bytes or more
  logic  [NQ_SIDE-1:0]             frame_open; // staged up to a sop but not yet to its eop
  logic  [NQ_SIDE-1:0]             idle;       // no input for the flush time
  logic  [NQ_SIDE-1:0]             end_last;   // nothing staged after the last frame end
  logic  [NQ_SIDE-1:0]             express_held;
  logic  [AGE_W-1:0]               scan_since; // since of the queue the age scan visits
  logic  [AGE_W-1:0]               cm_stamp;   // since of the queue that commits

  logic  [NQ_SIDE-1:0]             has_full;
  logic  [NQ_SIDE-1:0]             residue_waiting;
  logic  [NQ_SIDE-1:0]             in_send;
  logic  [NQ_SIDE-1:0]             aged_residue;
  logic  [NQ_SIDE-1:0]             first;
  logic  [NQ_SIDE-1:0]             idle_residue;
  logic  [NQ_SIDE-1:0]             tail;

  // sending a burst: pick (a), size (b), fire (c)
  logic                            b_valid;
  logic                            b_chan;
  logic [LQID_W-1:0]               b_qid;
  logic                            b_resend;
  logic                            b_with_residue;
  logic                            b_urgent;
  logic                            b_express;
  logic                            c_valid;
  logic                            c_chan;
  logic [LQID_W-1:0]               c_qid;
  logic                            c_resend;
  logic                            c_urgent;

  for (genvar q = 0; q < NQ_SIDE; q++) begin : g_queue
    assign has_full[q]        = staged_pos[q][LPOS_W-1:4] != sent_pos[q][LPOS_W-1:4];
    assign residue_waiting[q] = (staged_pos[q][3:0] != 4'd0) && (staged_pos[q] != sent_pos[q]);
    assign in_send[q]        = (b_valid && (b_qid == LQID_W'(q))) || (c_valid && (c_qid == LQID_W'(q)));
    assign aged_residue[q]    = aged[q] && residue_waiting[q] && !has_full[q];
    assign first[q]           = fresh[q] && has_full[q]
                                && (fresh_eop[q] || (staged_pos[q][LPOS_W-1:9] != sent_pos[q][LPOS_W-1:9]));
    assign idle_residue[q]    = idle[q] && residue_waiting[q];
    assign tail[q]            = fresh_eop[q] && long_end[q] && end_last[q];
  end

  function automatic logic [LQID_W-1:0] lowest(input logic [NQ_SIDE-1:0] vec);
    logic [LQID_W-1:0] i;
    i = '0;
    for (int k = NQ_SIDE - 1; k >= 0; k--)
      if (vec[k])
        i = LQID_W'(k);
    return i;
  endfunction

  function automatic logic [8:0] beat_of(input logic [LPOS_W-1:0] pos);
    return 9'(pos >> 4);
  endfunction

  // pick: one queue for one channel per cycle
  // The candidate vectors are registered, so they lag the queue state by a cycle. A queue
  // is masked out of the pick from the cycle it is picked until its new state shows, the
  // cycle after its burst fires.
  logic [1:0][NQ_SIDE-1:0] candidate_free;       // next write on this channel, slot free
  logic [1:0][NQ_SIDE-1:0] candidate_lost;
  logic [NQ_SIDE-1:0]      candidate_aged;
  logic [NQ_SIDE-1:0]      candidate_first;
  logic [NQ_SIDE-1:0]      candidate_full;
  logic [NQ_SIDE-1:0]      candidate_idle;
  logic [NQ_SIDE-1:0]      candidate_tail;       // first frame's end staged, nothing after it
  logic [NQ_SIDE-1:0]      next_busy;
  logic [NQ_SIDE-1:0]      b_busy;
  logic [1:0][NQ_SIDE-1:0] base;
  logic [1:0][NQ_SIDE-1:0] lost;
  logic [1:0][NQ_SIDE-1:0] arb_req;
  logic [1:0][1:0]         arb_class;
  logic [1:0]              arb_any;
  logic [1:0][LQID_W-1:0]  arb_index;
  logic [1:0][LQID_W-1:0]  lost_index;
  logic [1:0]              lost_any;
  logic [1:0]              engine_free;
  logic [1:0]              want;
  logic                    pick_turn;
  logic                    pick_chan;
  logic                    pick_any;
  logic                    pick_residue;
  logic                    pick_urgent;
  logic [1:0][NQ_SIDE-1:0] first_req;
  logic [1:0][NQ_SIDE-1:0] first_oldest;
  logic [1:0][NQ_SIDE-1:0] hint;
  logic [1:0]              req_valid;
  logic [1:0][BURST_W-1:0] rd_left;

  logic [1:0][NQ_SIDE-1:0] free_now;
  logic [1:0][NQ_SIDE-1:0] lost_now;

  for (genvar c = 0; c < 2; c++) begin : g_now
    for (genvar q = 0; q < NQ_SIDE; q++) begin : g_queue
      assign free_now[c][q] = (sent_pos[q][9] == 1'(c)) && (slot[q][c] == SLOT_FREE);
      assign lost_now[c][q] = slot[q][c] == SLOT_LOST;
    end
  end

  // queues in the size and fire stages next cycle
  always_comb begin
    next_busy = '0;
    if (b_valid)
      next_busy[b_qid] = 1'b1;
    if (c_valid)
      next_busy[c_qid] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_free  <= '0;
      candidate_lost  <= '0;
      candidate_aged  <= '0;
      candidate_first <= '0;
      candidate_full  <= '0;
      candidate_idle  <= '0;
      candidate_tail  <= '0;
    end else begin
      candidate_free  <= free_now & ~{next_busy, next_busy};
      candidate_lost  <= lost_now & ~{next_busy, next_busy};
      candidate_aged  <= aged_residue;
      candidate_first <= first;
      candidate_full  <= has_full & ~(fresh & ~first);
      candidate_idle  <= idle_residue;
      candidate_tail  <= tail;
    end
  end

  always_comb begin
    b_busy = '0;
    if (b_valid)
      b_busy[b_qid] = 1'b1;
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      base[c]         = candidate_free[c] & ~b_busy;
      lost[c]         = candidate_lost[c] & ~b_busy;
      first_req[c]    = base[c] & candidate_first;
      first_oldest[c] = first_req[c] & hint[c];

      // An aged residue with nothing ahead of it in its ring is a single beat, so it goes
      // even before first bursts. A queue with full beats ahead of its aged residue
      // reaches it through the round robin.
      if ((base[c] & candidate_aged) != '0) begin
        arb_req[c]   = base[c] & candidate_aged;
        arb_class[c] = 2'd0;
      end else if (first_req[c] != '0) begin
        arb_req[c]   = (first_oldest[c] != '0) ? first_oldest[c] : first_req[c];
        arb_class[c] = 2'd1;
      end else if ((base[c] & candidate_full) != '0) begin
        arb_req[c]   = base[c] & candidate_full;
        arb_class[c] = 2'd2;
      end else begin
        arb_req[c]   = base[c] & candidate_idle;
        arb_class[c] = 2'd3;
      end

      lost_any[c]   = lost[c] != '0;
      lost_index[c] = lowest(lost[c]);

      engine_free[c] = !req_valid[c] && (rd_left[c] == '0) && !(b_valid && (b_chan == 1'(c)))
                       && !(c_valid && (c_chan == 1'(c)));
      want[c]        = engine_free[c] && (lost_any[c] || (ch_up[c] && (arb_req[c] != '0)));
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_arb
    tm_packer_arb #(.N(NQ_SIDE)) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .req     (arb_req[c]),
      .advance (pick_any && (pick_chan == 1'(c)) && !lost_any[c]),
      .any     (arb_any[c]),
      .index   (arb_index[c])
    );
  end

  assign pick_any  = want[0] || want[1];
  assign pick_chan = (want[0] && want[1]) ? pick_turn : want[1];

  assign pick_residue = (arb_class[pick_chan] == 2'd0) || (arb_class[pick_chan] == 2'd3);
  assign pick_urgent  = !lost_any[pick_chan] && (arb_class[pick_chan] <= 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_chan         <= 1'b0;
      b_qid          <= '0;
      b_resend      <= 1'b0;
      b_with_residue <= 1'b0;
      b_urgent       <= 1'b0;
      pick_turn      <= 1'b0;
    end else begin
      b_valid <= pick_any;
      if (pick_any) begin
        b_chan         <= pick_chan;
        b_resend      <= lost_any[pick_chan];
        b_qid          <= lost_any[pick_chan] ? lost_index[pick_chan] : arb_index[pick_chan];
        b_with_residue <= pick_residue;
        b_urgent       <= pick_urgent;
        pick_turn      <= !pick_chan;
      end
    end
  end

  // size: a new burst runs from the beat holding the sent position to the block end
  logic [LPOS_W-1:0]  new_lo;
  logic [LPOS_W-1:0]  new_target;
  logic [LPOS_W-1:0]  new_span;
  logic [9:0]         new_room;
  logic [9:0]         new_len;
  logic [LPOS_W-1:0]  new_hi;
  slot_req_t [1:0]    kept_rdata;
  slot_req_t          kept;
  logic [9:0]         kept_len;
  slot_req_t          c_request;
  logic [BURST_W-1:0] c_beats;
  logic               fire;
  logic               fire_new;

  // A fresh queue's burst taken in the residue class is express as well. Its flag is
  // looked up here rather than at the pick, which is the longest path of the writer.
  assign b_express  = b_urgent || (!b_resend && fresh[b_qid]);

  assign new_lo     = {beat_of(sent_pos[b_qid]), 4'd0};
  // The last burst of an idle queue's long first frame takes the frame's partial last beat
  // along, so the frame commits whole with that write rather than after a second write of its
  // residue. The flag is a cycle old, and a frame staged in between only makes the burst flush
  // that frame's partial beat early.
  assign new_target = (b_with_residue || candidate_tail[b_qid]) ? staged_pos[b_qid]
                                                                : {beat_of(staged_pos[b_qid]), 4'd0};
  assign new_span   = new_target - new_lo;
  assign new_room   = 10'd512 - {1'b0, new_lo[8:4], 4'd0};
  assign new_len    = (new_span < LPOS_W'(new_room)) ? new_span[9:0] : new_room;
  assign new_hi     = new_lo + LPOS_W'(new_len);
  assign chain_qid  = b_qid;
  assign chain_seg  = new_lo[12:11];
  assign kept       = kept_rdata[b_chan];
  assign kept_len   = 10'(kept.hi - kept.lo);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid   <= 1'b0;
      c_chan    <= 1'b0;
      c_qid     <= '0;
      c_resend <= 1'b0;
      c_urgent  <= 1'b0;
      c_beats   <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_chan    <= b_chan;
        c_qid     <= b_qid;
        c_resend <= b_resend;
        c_urgent  <= b_express;
        c_beats   <= BURST_W'(((b_resend ? kept_len : new_len) + 10'd15) >> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      if (b_resend) begin
        c_request <= kept;
      end else begin
        c_request.lo  <= new_lo;
        c_request.hi  <= new_hi;
        c_request.ptr <= chain_ptr;
      end
    end
  end

  // fire: a new burst is dropped here if its channel went down after the pick
  // A lost request is sent again while its channel is still down, so that it waits at the
  // controller's port and is taken in the first cycle after the reset.
  assign fire     = c_valid && (ch_up[c_chan] || c_resend) && (c_beats != '0);
  assign fire_new = fire && !c_resend;

  for (genvar c = 0; c < 2; c++) begin : g_kept
    tm_rf #(.DEPTH(NQ_SIDE), .WIDTH($bits(slot_req_t))) u_kept (
      .wclk  (clk),
      .we    (fire_new && (c_chan == 1'(c))),
      .waddr (c_qid),
      .wdata (c_request),
      .raddr (b_qid),
      .rdata (kept_rdata[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ev_flush <= 1'b0;
    else
      ev_flush <= fire_new && (c_request.hi[3:0] != 4'd0);
  end

  // channel engines: request register, beat reader and data FIFO
  logic [1:0][LQID_W-1:0] rd_qid;
  logic [1:0][8:0]        rd_beat;
  logic [1:0][8:0]        rd_first;      // first beat of the request
  logic [1:0]             taken_down;    // request taken while the copy of ch_up was low
  logic [1:0][3:0]        rd_tail;       // bytes in the last beat, 0 for a full beat
  logic [1:0][6:0]        owed;          // beats of accepted requests not yet sent
  logic [1:0]             rd_want;
  logic                   rd_turn;
  logic                   rd_any;
  logic                   rd_chan;
  logic [1:0][$clog2(DATA_FIFO)+1:0] fifo_level;
  logic [1:0][2:0]        inflight;
  logic [1:0]             wr_fire;
  logic [1:0]             wd_fire;

  typedef struct packed {
    logic              chan;
    logic [LQID_W-1:0] qid;
    logic [8:0]        beat;
    logic [15:0]       mask;
  } read_t;

  typedef struct packed {
    logic              chan;
    logic [15:0]       mask;
    logic              from_residue;
  } data_t;

  read_t    p0;
  data_t    p1;
  data_t    p2;
  logic     p0_valid;
  logic     p1_valid;
  logic     p2_valid;
  logic     p0_live;       // cleared when the channel goes down on the way
  logic     p1_live;
  logic     p2_live;
  word144_t p1_residue;
  word144_t p2_residue;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      inflight[c] = 3'(p0_valid && (p0.chan == 1'(c))) + 3'(p1_valid && (p1.chan == 1'(c)))
                  + 3'(p2_valid && (p2.chan == 1'(c)));
      rd_want[c]  = ch_up[c] && (rd_left[c] != '0)
                    && ((5'(fifo_level[c]) + 5'(inflight[c])) < 5'(DATA_FIFO));
      wr_fire[c]  = wr_valid[c] && wr_ready[c];
      wd_fire[c]  = wd_valid[c] && wd_ready[c];
    end
  end

  assign rd_any  = rd_want[0] || rd_want[1];
  assign rd_chan = (rd_want[0] && rd_want[1]) ? rd_turn : rd_want[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= '0;
      rd_left    <= '0;
      owed       <= '0;
      rd_turn    <= 1'b0;
      taken_down <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        // A request still waiting for its ready stays valid through a channel reset and
        // meets the controller in the first cycle after it. Its beats are read again, so
        // the data FIFO can be flushed with the beats of the lost requests. A request taken
        // while the copy of ch_up is low, by the controller in the first cycle after the
        // reset or by a register slice on the way, stays sent and keeps its beats owed.
        if (!ch_up[c]) begin
          req_valid[c]  <= (req_valid[c] && !wr_fire[c]) || (fire && (c_chan == 1'(c)));
          rd_left[c]    <= (fire && (c_chan == 1'(c))) ? c_beats
                           : req_valid[c] ? wr_req[c].beats : (taken_down[c] ? rd_left[c] : '0);
          owed[c]       <= wr_fire[c] ? 7'(wr_req[c].beats) : (taken_down[c] ? owed[c] : 7'd0);
          taken_down[c] <= taken_down[c] || wr_fire[c];
        end else begin
          taken_down[c] <= 1'b0;
          if (fire && (c_chan == 1'(c))) begin
            req_valid[c] <= 1'b1;
            rd_left[c]   <= c_beats;
          end else begin
            if (wr_fire[c])
              req_valid[c] <= 1'b0;
            if (rd_any && (rd_chan == 1'(c)))
              rd_left[c] <= rd_left[c] - 1'b1;
          end
          owed[c] <= owed[c] + (wr_fire[c] ? 7'(wr_req[c].beats) : 7'd0) - 7'(wd_fire[c]);
        end
      end
      if (rd_any)
        rd_turn <= !rd_chan;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_engine
    always_ff @(posedge clk) begin
      if (fire && (c_chan == 1'(c))) begin
        wr_req[c].addr  <= word_addr(c_request.ptr, c_request.lo[10:0]);
        wr_req[c].beats <= c_beats;
        wr_req[c].id    <= REQ_ID_W'(c_qid);
        rd_qid[c]       <= c_qid;
        rd_beat[c]      <= c_request.lo[LPOS_W-1:4];
        rd_first[c]     <= c_request.lo[LPOS_W-1:4];
        rd_tail[c]      <= c_request.hi[3:0];
      end else if (!ch_up[c]) begin
        rd_beat[c] <= rd_first[c];
      end else if (rd_any && (rd_chan == 1'(c))) begin
        rd_beat[c] <= rd_beat[c] + 1'b1;
      end
    end
  end

  assign wr_valid = req_valid;

  // beat reads: p0 addresses the ring, p1 and p2 follow its two-cycle latency
  // A beat that is still the queue's partial beat comes from the residue file, read in the
  // same cycle as the ring would have been, so both see the staging state of one edge.
  logic from_residue;

  assign from_residue  = p0.beat == beat_of(staged_pos[p0.qid]);
  assign stage_re      = p0_valid && !from_residue;
  assign stage_raddr   = {p0.qid, p0.beat[6:0]};
  assign residue_raddr = p0.qid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_live  <= 1'b0;
      p1_valid <= 1'b0;
      p1_live  <= 1'b0;
      p2_valid <= 1'b0;
      p2_live  <= 1'b0;
    end else begin
      p0_valid <= rd_any;
      p0_live  <= rd_any;
      p1_valid <= p0_valid;
      p1_live  <= p0_live && ch_up[p0.chan];
      p2_valid <= p1_valid;
      p2_live  <= p1_live && ch_up[p1.chan];
    end
  end

  always_ff @(posedge clk) begin
    p0.chan <= rd_chan;
    p0.qid  <= rd_qid[rd_chan];
    p0.beat <= rd_beat[rd_chan];
    if ((rd_left[rd_chan] == BURST_W'(1)) && (rd_tail[rd_chan] != 4'd0))
      p0.mask <= (16'd1 << rd_tail[rd_chan]) - 16'd1;
    else
      p0.mask <= 16'hFFFF;

    p1.chan         <= p0.chan;
    p1.mask         <= p0.mask;
    p1.from_residue <= from_residue;
    p1_residue      <= residue_rdata;
    p2.chan         <= p1.chan;
    p2.mask         <= p1.mask;
    p2.from_residue <= p1.from_residue;
    p2_residue      <= p1_residue;
  end

  word144_t p2_data;

  assign p2_data = p2.from_residue ? p2_residue : stage_rdata;

  for (genvar c = 0; c < 2; c++) begin : g_data
    logic push;
    logic space;
    logic head_valid;

    assign push = p2_valid && p2_live && ch_up[c] && (p2.chan == 1'(c));

    tm_packer_fifo #(.WIDTH($bits(word144_t) + 16), .DEPTH(DATA_FIFO)) u_fifo (
      .clk     (clk),
      .rst_n   (rst_n),
      .flush   (!ch_up[c]),
      .w_valid (push),
      .w_ready (space),
      .w_data  ({p2_data, p2.mask}),
      .r_valid (head_valid),
      .r_ready (wd_ready[c] && (owed[c] != '0)),
      .r_data  ({wd_data[c], wd_mask[c]}),
      .level   (fifo_level[c])
    );

    // Beats go out only behind their accepted request and never while the copy of ch_up is
    // low. The FIFO head is still valid in the first cycle of a reset, and a register slice
    // that took it then would hand a stale beat to the next write after the reset.
    assign wd_valid[c] = head_valid && (owed[c] != '0) && ch_up[c];

    logic unused_space;
    assign unused_space = space;
  end

  // commit: the older of a queue's two requests retires first
  logic [1:0][NQ_SIDE-1:0] retire;
  logic [NQ_SIDE-1:0]      commit_req;
  logic [LQID_W-1:0]       commit_index;
  logic                    commit_any;
  logic                    c1_valid;
  logic                    c1_chan;
  logic [LQID_W-1:0]       c1_qid;

  for (genvar q = 0; q < NQ_SIDE; q++) begin : g_retire
    for (genvar c = 0; c < 2; c++) begin : g_chan
      assign retire[c][q] = (slot[q][c] == SLOT_DONE)
                            && ((slot[q][1 - c] == SLOT_FREE) || (newer[q] == 1'(1 - c)));
    end
    assign commit_req[q] = (retire[0][q] || retire[1][q]) && !fh_pending[q]
                           && !(c1_valid && (c1_qid == LQID_W'(q)));
  end

  tm_packer_arb #(.N(NQ_SIDE)) u_commit_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (commit_req),
    .advance (1'b1),
    .any     (commit_any),
    .index   (commit_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_chan  <= 1'b0;
      c1_qid   <= '0;
    end else begin
      c1_valid <= commit_any;
      c1_chan  <= retire[1][commit_index];
      c1_qid   <= commit_index;
    end
  end

  logic [NQ_SIDE-1:0] cm_started;
  logic [POS_W-1:0]   cm_rdata;
  logic [POS_W-1:0]   cm_old;
  logic [LPOS_W-1:0]  cm_delta;
  logic [POS_W-1:0]   cm_next;
  logic [8:0]         freed;
  logic [1:0][LPOS_W-1:0] hi_rdata;

  assign cm_old   = cm_started[c1_qid] ? cm_rdata : '0;
  assign cm_delta = hi_rdata[c1_chan] - cm_old[LPOS_W-1:0];
  assign cm_next  = cm_old + POS_W'(cm_delta);
  assign freed    = cm_next[LPOS_W-1:4] - cm_old[LPOS_W-1:4];

  for (genvar c = 0; c < 2; c++) begin : g_hi
    tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(LPOS_W)) u_hi (
      .wclk  (clk),
      .we    (fire_new && (c_chan == 1'(c))),
      .waddr (c_qid),
      .wdata (c_request.hi),
      .raddr (c1_qid),
      .rdata (hi_rdata[c])
    );
  end

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(POS_W)) u_commit_pos (
    .wclk  (clk),
    .we    (c1_valid),
    .waddr (c1_qid),
    .wdata (cm_next),
    .raddr (c1_qid),
    .rdata (cm_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_started <= '0;
      cm_valid   <= 1'b0;
      cm_qid     <= '0;
      cm_pos     <= '0;
      cm_frame   <= 1'b0;
      cm_since   <= '0;
      cr_valid   <= 1'b0;
      cr_qid     <= '0;
      cr_beats   <= '0;
    end else begin
      cm_valid <= c1_valid;
      cr_valid <= c1_valid && (freed != '0);
      if (c1_valid) begin
        cm_started[c1_qid] <= 1'b1;
        cm_qid             <= c1_qid;
        cm_pos             <= cm_next;
        cm_frame           <= !frame_open[c1_qid] && (cm_next[LPOS_W-1:0] == staged_pos[c1_qid]);
        cm_since           <= express_held[c1_qid] ? cm_stamp : stamp;
        cr_qid             <= c1_qid;
        cr_beats           <= BURST_W'(freed);
      end
    end
  end

  // slots, sent positions and queue flags
  logic [TIME_W-1:0] now;
  logic [LQID_W-1:0] scan_q;
  logic [TIME_W-1:0] res_time;
  logic [TIME_W-1:0] last_in;
  logic              restart;
  logic              aged_scan;
  logic              idle_scan;
  logic              idle_time;
  logic [LPOS_W-1:0] frame_start;
  logic              long_frame;
  logic [NQ_SIDE-1:0] capture;     // queue takes the stamp
  logic [NQ_SIDE-1:0] start_cap;   // its first frame after an idle spell starts
  logic [NQ_SIDE-1:0] aged_cap;    // its residue ages outside an express frame
  logic [NQ_SIDE-1:0] fresh_tail;  // nothing staged after the end of its first frame

  // The residue that ends a long frame ages at the flush time once its queue is idle, so
  // an idle queue's 1,518-byte frame does not wait for the flush limit under load. Short
  // frames keep the flush limit, because under the 64-byte load the next frame of a queue
  // completes the residue about 6.6 us later, and flushing it first would write it twice.
  assign scan_q     = now[LQID_W-1:0];
  assign restart    = staged.full || !residue_waiting[staged.qid] || (fire_new && (c_qid == staged.qid));
  assign idle_time  = (now - last_in) >= TIME_W'(flush_time);
  assign aged_scan  = residue_waiting[scan_q]
                      && (((now - res_time) >= TIME_W'(flush_limit)) || (long_end[scan_q] && idle_time));
  assign idle_scan  = residue_waiting[scan_q] && idle_time;
  assign long_frame = (staged.pos - frame_start) >= LPOS_W'(LONG_FRAME);

  // The first frame beat can repeat the header beat's sop, so only a sop outside a frame
  // marks its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_open <= '0;
    else if (staged.valid)
      frame_open[staged.qid] <= !staged.eop && (staged.sop || frame_open[staged.qid]);
  end

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(LPOS_W)) u_frame_start (
    .wclk  (clk),
    .we    (staged.valid && staged.sop && !frame_open[staged.qid]),
    .waddr (staged.qid),
    .wdata (staged.pos - LPOS_W'(HDR_BYTES)),
    .raddr (staged.qid),
    .rdata (frame_start)
  );

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(TIME_W)) u_res_time (
    .wclk  (clk),
    .we    (staged.valid && restart),
    .waddr (staged.qid),
    .wdata (now),
    .raddr (scan_q),
    .rdata (res_time)
  );

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(TIME_W)) u_last_in (
    .wclk  (clk),
    .we    (staged.valid),
    .waddr (staged.qid),
    .wdata (now),
    .raddr (scan_q),
    .rdata (last_in)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  for (genvar q = 0; q < NQ_SIDE; q++) begin : g_state
    logic       staged_here;
    logic       scan_here;
    logic [8:0] frame_over;     // beats the burst ends beyond the first frame, modulo 512
    logic       frame_sent;

    assign frame_over = c_request.hi[LPOS_W-1:4] - fresh_end[q][LPOS_W-1:4];
    assign frame_sent = frame_over < 9'd256;

    assign staged_here = staged.valid && (staged.qid == LQID_W'(q));
    assign scan_here   = scan_q == LQID_W'(q);

    // The residue of an idle queue's first frame keeps the frame's stamp.
    assign start_cap[q] = staged_here && !has_full[q] && (slot[q][0] == SLOT_FREE)
                          && (slot[q][1] == SLOT_FREE) && !in_send[q] && !fresh[q];
    assign aged_cap[q]  = scan_here && aged_scan && !aged[q] && !(staged_here && restart)
                          && !express_held[q] && !fresh_tail[q];

    for (genvar c = 0; c < 2; c++) begin : g_slot
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot[q][c] <= SLOT_FREE;
        end else if (c1_valid && (c1_qid == LQID_W'(q)) && (c1_chan == 1'(c))) begin
          slot[q][c] <= SLOT_FREE;
        end else if (!ch_up[c]) begin
          if (fire && (c_qid == LQID_W'(q)) && (c_chan == 1'(c)))
            slot[q][c] <= SLOT_SENT;
          else if ((slot[q][c] == SLOT_SENT) && !((req_valid[c] || taken_down[c]) && (rd_qid[c] == LQID_W'(q))))
            slot[q][c] <= SLOT_LOST;
        end else if (fire && (c_qid == LQID_W'(q)) && (c_chan == 1'(c))) begin
          slot[q][c] <= SLOT_SENT;
        end else if (wc_valid[c] && (wc_id[c] == REQ_ID_W'(q)) && (slot[q][c] == SLOT_SENT)) begin
          slot[q][c] <= SLOT_DONE;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_pos[q]  <= '0;
        newer[q]     <= 1'b0;
        fresh[q]     <= 1'b0;
        fresh_eop[q] <= 1'b0;
        fresh_end[q] <= '0;
        aged[q]      <= 1'b0;
        long_end[q]  <= 1'b0;
        idle[q]      <= 1'b0;
        end_last[q]  <= 1'b0;
        fresh_tail[q] <= 1'b0;
      end else begin
        if (fire_new && (c_qid == LQID_W'(q))) begin
          sent_pos[q] <= c_request.hi;
          newer[q]    <= c_chan;
        end

        // An idle queue keeps its priority until the full beats of its first frame are sent.
        if (fire_new && (c_qid == LQID_W'(q)) && fresh_eop[q] && frame_sent) begin
          fresh[q]     <= 1'b0;
          fresh_eop[q] <= 1'b0;
        end else if (staged_here && !has_full[q] && (slot[q][0] == SLOT_FREE)
                     && (slot[q][1] == SLOT_FREE) && !in_send[q]) begin
          fresh[q]     <= 1'b1;
          fresh_eop[q] <= staged.eop;
          fresh_end[q] <= staged.pos;
        end else if (staged_here && fresh[q] && !fresh_eop[q] && staged.eop) begin
          fresh_eop[q] <= 1'b1;
          fresh_end[q] <= staged.pos;
        end

        if (staged_here && restart)
          aged[q] <= 1'b0;
        else if (scan_here)
          aged[q] <= aged_scan;

        if (staged_here && staged.eop)
          long_end[q] <= long_frame;
        else if (staged_here && restart)
          long_end[q] <= 1'b0;

        if (staged_here)
          idle[q] <= 1'b0;
        else if (scan_here)
          idle[q] <= idle_scan;

        if (staged_here)
          end_last[q] <= staged.eop;

        if (staged_here)
          fresh_tail[q] <= staged.eop && (fresh[q] || start_cap[q]);
      end
    end
  end

  // age stamps and age order
  logic [2*NQ_SIDE-1:0]    slot_urgent; // [{q, c}]
  logic [2*NQ_SIDE-1:0]    urgent_sent; // [{q, c}]
  logic [1:0][NQ_SIDE-1:0] urgent_set;
  logic [3:0]              scan_found;
  logic [3:0][LQID_W-1:0]  scan_oldest;
  logic [3:0][AGE_W-1:0]   scan_wait;

  // A queue takes the stamp when its first frame after an idle spell starts, and when its
  // residue ages outside an express frame. Both write the same stamp, so the register files
  // have one write port, and an aged residue that meets a frame start in the same cycle keeps
  // the queue's last stamp, which is older than its bytes.
  // The capture is registered before it writes the stamp and reaches the scan, to take the
  // idle-time compare off the scan's path. The scan reads a queue captured in the cycle of its
  // own visit with its old stamp, and the commit reads the stamp only after the burst fires.
  logic              start_any;
  logic [NQ_SIDE-1:0] capture_q;
  logic [LQID_W-1:0] since_waddr;
  logic [AGE_W-1:0]  since_wdata;

  assign start_any = start_cap != '0;
  assign capture   = start_any ? start_cap : aged_cap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q   <= '0;
      since_waddr <= '0;
      since_wdata <= '0;
    end else begin
      capture_q   <= capture;
      since_waddr <= start_any ? staged.qid : scan_q;
      since_wdata <= stamp;
    end
  end

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(AGE_W)) u_since_scan (
    .wclk  (clk),
    .we    (capture_q != '0),
    .waddr (since_waddr),
    .wdata (since_wdata),
    .raddr (scan_q),
    .rdata (scan_since)
  );

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(AGE_W)) u_since_commit (
    .wclk  (clk),
    .we    (capture_q != '0),
    .waddr (since_waddr),
    .wdata (since_wdata),
    .raddr (c1_qid),
    .rdata (cm_stamp)
  );

  for (genvar q = 0; q < NQ_SIDE; q++) begin : g_age
    assign urgent_sent[2 * q +: 2] = slot_urgent[2 * q +: 2] & {slot[q][1] == SLOT_SENT, slot[q][0] == SLOT_SENT};
    assign express_held[q]         = fresh[q] || (urgent_sent[2 * q +: 2] != '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_urgent <= '0;
    else if (fire_new)
      slot_urgent[{c_qid, c_chan}] <= c_urgent;
  end

  // Sets 0 and 1 are the first bursts free to go on each channel, whose oldest is the pick
  // hint. Sets 2 and 3 are the urgent bursts of each channel, whose oldest wait goes to the
  // front.
  tm_age_scan #(.N(NQ_SIDE), .NSET(4)) u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .stamp        (stamp),
    .restamp      (capture_q),
    .visit        (scan_q),
    .visit_since  (scan_since),
    .visit_member ({urgent_set[1][scan_q], urgent_set[0][scan_q],
                    candidate_free[1][scan_q] && candidate_first[scan_q],
                    candidate_free[0][scan_q] && candidate_first[scan_q]}),
    .found        (scan_found),
    .oldest       (scan_oldest),
    .oldest_wait  (scan_wait)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hint <= '0;
    else
      for (int c = 0; c < 2; c++)
        hint[c] <= scan_found[c] ? (NQ_SIDE'(1) << scan_oldest[c]) : '0;
  end

  // urgent flag and oldest wait per channel
  // An express burst counts from its candidate vector through pick, size and fire, and in
  // its slot until the controller reports it performed. The flag follows the state by two
  // cycles, and the wait is that of the last sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_set <= '0;
      wr_urgent  <= '0;
      wr_wait    <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic [NQ_SIDE-1:0] set;

        set = base[c] & (candidate_aged | candidate_first);
        for (int q = 0; q < NQ_SIDE; q++)
          set[q] = set[q] || urgent_sent[{LQID_W'(q), 1'(c)}];
        if (b_valid && b_express && (b_chan == 1'(c)))
          set[b_qid] = 1'b1;
        if (c_valid && c_urgent && (c_chan == 1'(c)))
          set[c_qid] = 1'b1;
        urgent_set[c] <= ch_up[c] ? set : '0;

        wr_urgent[c] <= urgent_set[c] != '0;
        wr_wait[c]   <= scan_wait[c + 2];
      end
    end
  end

  logic unused;
  assign unused = ^{stage_rvalid, arb_any, scan_found[3:2], scan_oldest[3:2]};

endmodule
