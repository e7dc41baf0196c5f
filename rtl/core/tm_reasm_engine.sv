// Reassembler queue engine.
// Every change to a queue's head state goes through this engine, one operation per cycle.
// Stage 0 picks an operation from the pending flags, stage 1 reads the queue's row from the
// register files and compares its positions, stage 2 acts and writes the row back, and
// stage 3 recomputes the queue's flags from the written row. Flags are only hints for the
// pick, so stage 2 checks every condition again against the row and the resources.
module tm_reasm_engine
  import tm_pkg::*;
  import tm_reasm_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              init_done,
  input  logic                              fetch_enable,

  input  logic                              cm_valid,
  input  logic [LQID_W-1:0]                 cm_qid,
  input  logic [POS_W-1:0]                  cm_pos,
  input  logic                              cm_frame,
  input  logic [AGE_W-1:0]                  cm_since,

  output logic                              lk_valid,
  input  logic                              lk_ready,
  output logic                              lk_head,
  output logic [QID_W-1:0]                  lk_qid,
  output logic [PTR_W-1:0]                  lk_ptr,
  input  logic                              lk_rsp_valid,
  input  logic [PTR_W-1:0]                  lk_rsp_ptr,
  input  logic                              lk_rsp_fh_valid,
  input  logic [10:0]                       lk_rsp_fh_offset,

  output logic                              rl_valid,
  input  logic                              rl_ready,
  output logic [QID_W-1:0]                  rl_qid,
  output logic [PTR_W-1:0]                  rl_ptr,

  output logic    [1:0]                     rd_valid,
  input  logic    [1:0]                     rd_ready,
  output sd_req_t [1:0]                     rd_req,
  input  logic    [1:0]                     ch_up,

  // service order
  input  logic [AGE_W-1:0]                  stamp,
  output logic    [1:0]                     rd_urgent,
  output logic    [1:0][AGE_W-1:0]          rd_wait,
  input  logic    [1:0]                     rd_taken,

  // fill path
  output logic [1:0]                        ring_we,
  output logic [LQID_W-1:0]                 ring_waddr,
  output logic [6:0]                        ring_wdata,
  input  logic                              beat_in,
  input  logic [1:0]                        last_in,
  input  logic [1:0][LQID_W-1:0]            last_in_qid,
  input  logic [LEVEL_W-1:0]                fill_level,
  input  logic [1:0]                        arrived,
  input  logic [1:0][LQID_W-1:0]            arrived_qid,

  // parser
  input  logic                              parse_idle,
  output logic                              parse_start,
  output logic [LQID_W-1:0]                 parse_qid,
  output logic [10:0]                       parse_offset,
  input  logic                              parse_done,
  input  logic [LQID_W-1:0]                 parse_done_qid,
  input  logic                              parse_ok,
  input  logic [LEN_W-1:0]                  parse_len,
  output logic                              parse_ack,

  // egress
  output logic [1:0][NCLASS-1:0]            pkt_avail,
  output logic [1:0][NCLASS-1:0][LEN_W-1:0] pkt_len,
  input  logic [1:0]                        deq_valid,
  output logic [1:0]                        deq_ready,
  input  logic [1:0][2:0]                   deq_cls,
  output logic [1:0]                        job_valid,
  output logic [LQID_W-1:0]                 job_qid,
  output logic [10:0]                       job_offset,
  output logic [LEN_W-1:0]                  job_len,
  input  logic [1:0]                        tx_done,
  input  logic [1:0]                        tx_idle,
  output logic                              dq_valid,
  output logic [LQID_W-1:0]                 dq_qid,
  output logic [LEN_W-1:0]                  dq_len,
  output logic                              sk_valid,
  input  logic                              sk_ready,
  output logic [LQID_W-1:0]                 sk_qid,
  output logic [SKIP_W-1:0]                 sk_bytes,

  // per-queue register reads
  input  logic                              reg_valid,
  input  logic [LQID_W-1:0]                 reg_qid,
  input  queue_field_t                      reg_field,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  output logic                              ev_hdr_err,
  output logic                              ev_skip
);

  localparam int NQL = NQ_SIDE;
  localparam int ROW_W = $bits(queue_row_t);
  localparam int SLOT_W = $bits(read_slot_t);

  function automatic logic [LQID_W-1:0] first_set(input logic [NQL-1:0] v);
    logic [LQID_W-1:0] idx;
    idx = '0;
    for (int i = NQL - 1; i >= 0; i--)
      if (v[i])
        idx = LQID_W'(i);
    return idx;
  endfunction

  // first set bit above 'after', wrapping round to the lowest
  function automatic logic [LQID_W-1:0] next_set(input logic [NQL-1:0] v, input logic [LQID_W-1:0] after);
    logic [NQL-1:0] above;
    for (int i = 0; i < NQL; i++)
      above[i] = v[i] && (i > int'(after));
    return (above != '0) ? first_set(above) : first_set(v);
  endfunction

  // a - b < 0 for stream positions, which are compared modulo 2**POS_W
  function automatic logic behind(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b);
    logic [POS_W-1:0] diff;
    diff = a - b;
    return diff[POS_W-1];
  endfunction

  // The read, arrived and fetched positions, the pending packet's end and the current
  // segment's start of one queue always lie within 4 KB of each other (R <= A <= F <= R + 2,048,
  // E <= R + 1,526, and the segment start within 2,048 of F), so their comparisons and
  // distances need only the low 13 bits. Comparisons with the committed position need all bits.
  localparam int NEAR_W = 13;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic near_behind(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b);
    logic [NEAR_W-1:0] diff;
    diff = a[NEAR_W-1:0] - b[NEAR_W-1:0];
    return diff[NEAR_W-1];
  endfunction

  function automatic logic [NEAR_W-1:0] near_ahead(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b);
    return a[NEAR_W-1:0] - b[NEAR_W-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------ state

  // stage 0 to stage 1
  op_t               s1_op;
  logic [LQID_W-1:0] s1_q;
  logic              s1_c;
  logic              s1_k;
  logic              s1_ok;
  logic              s1_seen;
  logic [LEN_W-1:0]  s1_len;
  queue_field_t      s1_field;

  // stage 1 to stage 2
  op_t               op;
  logic [LQID_W-1:0] op_q;
  logic              op_c;
  logic              op_k;
  logic              op_ok;
  logic [LEN_W-1:0]  op_len;
  queue_field_t      op_field;

  // queue flags
  logic [NQL-1:0]      seen;
  logic [NQL-1:0]      want_fetch;
  logic [NQL-1:0]      want_ch;
  logic [NQL-1:0]      fresh;          // idle queue's first frame, until fetched to its end
  logic [NQL-1:0]      express;        // fresh, and its egress port quiet
  logic [1:0]          port_quiet;
  logic [AGE_W-1:0]    visit_since;    // age stamp of the queue the age scan visits
  logic [NQL-1:0]      since_set;
  logic [NQL-1:0]      idle;
  logic [NQL-1:0]      frame_due;      // pending packet unparsed, or a whole beat of it not committed
  logic [NQL-1:0]      want_parse;
  logic [NQL-1:0]      want_rl;
  logic [NQL-1:0]      want_lk;
  logic [NQL-1:0]      want_skip;
  logic [NQL-1:0]      skip_wait;      // skipping after a bad header
  logic [NQL-1:0]      retry;
  logic [NQL-1:0]      avail;
  logic [NQL-1:0]      deq_lock;
  logic [NQL-1:0][LEN_W-1:0] len_out;

  // read slot flags, [channel][queue]
  logic [NQL-1:0]      busy [2];
  logic [NQL-1:0]      sent [2];
  logic [NQL-1:0]      rcvd [2];
  logic [NQL-1:0]      lost [2];
  logic [NQL-1:0]      landed [2];
  logic [NQL-1:0]      arr_pend [2];

  // channel request registers and credit
  logic [1:0]          req_valid;
  sd_req_t [1:0]       req;
  logic [6:0]          reserved;
  logic                blocked;
  logic [5:0]          need;
  logic [1:0]          ch_up_q;
  logic [1:0]          fall;
  logic [6:0]          credit;
  logic [1:0][1:0]     pending;        // reads handed over and not yet granted
  logic [1:0]          hand_free;
  logic [NQL-1:0]      hint_hot [2];   // oldest fresh fetch per channel
  logic [1:0][LQID_W-1:0] hint_q;
  logic                hint_first;     // the channel 0 hint is the older

  // lookup and release registers
  logic                lk_busy;
  lookup_kind_t        lk_kind;
  logic [LQID_W-1:0]   lk_q;
  logic                lkr_pend;
  logic [PTR_W-1:0]    lkr_ptr;
  logic                lkr_fh_valid;
  logic [10:0]         lkr_fh_offset;

  // egress ports
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SEND,
    PORT_SETTLE
  } port_state_t;

  port_state_t [1:0]       port_state;
  logic [1:0][LQID_W-1:0]  port_q;
  logic [1:0]              deq_pend;
  logic [1:0]              txdone_pend;
  logic [1:0]              parse_wait;
  logic [1:0]              deq_fire;
  logic [NQL-1:0]          deq_fire_q;

  logic                reg_pend;
  logic [LQID_W-1:0]   reg_q;
  queue_field_t        reg_f;
  logic [LQID_W-1:0]   fetch_rr;
  logic [LQID_W-1:0]   init_cnt;

  // ------------------------------------------------------------------ tables

  queue_row_t        row_rdata;
  queue_row_t        r;
  queue_row_t        n;
  logic              row_we;
  logic [POS_W-1:0]  c_rdata;
  logic              c_frame;
  logic [POS_W-1:0]  c_read;
  logic [POS_W-1:0]  cpos;
  read_slot_t [1:0]  slot_rdata;
  read_slot_t [1:0]  slot;
  logic [1:0]        slot_we;
  read_slot_t        slot_wdata;

  tm_rf #(.DEPTH(NQL), .WIDTH(ROW_W)) u_rows (
    .wclk  (clk),
    .we    (row_we),
    .waddr (op_q),
    .wdata (n),
    .raddr (s1_q),
    .rdata (row_rdata)
  );

  tm_rf #(.DEPTH(NQL), .WIDTH(POS_W + 1)) u_commit (
    .wclk  (clk),
    .we    (cm_valid),
    .waddr (cm_qid),
    .wdata ({cm_frame, cm_pos}),
    .raddr (s1_q),
    .rdata ({c_frame, c_rdata})
  );

  for (genvar c = 0; c < 2; c++) begin : g_slot
    tm_rf #(.DEPTH(NQL), .WIDTH(SLOT_W)) u_slot (
      .wclk  (clk),
      .we    (slot_we[c]),
      .waddr (op_q),
      .wdata (slot_wdata),
      .raddr (s1_q),
      .rdata (slot_rdata[c])
    );
  end

  // Until a queue's first commit its register-file entry holds nothing, so the committed
  // position counts as 0. The seen flag is taken at the pick, a cycle early, and applied to
  // the results of the comparisons rather than to their input, to keep it off the compare
  // path. A first commit in between is caught by the hint that it sets.
  assign c_read = s1_seen ? c_rdata : '0;

  // ------------------------------------------------------------------ stage 0: pick

  logic [NQL-1:0]      cand_fetch;
  logic [NQL-1:0]      cand_fresh;
  logic [NQL-1:0]      cand_rl;
  logic [NQL-1:0]      cand_lk;
  logic [NQL-1:0]      cand_parse;
  logic [NQL-1:0]      cand_resend [2];

  // The queue in stage 1 is not picked again, because its row is written back only after
  // stage 2, one cycle after the next operation reads the register files.
  logic [NQL-1:0]      open_q;
  logic [NQL-1:0]      arr_cand [2];
  logic [1:0]          chan_free;
  logic [1:0]          resend_free;
  logic                hold_backlog;

  always_comb begin
    open_q = '1;
    if ((s1_op != OP_NONE) && (s1_op != OP_INIT))
      open_q[s1_q] = 1'b0;
    chan_free[0] = ch_up[0] && !req_valid[0] && hand_free[0];
    chan_free[1] = ch_up[1] && !req_valid[1] && hand_free[1] && !blocked;

    // A lost read is sent again while its channel is still down, so that it waits at the
    // controller's port and is taken in the first cycle after the reset.
    resend_free[0] = !req_valid[0] && hand_free[0];
    resend_free[1] = !req_valid[1] && hand_free[1] && !blocked;
    for (int q = 0; q < NQL; q++) begin
      cand_fetch[q] = want_fetch[q] && open_q[q] && fetch_enable && !busy[want_ch[q]][q]
                      && chan_free[want_ch[q]] && (express[q] || !hold_backlog);
      cand_fresh[q] = cand_fetch[q] && express[q];
    end
    for (int c = 0; c < 2; c++) begin
      cand_resend[c] = resend_free[c] ? (lost[c] & open_q) : '0;
      arr_cand[c]    = arr_pend[c] & open_q;
    end
    cand_rl    = rl_valid ? '0 : (want_rl & open_q);
    cand_lk    = lk_busy ? '0 : (want_lk & open_q);
    cand_parse = parse_idle ? (want_parse & open_q) : '0;
  end

  op_t               pick;
  logic [3:0]        pick_bits;
  logic [LQID_W-1:0] pick_q;
  logic              pick_c;
  logic              pick_k;

  // Each operation type offers its queue and the highest type wins, selected as one-hot
  // so that the queue number passes one AND-OR level rather than a priority chain.
  localparam int NTYPE = 13;

  op_t  [NTYPE-1:0]              type_op;
  logic [NTYPE-1:0]              type_want;
  logic [NTYPE-1:0]              type_sel;
  logic [NTYPE-1:0][LQID_W-1:0]  type_q;
  logic [NTYPE-1:0]              type_c;
  logic [NTYPE-1:0]              type_k;
  logic [1:0]                    txdone_ok;
  logic [1:0]                    deq_ok;
  logic [1:0]                    hint_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      txdone_ok[k] = txdone_pend[k] && open_q[port_q[k]];
      deq_ok[k]    = deq_pend[k] && open_q[port_q[k]];
    end
    type_op   = '0;
    type_want = '0;
    type_q    = '0;
    type_c    = '0;
    type_k    = '0;

    type_op[0]   = OP_INIT;
    type_want[0] = !init_done;
    type_q[0]    = init_cnt;

    type_op[1]   = OP_REG;
    type_want[1] = reg_pend && open_q[reg_q];
    type_q[1]    = reg_q;

    type_op[2]   = OP_LOOKUP_RSP;
    type_want[2] = lkr_pend && open_q[lk_q];
    type_q[2]    = lk_q;

    type_op[3]   = OP_PARSED;
    type_want[3] = parse_done && open_q[parse_done_qid];
    type_q[3]    = parse_done_qid;

    type_op[4]   = OP_TX_DONE;
    type_want[4] = txdone_ok != '0;
    type_k[4]    = !txdone_ok[0];
    type_q[4]    = port_q[!txdone_ok[0]];

    type_op[5]   = OP_DEQ;
    type_want[5] = deq_ok != '0;
    type_k[5]    = !deq_ok[0];
    type_q[5]    = port_q[!deq_ok[0]];

    type_op[6]   = OP_ARRIVED;
    type_want[6] = (arr_cand[0] | arr_cand[1]) != '0;
    type_c[6]    = (arr_cand[0] == '0);
    type_q[6]    = first_set((arr_cand[0] == '0) ? arr_cand[1] : arr_cand[0]);

    type_op[7]   = OP_RESEND;
    type_want[7] = (cand_resend[0] | cand_resend[1]) != '0;
    type_c[7]    = (cand_resend[0] == '0);
    type_q[7]    = first_set((cand_resend[0] == '0) ? cand_resend[1] : cand_resend[0]);

    type_op[8]   = OP_RELEASE;
    type_want[8] = cand_rl != '0;
    type_q[8]    = first_set(cand_rl);

    type_op[9]   = OP_LOOKUP;
    type_want[9] = cand_lk != '0;
    type_q[9]    = first_set(cand_lk);

    type_op[10]   = OP_SKIP;
    type_want[10] = (want_skip & open_q) != '0;
    type_q[10]    = first_set(want_skip & open_q);

    type_op[11]   = OP_PARSE;
    type_want[11] = cand_parse != '0;
    type_q[11]    = first_set(cand_parse);

    type_op[12]   = OP_FETCH;
    type_want[12] = cand_fetch != '0;
    hint_hit[0]   = (cand_fresh & hint_hot[0]) != '0;
    hint_hit[1]   = (cand_fresh & hint_hot[1]) != '0;
    type_q[12]    = (hint_hit[0] && (!hint_hit[1] || hint_first)) ? hint_q[0]
                    : hint_hit[1] ? hint_q[1]
                    : (cand_fresh != '0) ? next_set(cand_fresh, fetch_rr) : next_set(cand_fetch, fetch_rr);

    type_sel = type_want & ~(type_want - 1'b1);

    pick_bits = '0;
    pick_q    = '0;
    pick_c    = 1'b0;
    pick_k    = 1'b0;
    for (int i = 0; i < NTYPE; i++) begin
      pick_bits = pick_bits | (type_sel[i] ? type_op[i] : 4'd0);
      pick_q    = pick_q | (type_sel[i] ? type_q[i] : '0);
      pick_c    = pick_c | (type_sel[i] && type_c[i]);
      pick_k    = pick_k | (type_sel[i] && type_k[i]);
    end
  end

  assign pick = op_t'(pick_bits);

  // Pending flags are cleared from stage 1 rather than from the pick, a cycle later, which
  // is safe because the queue in stage 1 cannot be picked again in that cycle.
  assign parse_ack = (s1_op == OP_PARSED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_op     <= OP_NONE;
      s1_q      <= '0;
      s1_c      <= 1'b0;
      s1_k      <= 1'b0;
      s1_ok     <= 1'b0;
      s1_seen   <= 1'b0;
      s1_len    <= '0;
      s1_field  <= QF_COMMIT;
      op        <= OP_NONE;
      op_q      <= '0;
      op_c      <= 1'b0;
      op_k      <= 1'b0;
      op_ok     <= 1'b0;
      op_len    <= '0;
      op_field  <= QF_COMMIT;
      init_cnt  <= '0;
      init_done <= 1'b0;
      fetch_rr  <= '0;
    end else begin
      s1_op     <= pick;
      s1_q      <= pick_q;
      s1_c      <= pick_c;
      s1_k      <= pick_k;
      s1_ok     <= parse_ok;
      s1_seen   <= seen[pick_q];
      s1_len    <= parse_len;
      s1_field  <= reg_f;
      op        <= s1_op;
      op_q      <= s1_q;
      op_c      <= s1_c;
      op_k      <= s1_k;
      op_ok     <= s1_ok;
      op_len    <= s1_len;
      op_field  <= s1_field;
      if (!init_done) begin
        init_cnt <= init_cnt + 1'b1;
        if (init_cnt == LQID_W'(NQL - 1))
          init_done <= 1'b1;
      end
      if (pick == OP_FETCH)
        fetch_rr <= pick_q;
    end
  end

  // ------------------------------------------------------------------ stage 1: compare

  // position comparisons of the row, registered for stage 2
  typedef struct packed {
    logic       in_cur;           // fetch position inside the current segment
    logic       full_zero;        // no whole committed beat left to fetch
    logic [5:0] n_full;           // whole beats to fetch, up to the block end
    logic       partial;          // a partial beat completes the pending packet
    logic       read_in_cur;
    logic       commit_past_end;
    logic       fetch_at_end;
    logic       arrive_in_cur;
    logic       parse_ready;      // the header at the read position has arrived
    logic       next_ready;       // the header after the pending packet has arrived
    logic       fetch_short;      // fetch position before the skip target
    logic       resync;           // skip can end at the committed frame end
    logic       frame_end;        // the committed position ends a frame
    logic       reach_whole;      // the burst reaches a committed end on a beat boundary
    logic       fetch_at_commit;  // everything committed is fetched
    logic [POS_W-1:0] pkt_end;    // end of the packet whose header was parsed
  } compare_t;

  compare_t           cmp;
  compare_t           k1;

  always_comb begin
    logic [POS_W-1:0] base;
    logic [POS_W-1:0] seg_end;
    logic [POS_W-5:0] full_ahead;
    logic [7:0]       room_ahead;
    logic [5:0]       n_commit;
    logic [5:0]       n_room;
    logic [5:0]       n_block;
    /* verilator lint_off UNUSEDSIGNAL */
    queue_row_t       a;
    /* verilator lint_on UNUSEDSIGNAL */
    a          = row_rdata;
    base       = {a.cur_seg, 11'd0};
    seg_end    = {a.cur_seg + 1'b1, 11'd0};
    full_ahead = c_rdata[POS_W-1:4] - a.fetch[POS_W-1:4];
    room_ahead = a.read[11:4] + 8'(SEG_BEATS) - a.fetch[11:4];

    // The burst runs from the beat holding the fetch position to the first of the
    // committed end, the block end and the end of ring room. A partial last beat is
    // added only when the pending packet ends in it.
    // After a skip the fetch position can sit at a header that is placed but not yet
    // committed, so a negative distance counts as no beats at all.
    if (full_ahead[POS_W-5] || !s1_seen)
      n_commit = 6'd0;
    else
      n_commit = (full_ahead[POS_W-6:5] != '0) ? 6'd32 : full_ahead[5:0];
    n_room              = (room_ahead[7:5] != '0) ? 6'd32 : room_ahead[5:0];
    n_block             = 6'd32 - {1'b0, a.fetch[8:4]};

    // smallest of the three, with the comparisons side by side
    if ((n_commit <= n_block) && (n_commit <= n_room))
      cmp.n_full = n_commit;
    else if (n_block <= n_room)
      cmp.n_full = n_block;
    else
      cmp.n_full = n_room;
    cmp.partial         = s1_seen && (c_rdata[3:0] != 4'd0) && a.hdr_valid && !behind(c_rdata, a.pkt_end)
                          && near_behind(a.fetch, a.pkt_end) && behind({c_rdata[POS_W-1:4], 4'd0}, a.pkt_end)
                          && (n_commit < n_block) && (n_commit < n_room);
    cmp.in_cur          = a.cur_valid && !a.skipping && (a.fetch[POS_W-1:11] == a.cur_seg);
    cmp.full_zero       = (n_commit == '0);
    cmp.read_in_cur     = !near_behind(a.read, base);
    cmp.commit_past_end = s1_seen && behind(seg_end, c_rdata);
    cmp.fetch_at_end    = (a.fetch[NEAR_W-1:0] == seg_end[NEAR_W-1:0]);
    cmp.arrive_in_cur   = !near_behind(a.arrive, base);
    cmp.parse_ready     = near_ahead(a.arrive, a.read) >= NEAR_W'(HDR_BYTES);
    cmp.next_ready      = !near_behind(a.arrive, a.pkt_end) && (near_ahead(a.arrive, a.pkt_end) >= NEAR_W'(HDR_BYTES));
    cmp.fetch_short     = near_behind(a.fetch, {a.cur_seg, a.fh_offset});
    cmp.resync          = s1_seen && c_frame && behind(a.read, c_rdata) && !behind(seg_end, c_rdata);
    cmp.frame_end       = s1_seen && c_frame;
    cmp.reach_whole     = (full_ahead[POS_W-6:5] == '0) && (n_commit <= n_block) && (n_commit <= n_room)
                          && (c_rdata[3:0] == 4'd0);
    cmp.fetch_at_commit = (a.fetch == c_rdata);
    cmp.pkt_end         = a.read + POS_W'(HDR_BYTES) + POS_W'(s1_len);
  end

  always_ff @(posedge clk) begin
    r    <= row_rdata;
    cpos <= c_read;
    slot <= slot_rdata;
    k1   <= cmp;
  end

  // ------------------------------------------------------------------ stage 2: act

  // fetch plan
  logic               fetch_chan;
  logic [POS_W-5:0]   fetch_beat;
  logic [5:0]         plan_beats;
  logic [POS_W-1:0]   plan_last;
  logic [POS_W-1:0]   clip_last;
  logic               plan_go;
  logic               take_fits;
  logic               clip_ok;
  logic [5:0]         take_beats;
  logic [POS_W-1:0]   take_last;
  logic               fetch_ok;

  logic               lk_is_head;
  logic               lk_is_retry;
  logic               lk_is_next;
  logic               skip_ready;
  logic               fh_fresh;
  logic               resync_ready;
  logic [POS_W-1:0]   skip_target;

  // stage 2 results
  logic [1:0]         req_load;
  sd_req_t            req_new;
  logic               block_set;
  logic [5:0]         block_need;
  logic [NQL-1:0]      busy_set [2];
  logic [NQL-1:0]      busy_clr [2];
  logic [NQL-1:0]      landed_set [2];
  logic [NQL-1:0]      lost_set [2];
  logic               lk_load;
  logic               lk_load_head;
  logic [PTR_W-1:0]   lk_load_ptr;
  lookup_kind_t       lk_load_kind;
  logic               lk_done;
  logic               rl_load;
  logic               fetch_hint;
  logic               skip_hint;
  logic               sk_load;
  logic [SKIP_W-1:0]  sk_load_bytes;
  logic               idle_set;
  logic               fresh_clear;
  logic               retry_clear;
  logic               lock_clear;
  logic [1:0]         settle;
  logic               settle_wait;
  logic [1:0]         parse_release;

  always_comb begin
    fetch_chan = r.fetch[9];
    fetch_beat = r.fetch[POS_W-1:4];
    plan_beats = k1.n_full + {5'd0, k1.partial};
    plan_last  = k1.partial ? cpos : {fetch_beat + (POS_W-4)'(k1.n_full), 4'd0};
    plan_go    = k1.in_cur && (plan_beats != '0);

    // Channel 1 reads wait in the fill FIFO, so a burst there must fit the FIFO's credit.
    // A backlog burst that does not is cut to the whole beats that fit once at least
    // CLIP_BEATS fit, so that long bursts are not starved by short ones. An express burst
    // waits for its whole credit instead, because the backlog hold lets no other read take
    // the credit, and the rest of a cut burst would pay a second wait at the front.
    clip_last  = {fetch_beat + (POS_W-4)'(credit[5:0]), 4'd0};
    take_fits  = !fetch_chan || (7'(plan_beats) <= credit);
    clip_ok    = !express[op_q] && (credit >= 7'(CLIP_BEATS));
    take_beats = take_fits ? plan_beats : credit[5:0];
    take_last  = take_fits ? plan_last : clip_last;
    fetch_ok   = plan_go && !busy[fetch_chan][op_q] && !req_valid[fetch_chan] && hand_free[fetch_chan] && ch_up[fetch_chan]
                 && fetch_enable && (take_fits || clip_ok);

    lk_is_head  = seen[op_q] && !r.cur_valid;
    lk_is_retry = r.prev_valid && !r.fh_valid && retry[op_q];
    lk_is_next  = r.cur_valid && !r.prev_valid && k1.commit_past_end
                  && (k1.fetch_at_end || (r.skipping && k1.read_in_cur));

    skip_target = {r.cur_seg, r.fh_offset};
    skip_ready  = r.skipping && !k1.read_in_cur && r.fh_valid && !busy[0][op_q] && !busy[1][op_q];

    // A bad header in the queue's last segment has no next first header to skip to until
    // the segment fills. A commit that ends a frame no later than the current segment's end
    // gives the next header's place, so the skip ends there once no read of the queue is
    // outstanding. At the segment's end, the queue then stands as after a packet that ends there.
    // With R still in the previous segment the current segment's first-header entry must be
    // empty in a lookup answered after the last commit, because a header placed since the
    // last lookup may lie below C and must not be jumped over.
    fh_fresh     = !r.fh_valid && !retry[op_q] && !(lk_busy && (lk_q == op_q));
    resync_ready = r.skipping && r.cur_valid && k1.resync && (k1.read_in_cur || fh_fresh)
                   && !busy[0][op_q] && !busy[1][op_q];
  end

  always_comb begin
    n             = r;
    row_we        = 1'b0;
    req_load      = '0;
    req_new       = '0;
    block_set     = 1'b0;
    block_need    = '0;
    busy_set[0]    = '0;
    busy_set[1]    = '0;
    busy_clr[0]    = '0;
    busy_clr[1]    = '0;
    landed_set[0]  = '0;
    landed_set[1]  = '0;
    lost_set[0]    = '0;
    lost_set[1]    = '0;
    slot_we       = '0;
    slot_wdata    = '0;
    ring_we       = '0;
    ring_waddr    = op_q;
    ring_wdata    = r.fetch[10:4];
    lk_load       = 1'b0;
    lk_load_head  = 1'b0;
    lk_load_ptr   = '0;
    lk_load_kind  = LK_HEAD;
    lk_done       = 1'b0;
    rl_load       = 1'b0;
    parse_start   = 1'b0;
    parse_qid     = op_q;
    parse_offset  = r.read[10:0];
    job_valid     = '0;
    job_qid       = op_q;
    job_offset    = r.read[10:0] + 11'd4;
    job_len       = r.len;
    dq_valid      = 1'b0;
    dq_qid        = op_q;
    dq_len        = r.len;
    fetch_hint    = 1'b0;
    skip_hint     = 1'b0;
    sk_load       = 1'b0;
    sk_load_bytes = '0;
    idle_set      = 1'b0;
    fresh_clear   = 1'b0;
    retry_clear   = 1'b0;
    lock_clear    = 1'b0;
    settle        = '0;
    settle_wait   = 1'b0;
    parse_release = '0;
    ev_hdr_err    = 1'b0;
    ev_skip       = 1'b0;

    case (op)
      OP_INIT: begin
        n      = '0;
        row_we = 1'b1;
      end

      // The row is written back even when nothing is sent, to keep the write enable off
      // the long burst calculation.
      OP_FETCH: begin
        row_we = 1'b1;
        // A queue whose committed data ends on a segment boundary has its fetch position at
        // the next segment, which has no pointer yet, so it is idle without being in_cur.
        if (!plan_go) begin
          idle_set    = (k1.in_cur && k1.full_zero) || (k1.fetch_at_commit && !r.skipping);
          fresh_clear = k1.frame_end && k1.fetch_at_commit;
        end else if (!fetch_ok) begin
          fetch_hint = 1'b1;
          block_set  = !take_fits && !clip_ok;
          block_need = express[op_q] ? 6'(plan_beats) : 6'(CLIP_BEATS);
        end else begin
          req_new.addr              = word_addr(r.cur_ptr, {r.fetch[10:4], 4'd0});
          req_new.beats             = take_beats;
          req_new.id                = op_q;
          req_load[fetch_chan]      = 1'b1;
          slot_we[fetch_chan]       = 1'b1;
          slot_wdata.addr           = req_new.addr;
          slot_wdata.beats          = take_beats;
          slot_wdata.last           = take_last;
          ring_we[fetch_chan]       = 1'b1;
          busy_set[fetch_chan][op_q] = 1'b1;
          n.fetch                   = take_last;
          n.older                   = busy[!fetch_chan][op_q] ? r.older : fetch_chan;
          fetch_hint                = 1'b1;
          fresh_clear               = take_fits && k1.frame_end && (k1.reach_whole || k1.partial);
        end
      end

      OP_ARRIVED: begin
        if (r.older == op_c) begin
          n.arrive = slot[op_c].last;
          busy_clr[op_c][op_q] = 1'b1;
          if (landed[!op_c][op_q]) begin
            n.arrive = slot[!op_c].last;
            busy_clr[!op_c][op_q] = 1'b1;
          end
          n.older = !op_c;
          row_we  = 1'b1;
        end else begin
          landed_set[op_c][op_q] = 1'b1;
        end
        fetch_hint = 1'b1;
        skip_hint  = r.skipping;
      end

      OP_RESEND: begin
        // not in the cycle of the fall, which sets the channel 1 reservation
        if (req_valid[op_c] || !hand_free[op_c] || fall[op_c]) begin
          lost_set[op_c][op_q] = 1'b1;
        end else if (op_c && (7'(slot[op_c].beats) > credit)) begin
          lost_set[op_c][op_q] = 1'b1;
          block_set  = 1'b1;
          block_need = slot[op_c].beats;
        end else begin
          req_new.addr     = slot[op_c].addr;
          req_new.beats    = slot[op_c].beats;
          req_new.id       = op_q;
          req_load[op_c]   = 1'b1;
        end
      end

      // These three rewrite the row unchanged when they cannot act, so that stage 3
      // restores the flag that the pick cleared.
      OP_RELEASE: begin
        row_we = 1'b1;
        if (r.prev_valid && k1.arrive_in_cur && (r.fh_valid || k1.read_in_cur) && !rl_valid) begin
          rl_load      = 1'b1;
          n.prev_valid = 1'b0;
          skip_hint    = r.skipping;
        end
      end

      OP_LOOKUP: begin
        row_we = 1'b1;
        if (!lk_busy && (lk_is_head || lk_is_retry || lk_is_next)) begin
          lk_load = 1'b1;
          if (lk_is_head) begin
            lk_load_head = 1'b1;
            lk_load_kind = LK_HEAD;
          end else if (lk_is_retry) begin
            lk_load_ptr  = r.prev_ptr;
            lk_load_kind = LK_RETRY;
            retry_clear  = 1'b1;
          end else begin
            lk_load_ptr  = r.cur_ptr;
            lk_load_kind = LK_NEXT;
          end
        end
      end

      OP_LOOKUP_RSP: begin
        lk_done = 1'b1;
        row_we  = 1'b1;
        case (lk_kind)
          LK_HEAD: begin
            n.cur_valid = 1'b1;
            n.cur_ptr   = lkr_ptr;
            n.cur_seg   = '0;
            n.fh_valid  = lkr_fh_valid;
            n.fh_offset = lkr_fh_offset;
          end
          LK_NEXT: begin
            n.prev_valid = 1'b1;
            n.prev_ptr   = r.cur_ptr;
            n.cur_ptr    = lkr_ptr;
            n.cur_seg    = r.cur_seg + 1'b1;
            n.fh_valid   = lkr_fh_valid;
            n.fh_offset  = lkr_fh_offset;
          end
          default: begin
            if (lkr_fh_valid) begin
              n.fh_valid  = 1'b1;
              n.fh_offset = lkr_fh_offset;
            end
          end
        endcase
        fetch_hint = 1'b1;
        skip_hint  = r.skipping;
      end

      // The skipped bytes go to the occupancy through the report register. While it is
      // full the skip waits and asks to be picked again.
      OP_SKIP: begin
        if (sk_valid) begin
          skip_hint = r.skipping;
        end else if (resync_ready) begin
          n.read        = cpos;
          n.fetch       = cpos;
          n.arrive      = cpos;
          n.skipping    = 1'b0;
          n.hdr_valid   = 1'b0;
          row_we        = 1'b1;
          ev_skip       = 1'b1;
          fetch_hint    = 1'b1;
          sk_load       = 1'b1;
          sk_load_bytes = SKIP_W'(cpos - r.read);
        end else if (skip_ready) begin
          n.read      = skip_target;
          n.skipping  = 1'b0;
          n.hdr_valid = 1'b0;
          if (k1.fetch_short) begin
            n.fetch  = skip_target;
            n.arrive = skip_target;
          end
          row_we        = 1'b1;
          ev_skip       = 1'b1;
          fetch_hint    = 1'b1;
          sk_load       = 1'b1;
          sk_load_bytes = SKIP_W'(skip_target - r.read);
        end
      end

      OP_PARSE: begin
        row_we = 1'b1;
        if (parse_idle && !r.hdr_valid && !r.parse_busy && !r.skipping && k1.parse_ready) begin
          parse_start  = 1'b1;
          n.parse_busy = 1'b1;
        end
      end

      OP_PARSED: begin
        n.parse_busy = 1'b0;
        if (op_ok) begin
          n.hdr_valid = 1'b1;
          n.len       = op_len;
          n.pkt_end   = k1.pkt_end;
        end else begin
          n.skipping  = 1'b1;
          ev_hdr_err  = 1'b1;
          skip_hint   = 1'b1;
        end
        row_we     = 1'b1;
        fetch_hint = 1'b1;
        for (int k = 0; k < 2; k++)
          parse_release[k] = (port_state[k] == PORT_SETTLE) && (port_q[k] == op_q);
      end

      OP_DEQ: begin
        job_valid[op_k] = 1'b1;
        dq_valid        = 1'b1;
      end

      OP_TX_DONE: begin
        n.read      = r.pkt_end;
        n.hdr_valid = 1'b0;
        row_we      = 1'b1;
        lock_clear  = 1'b1;
        fetch_hint  = 1'b1;
        settle[op_k] = 1'b1;
        settle_wait = !r.skipping && k1.next_ready;
      end

      default: ;
    endcase
  end

  // register reads
  always_comb begin
    case (op_field)
      QF_COMMIT:  reg_rdata = 32'(cpos);
      QF_FETCH:   reg_rdata = 32'(r.fetch);
      QF_ARRIVE:  reg_rdata = 32'(r.arrive);
      QF_READ:    reg_rdata = 32'(r.read);
      QF_STATE:   reg_rdata = {9'd0, r.len, lost[1][op_q], lost[0][op_q], busy[1][op_q], busy[0][op_q],
                               r.parse_busy, avail[op_q], r.skipping, r.hdr_valid, r.fh_valid,
                               r.prev_valid, r.cur_valid, seen[op_q]};
      QF_SEGMENT: reg_rdata = {2'd0, r.prev_ptr, 2'd0, r.cur_ptr};
      default:    reg_rdata = '0;
    endcase
  end

  assign reg_ack = (op == OP_REG);

  // ------------------------------------------------------------------ stage 3: flags

  // Stage 3 keeps the whole row for clarity, and synthesis drops the fields it does not use.
  logic              s3_valid;
  logic [LQID_W-1:0] s3_q;
  /* verilator lint_off UNUSEDSIGNAL */
  queue_row_t        s3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POS_W-1:0]  s3_cpos;
  logic [POS_W-1:0]  s3_base;
  logic [POS_W-1:0]  s3_end;
  logic              s3_parse;
  logic              s3_rl;
  logic              s3_lk;
  logic              s3_avail;
  logic              s3_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_q     <= '0;
      s3       <= '0;
      s3_cpos  <= '0;
    end else begin
      s3_valid <= row_we && (op != OP_INIT);
      s3_q     <= op_q;
      s3       <= n;
      s3_cpos  <= cpos;
    end
  end

  always_comb begin
    s3_base  = {s3.cur_seg, 11'd0};
    s3_end   = {s3.cur_seg + 1'b1, 11'd0};
    s3_parse = !s3.hdr_valid && !s3.parse_busy && !s3.skipping && (near_ahead(s3.arrive, s3.read) >= NEAR_W'(HDR_BYTES));
    s3_rl    = s3.prev_valid && !near_behind(s3.arrive, s3_base) && (s3.fh_valid || !near_behind(s3.read, s3_base));
    s3_lk    = (seen[s3_q] && !s3.cur_valid)
               || (s3.prev_valid && !s3.fh_valid && retry[s3_q])
               || (s3.cur_valid && !s3.prev_valid && behind(s3_end, s3_cpos)
                   && ((s3.fetch[NEAR_W-1:0] == s3_end[NEAR_W-1:0]) || (s3.skipping && !near_behind(s3.read, s3_base))));
    s3_avail = s3.hdr_valid && !deq_lock[s3_q] && !deq_fire_q[s3_q] && !near_behind(s3.arrive, s3.pkt_end);
    s3_due   = !s3.hdr_valid || behind(s3_cpos + POS_W'(16), s3.pkt_end);
  end

  // ------------------------------------------------------------------ flags

  logic [NQL-1:0] cm_hit;
  logic [NQL-1:0] s3_hit;
  logic [NQL-1:0] op_hit;
  logic [NQL-1:0] s1_hit;

  always_comb begin
    for (int q = 0; q < NQL; q++) begin
      cm_hit[q]   = cm_valid && (cm_qid == LQID_W'(q));
      s3_hit[q]   = s3_valid && (s3_q == LQID_W'(q));
      op_hit[q]   = (op_q == LQID_W'(q));
      s1_hit[q]   = (s1_q == LQID_W'(q));
    end
  end

  // egress handshakes
  always_comb begin
    deq_fire_q = '0;
    for (int k = 0; k < 2; k++) begin
      deq_ready[k] = init_done && (port_state[k] == PORT_IDLE);
      deq_fire[k]  = deq_valid[k] && deq_ready[k] && avail[{k[0], deq_cls[k]}];
      if (deq_fire[k])
        deq_fire_q[{k[0], deq_cls[k]}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen       <= '0;
      want_fetch <= '0;
      want_ch    <= '0;
      fresh      <= '0;
      idle       <= '1;
      frame_due  <= '1;
      want_parse <= '0;
      want_rl    <= '0;
      want_lk    <= '0;
      want_skip  <= '0;
      skip_wait  <= '0;
      retry      <= '0;
      avail      <= '0;
      deq_lock   <= '0;
      len_out    <= '0;
    end else begin
      for (int q = 0; q < NQL; q++) begin
        if (cm_hit[q])
          seen[q] <= 1'b1;

        // fetch hints
        if (cm_hit[q] || (op_hit[q] && fetch_hint))
          want_fetch[q] <= 1'b1;
        else if ((s1_op == OP_FETCH) && s1_hit[q])
          want_fetch[q] <= 1'b0;

        if (op_hit[q] && row_we)
          want_ch[q] <= n.fetch[9];

        if (cm_hit[q] && idle[q])
          fresh[q] <= 1'b1;
        else if (op_hit[q] && fresh_clear)
          fresh[q] <= 1'b0;

        if (cm_hit[q])
          idle[q] <= 1'b0;
        else if (op_hit[q] && idle_set)
          idle[q] <= 1'b1;

        if ((op_hit[q] && skip_hint) || (cm_hit[q] && cm_frame && skip_wait[q]))
          want_skip[q] <= 1'b1;
        else if ((s1_op == OP_SKIP) && s1_hit[q])
          want_skip[q] <= 1'b0;

        if (op_hit[q] && ev_hdr_err)
          skip_wait[q] <= 1'b1;
        else if (op_hit[q] && ev_skip)
          skip_wait[q] <= 1'b0;

        if (cm_hit[q])
          retry[q] <= 1'b1;
        else if (op_hit[q] && retry_clear)
          retry[q] <= 1'b0;

        // exact flags from stage 3
        if (s3_hit[q])
          frame_due[q] <= s3_due;

        if (s3_hit[q])
          want_parse[q] <= s3_parse;
        else if ((s1_op == OP_PARSE) && s1_hit[q])
          want_parse[q] <= 1'b0;

        if (s3_hit[q])
          want_rl[q] <= s3_rl;
        else if ((s1_op == OP_RELEASE) && s1_hit[q])
          want_rl[q] <= 1'b0;

        if (cm_hit[q])
          want_lk[q] <= 1'b1;
        else if (s3_hit[q])
          want_lk[q] <= s3_lk;
        else if ((s1_op == OP_LOOKUP) && s1_hit[q])
          want_lk[q] <= 1'b0;

        if (deq_fire_q[q])
          avail[q] <= 1'b0;
        else if (s3_hit[q] && s3_avail)
          avail[q] <= 1'b1;

        if (s3_hit[q] && s3_avail)
          len_out[q] <= s3.len;

        if (deq_fire_q[q])
          deq_lock[q] <= 1'b1;
        else if (op_hit[q] && lock_clear)
          deq_lock[q] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_out
    assign pkt_avail[k] = avail[8 * k +: 8];
    for (genvar c = 0; c < NCLASS; c++) begin : g_len
      assign pkt_len[k][c] = len_out[8 * k + c];
    end
  end

  // read slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy[0]   <= '0;
      busy[1]   <= '0;
      sent[0]   <= '0;
      sent[1]   <= '0;
      rcvd[0]   <= '0;
      rcvd[1]   <= '0;
      lost[0]   <= '0;
      lost[1]   <= '0;
      landed[0] <= '0;
      landed[1] <= '0;
      arr_pend[0] <= '0;
      arr_pend[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int q = 0; q < NQL; q++) begin
          if (busy_set[c][q])
            busy[c][q] <= 1'b1;
          else if (busy_clr[c][q])
            busy[c][q] <= 1'b0;

          if (busy_clr[c][q])
            landed[c][q] <= 1'b0;
          else if (landed_set[c][q])
            landed[c][q] <= 1'b1;

          if (rd_valid[c] && rd_ready[c] && (req[c].id == LQID_W'(q)))
            sent[c][q] <= 1'b1;
          else if (fall[c] || busy_clr[c][q])
            sent[c][q] <= 1'b0;

          if (last_in[c] && (last_in_qid[c] == LQID_W'(q)))
            rcvd[c][q] <= 1'b1;
          else if (busy_clr[c][q])
            rcvd[c][q] <= 1'b0;

          // A read that the controller took and did not finish before ch_up fell is lost
          // and is sent again from its slot once the channel is back.
          if (fall[c] && busy[c][q] && sent[c][q] && !rcvd[c][q])
            lost[c][q] <= 1'b1;
          else if (lost_set[c][q])
            lost[c][q] <= 1'b1;
          else if ((s1_op == OP_RESEND) && (s1_c == c[0]) && s1_hit[q])
            lost[c][q] <= 1'b0;

          if (arrived[c] && (arrived_qid[c] == LQID_W'(q)))
            arr_pend[c][q] <= 1'b1;
          else if ((s1_op == OP_ARRIVED) && (s1_c == c[0]) && s1_hit[q])
            arr_pend[c][q] <= 1'b0;
        end
      end
    end
  end

  // channel requests and channel 1 credit
  always_comb begin
    for (int c = 0; c < 2; c++)
      fall[c] = ch_up_q[c] && !ch_up[c];
    credit = 7'(FILL_DEPTH) - 7'(fill_level) - reserved;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      req       <= '0;
      reserved  <= '0;
      blocked   <= '0;
      need      <= '0;
      ch_up_q   <= '0;
    end else begin
      ch_up_q <= ch_up;
      for (int c = 0; c < 2; c++) begin
        if (req_load[c]) begin
          req_valid[c] <= 1'b1;
          req[c]       <= req_new;
        end else if (rd_ready[c]) begin
          req_valid[c] <= 1'b0;
        end
      end

      // beats the channel 1 fill FIFO must still take for reads already requested
      if (fall[1])
        reserved <= req_valid[1] ? 7'(req[1].beats) : 7'd0;
      else
        reserved <= reserved + (req_load[1] ? 7'(req_new.beats) : 7'd0) - 7'(beat_in);

      if (block_set) begin
        blocked <= 1'b1;
        need    <= block_need;
      end else if ((credit >= 7'(need)) || fall[1]) begin
        blocked <= 1'b0;
      end
    end
  end

  assign rd_valid = req_valid;
  assign rd_req   = req;

  // Hand-over limit. A channel takes a new read only once the controller has granted the last
  // one, so no other queue's read can wait in the bus stages ahead of an express read. The
  // count is cleared while the channel is seen down, because the reset empties the stages and
  // the lost reads are sent again. A grant of a read handed over during the stop then comes
  // back uncounted, so the count stops at 0 rather than going negative.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        if (!ch_up[c])
          pending[c] <= '0;
        else
          pending[c] <= pending[c] + 2'(rd_valid[c] && rd_ready[c]) - 2'(rd_taken[c] && (pending[c] != '0));
    end
  end

  assign hand_free[0] = (pending[0] == '0);
  assign hand_free[1] = (pending[1] == '0);

  // A fresh queue is served as express only while its egress port sends nothing and has no
  // frame waiting, because a frame behind a busy port gains nothing by an early fetch, and
  // the reads of a backlogged port would otherwise keep an old stamp and pass every new frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_quiet <= '0;
    else
      for (int k = 0; k < 2; k++)
        port_quiet[k] <= (port_state[k] == PORT_IDLE) && (avail[8 * k +: 8] == '0);
  end

  for (genvar q = 0; q < NQL; q++) begin : g_express
    assign express[q] = fresh[q] && port_quiet[q / 8];
  end

  // Backlog hold. While an express frame of the side has a read outstanding, a fetch waiting,
  // its next segment in lookup, or whole beats still to be committed, no backlog read is
  // handed to either channel, because a backlog read in a request register is granted only at
  // its own age and would hold the express frame's next read behind it, and on channel 1 it
  // would take the fill FIFO's room. A short frame's residue, which waits for the packer's
  // flush, does not hold. The hold is stretched over the few cycles between those states, so
  // that a backlog read cannot slip in while a lookup is loaded or answered.
  logic [NQL-1:0] express_active;
  logic           express_any;
  logic [1:0]     hold_stretch;

  always_comb begin
    express_active = express & (want_fetch | want_lk | busy[0] | busy[1] | frame_due);
    express_any    = (express_active != '0) || ((lk_busy || lkr_pend) && express[lk_q]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_backlog <= 1'b0;
      hold_stretch <= '0;
    end else begin
      hold_stretch <= express_any ? 2'd3 : hold_stretch - 2'(hold_stretch != '0);
      hold_backlog <= express_any || (hold_stretch != '0);
    end
  end

  // age order
  logic [NQL-1:0]            fetch_now;
  logic [NQL-1:0]            on_chan [2];
  logic [NQL-1:0]            fetch_mask [2];
  logic [NQL-1:0]            urgent_mask [2];
  logic [NQL-1:0]            read_urgent [2];
  logic [LQID_W-1:0]         visit;
  logic [3:0]                scan_found;
  logic [3:0][LQID_W-1:0]    scan_oldest;
  logic [3:0][AGE_W-1:0]     scan_wait;

  // A queue between its pick and the read it loads has neither want_fetch nor busy, so it is
  // held in the urgent set by the fetch in stage 2. A read counts until its arrival is
  // processed, where the queue asks to fetch again, so a frame leaves no gap.
  always_comb begin
    for (int q = 0; q < NQL; q++) begin
      since_set[q] = cm_hit[q] && idle[q] && !fresh[q];
      fetch_now[q] = (op == OP_FETCH) && op_hit[q];
    end
    for (int c = 0; c < 2; c++) begin
      on_chan[c]     = c[0] ? want_ch : ~want_ch;
      fetch_mask[c]  = fetch_enable ? (express & want_fetch & ~busy[c] & on_chan[c]) : '0;
      urgent_mask[c] = (express & (want_fetch | fetch_now) & ~busy[c] & on_chan[c])
                       | (read_urgent[c] & busy[c]);
    end
  end

  // Sets 0 and 1 are the express queues that could fetch on each channel, whose oldest is
  // the pick hint, taken only while it is still a candidate. Sets 2 and 3 are the urgent
  // queues of each channel, whose oldest wait goes to the front.
  tm_age_scan #(.N(NQL), .NSET(4)) u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .stamp        (stamp),
    .restamp      (since_set),
    .visit        (visit),
    .visit_since  (visit_since),
    .visit_member ({urgent_mask[1][visit], urgent_mask[0][visit],
                    fetch_mask[1][visit], fetch_mask[0][visit]}),
    .found        (scan_found),
    .oldest       (scan_oldest),
    .oldest_wait  (scan_wait)
  );

  tm_rf #(.DEPTH(NQL), .WIDTH(AGE_W)) u_since (
    .wclk  (clk),
    .we    (since_set != '0),
    .waddr (cm_qid),
    .wdata (cm_since),
    .raddr (visit),
    .rdata (visit_since)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit          <= '0;
      hint_hot[0]    <= '0;
      hint_hot[1]    <= '0;
      hint_q         <= '0;
      hint_first     <= 1'b0;
      read_urgent[0] <= '0;
      read_urgent[1] <= '0;
      rd_urgent      <= '0;
      rd_wait        <= '0;
    end else begin
      visit      <= visit + 1'b1;
      hint_first <= !scan_found[1] || (scan_wait[0] >= scan_wait[1]);
      for (int c = 0; c < 2; c++) begin
        hint_hot[c] <= scan_found[c] ? (NQL'(1) << scan_oldest[c]) : '0;
        hint_q[c]   <= scan_oldest[c];
        for (int q = 0; q < NQL; q++)
          if (busy_set[c][q])
            read_urgent[c][q] <= express[q];
        rd_urgent[c] <= ch_up[c] && (urgent_mask[c] != '0);
        rd_wait[c]   <= scan_wait[c + 2];
      end
    end
  end

  // lookups and releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid      <= 1'b0;
      lk_head       <= 1'b0;
      lk_qid        <= '0;
      lk_ptr        <= '0;
      lk_busy       <= 1'b0;
      lk_kind       <= LK_HEAD;
      lk_q          <= '0;
      lkr_pend      <= 1'b0;
      lkr_ptr       <= '0;
      lkr_fh_valid  <= 1'b0;
      lkr_fh_offset <= '0;
      rl_valid      <= 1'b0;
      rl_qid        <= '0;
      rl_ptr        <= '0;
    end else begin
      if (lk_load) begin
        lk_valid <= 1'b1;
        lk_head  <= lk_load_head;
        lk_qid   <= {SIDE, op_q};
        lk_ptr   <= lk_load_ptr;
        lk_busy  <= 1'b1;
        lk_kind  <= lk_load_kind;
        lk_q     <= op_q;
      end else if (lk_ready) begin
        lk_valid <= 1'b0;
      end

      if (lk_rsp_valid) begin
        lkr_pend      <= 1'b1;
        lkr_ptr       <= lk_rsp_ptr;
        lkr_fh_valid  <= lk_rsp_fh_valid;
        lkr_fh_offset <= lk_rsp_fh_offset;
      end else if (s1_op == OP_LOOKUP_RSP) begin
        lkr_pend <= 1'b0;
      end

      if (lk_done)
        lk_busy <= 1'b0;

      if (rl_load) begin
        rl_valid <= 1'b1;
        rl_qid   <= {SIDE, op_q};
        rl_ptr   <= r.prev_ptr;
      end else if (rl_ready) begin
        rl_valid <= 1'b0;
      end
    end
  end

  // skip reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sk_valid <= 1'b0;
      sk_qid   <= '0;
      sk_bytes <= '0;
    end else if (sk_load) begin
      sk_valid <= 1'b1;
      sk_qid   <= op_q;
      sk_bytes <= sk_load_bytes;
    end else if (sk_ready) begin
      sk_valid <= 1'b0;
    end
  end

  // egress ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state  <= {PORT_IDLE, PORT_IDLE};
      port_q      <= '0;
      deq_pend    <= '0;
      txdone_pend <= '0;
      parse_wait  <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (deq_fire[k]) begin
          port_q[k]  <= {k[0], deq_cls[k]};
          deq_pend[k] <= 1'b1;
        end else if ((s1_op == OP_DEQ) && (s1_k == k[0])) begin
          deq_pend[k] <= 1'b0;
        end

        if (tx_done[k])
          txdone_pend[k] <= 1'b1;
        else if ((s1_op == OP_TX_DONE) && (s1_k == k[0]))
          txdone_pend[k] <= 1'b0;

        case (port_state[k])
          PORT_IDLE:
            if (deq_fire[k])
              port_state[k] <= PORT_SEND;
          PORT_SEND:
            if (settle[k]) begin
              port_state[k] <= PORT_SETTLE;
              parse_wait[k] <= settle_wait;
            end
          default: begin
            if (parse_release[k])
              parse_wait[k] <= 1'b0;
            if (!parse_wait[k] && !parse_release[k] && tx_idle[k])
              port_state[k] <= PORT_IDLE;
          end
        endcase
      end
    end
  end

  // register requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pend <= 1'b0;
      reg_q    <= '0;
      reg_f    <= QF_COMMIT;
    end else if (reg_valid) begin
      reg_pend <= 1'b1;
      reg_q    <= reg_qid;
      reg_f    <= reg_field;
    end else if (s1_op == OP_REG) begin
      reg_pend <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Checks start only after the unit has been in reset, because a two-state simulation
  // starts from random state and a reset net that starts low gives its flops no edge.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  logic check = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_seen <= 1'b1;
      check      <= 1'b0;
    end else begin
      check <= reset_seen;
    end

  always_ff @(posedge clk) begin
    if (check) begin
      for (int k = 0; k < 2; k++)
        if (deq_valid[k] && deq_ready[k])
          assert (avail[{k[0], deq_cls[k]}])
            else $error("tm_reasm_engine: dequeue of port %0d class %0d without a packet", k, deq_cls[k]);
      if (op == OP_DEQ)
        assert (r.hdr_valid && !behind(r.arrive, r.pkt_end))
          else $error("tm_reasm_engine: dequeued packet of queue %0d is not present", op_q);
      if (op == OP_ARRIVED)
        assert (busy[op_c][op_q] && rcvd[op_c][op_q])
          else $error("tm_reasm_engine: arrival on an idle read slot %0d/%0d", op_c, op_q);
      if ((op == OP_ARRIVED) && (r.older != op_c))
        assert (busy[0][op_q] && busy[1][op_q])
          else $error("tm_reasm_engine: newer read of queue %0d arrived with no older read", op_q);
      if ((op == OP_SKIP) && skip_ready)
        assert (r.arrive == r.fetch)
          else $error("tm_reasm_engine: skip of queue %0d with bytes still in flight", op_q);
      if ((op == OP_LOOKUP_RSP) && (lk_kind == LK_RETRY))
        assert (lkr_ptr == r.cur_ptr)
          else $error("tm_reasm_engine: first-header retry of queue %0d returned another segment", op_q);
      for (int c = 0; c < 2; c++) begin
        assert (!(req_load[c] && req_valid[c]))
          else $error("tm_reasm_engine: request register %0d overwritten", c);
        assert (pending[c] <= 2'd1)
          else $error("tm_reasm_engine: %0d reads handed over on channel %0d and not granted", pending[c], c);
      end
      assert (!(lk_rsp_valid && !lk_busy))
        else $error("tm_reasm_engine: lookup response with no lookup outstanding");
      if ((op == OP_FETCH) && (req_load != '0))
        assert ((plan_beats <= 6'd32 - {1'b0, r.fetch[8:4]}) && (take_beats != '0))
          else $error("tm_reasm_engine: burst crosses a block end");
    end
  end
`endif

endmodule
