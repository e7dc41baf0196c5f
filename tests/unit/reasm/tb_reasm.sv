// Read reassembler unit testbench
`timescale 1ns / 1ps

`ifndef TB_SIDE
`define TB_SIDE 0
`endif

module tb_reasm;

  import tm_pkg::*;

  localparam bit SIDE = 1'(`TB_SIDE);
  localparam int NQL  = NQ_SIDE;
  localparam int POOL = 640;          // segments in the descriptor model
  localparam int SEG_LIMIT = 24;      // segments a queue may hold at once

  logic clk = 1'b0;
  logic rst_n;

  always #10 clk = !clk;

  // DUT ports
  logic                           cm_valid;
  logic [LQID_W-1:0]              cm_qid;
  logic [POS_W-1:0]               cm_pos;
  logic                           cm_frame;
  logic [AGE_W-1:0]               cm_since;
  logic                           lk_valid;
  logic                           lk_ready;
  logic                           lk_head;
  logic [QID_W-1:0]               lk_qid;
  logic [PTR_W-1:0]               lk_ptr;
  logic                           lk_rsp_valid;
  logic [PTR_W-1:0]               lk_rsp_ptr;
  logic                           lk_rsp_fh_valid;
  logic [10:0]                    lk_rsp_fh_offset;
  logic                           rl_valid;
  logic                           rl_ready;
  logic [QID_W-1:0]               rl_qid;
  logic [PTR_W-1:0]               rl_ptr;
  logic     [1:0]                 rd_valid;
  logic     [1:0]                 rd_ready;
  sd_req_t  [1:0]                 rd_req;
  logic     [1:0]                 rr_valid;
  word144_t [1:0]                 rr_data;
  logic     [1:0][REQ_ID_W-1:0]   rr_id;
  logic     [1:0]                 rr_last;
  logic     [1:0]                 ch_up;
  logic [AGE_W-1:0]               stamp;
  logic     [1:0]                 rd_urgent;
  logic     [1:0][AGE_W-1:0]      rd_wait;
  logic     [1:0]                 rd_taken;
  logic  [1:0][NCLASS-1:0]        pkt_avail;
  logic  [1:0][NCLASS-1:0][LEN_W-1:0] pkt_len;
  logic  [1:0]                    deq_valid;
  logic  [1:0]                    deq_ready;
  logic  [1:0][2:0]               deq_cls;
  logic  [1:0]                    tx_valid;
  logic  [1:0]                    tx_ready;
  beat_t [1:0]                    tx_beat;
  logic                           dq_valid;
  logic [LQID_W-1:0]              dq_qid;
  logic [LEN_W-1:0]               dq_len;
  logic                           sk_valid;
  logic                           sk_ready;
  logic [LQID_W-1:0]              sk_qid;
  logic [SKIP_W-1:0]              sk_bytes;
  rb_req_t                        rb_req;
  rb_rsp_t                        rb_rsp;
  mem_ctl_t                       mem_ctl;
  mem_stat_t                      mem_stat;
  logic                           ev_hdr_err;
  logic                           ev_skip;
  logic                           ev_tx_ecc;

  // The packer's stamp of a commit is the stamp of its cycle, less the lag set for its queue.
  logic [AGE_W-1:0] cm_lag;
  assign cm_since = stamp - cm_lag;

  tm_reasm #(.SIDE(SIDE)) dut (.*);

  // read data carry their check bits, egress beats are checked against theirs
  logic [1:0][127:0] rr_raw;
  logic [1:0][1:0]   rr_poison;
  logic [1:0]        tx_single;
  logic [1:0]        tx_double;

  // a poisoned half carries its code with check bits 1 and 0 inverted, as the packer writes it
  for (genvar c = 0; c < 2; c++) begin : g_ecc
    logic [15:0]  ecc;
    logic [127:0] fixed;
    tm_beat_ecc_enc u_enc (.data(rr_raw[c]), .ecc(ecc));
    assign rr_data[c].data = rr_raw[c];
    assign rr_data[c].ecc  = ecc ^ {6'd0, {2{rr_poison[c][1]}}, 6'd0, {2{rr_poison[c][0]}}};
    tm_beat_ecc_dec u_dec (.data(tx_beat[c].data), .ecc(tx_beat[c].ecc), .corrected(fixed),
                           .single(tx_single[c]), .double(tx_double[c]));
  end

  // ------------------------------------------------------------------ knobs

  string test;
  int    seed;
  int    errors = 0;
  int    n_pkts;
  int    corrupt_pm;
  int    drops;
  int    small_only;
  int    hot_queues;
  int    tx_ready_pct [2];
  int    deq_pct;
  int    rd_ready_pct;
  int    rr_rate_pct;
  int    lat_min [2];
  int    lat_max [2];
  int    lk_ready_pct;
  int    sk_ready_pct;
  int    rl_ready_pct;
  int    cm_pct;
  int    cm_step_max;
  int    gen_pct;
  int    hold_q;          // queue held idle after a corrupted header, or -1
  int    pause_q;         // queue whose commits pause at every segment end, or -1
  int    single_inj;
  int    poison_pct;      // packets with one poisoned 64-bit half
  int    grant_max;       // cycles from hand-over to grant, at most
  int    drop_odds;       // a channel drops with odds 1 in drop_odds per cycle
  int    stop_accept;     // reads are taken while a channel is down, granted after it
  int    pass_reads [2];  // reads let through one by one while rd_ready_pct is 0

  // service order test
  int commit_stamp [NQL];
  int age_phase = 0;        // 1 backlog only, 2 fresh frames, 3 backlog after them
  int age_reads [2][$];     // queues of the reads handed over from phase 2
  int age_fresh_q [3] = '{12, 3, 7};   // in age order, which the round robin would not give
  int age_arrived = 0;
  int age_urgent_cycles = 0;
  int age_long_q = 9;       // a fresh 1,518-byte frame, four reads
  longint long_out [2];     // cycle its read on the channel was handed over, or 0
  int long_reads = 0;
  int long_checked = 0;

  // service order tests of a long frame, a busy egress port and the commit stamp
  int     since_lag [NQL];  // stamp steps by which a queue's cm_since precedes its commit
  int     commit_since [NQL];
  bit     log_reads = 1'b0;
  int     new_reads [2][$];
  int     span_q = 10;      // a fresh 95-beat frame from a block start
  int     span_phase = 0;
  longint span_commit = 0;
  longint span_out [2];
  int     span_reads = 0;
  int     span_final = -1;  // channel of the read that reaches the frame end
  bit     span_done = 1'b0;
  int     span_checked = 0;
  int     span_bad = 0;
  int     port_bad [3];
  int     port_phase = 0;   // 1 port busy, 2 urgent expected
  int     port_checked = 0;
  int     since_phase = 0;
  bit     since_track = 1'b0;
  bit     since_live [NQL];   // fresh queues whose commit the engine has seen
  int     since_checked = 0;
  int     since_bad = 0;
  int     since_worst = 0;
  longint stamp_total = 0;  // stamp steps since reset, without the wrap
  longint commit_total [NQL];   // stamp_total at each queue's last commit
  longint read_cycle [2][$];    // cycles of the reads logged in new_reads

  // A queue's wait reaches rd_wait through the age scan, which takes it at the queue's visit,
  // publishes it at the end of the sweep and holds it through the next sweep, and through the
  // rd_wait register. A change just after a queue's visit is therefore seen at its next visit
  // and can reach rd_wait two sweeps and a cycle later. wait_lag_limit is the lag allowed
  // between the queue state and rd_wait.
  int     wait_lag_limit;
  localparam int HIST     = 64;
  logic [AGE_W-1:0] stamp_hist [HIST];  // stamp of the last cycles, newest first
  int     wait_hist [HIST];             // reference rd_wait[0] of the last cycles, newest first

  // saturation test
  int     sat_q = 12;
  int     sat_phase = 0;       // 1 held, 2 after the read, 3 restamped
  int     sat_checked [4];
  int     sat_bad = 0;
  int     sat_wrapped = 0;     // cycles at 255 with the 8-bit wait back under 128
  int     sat_high = 0;        // cycles at 255 with the 8-bit wait of 128 or more
  longint sat_fall = 0;        // cycle rd_urgent[0] fell after the read

  // idle queue whose committed data ended at a segment end
  int     seg_q = 4;
  int     seg_phase = 0;       // 1 from its next commit until that frame's read has arrived
  longint seg_commit = 0;
  bit     seg_fresh_seen = 1'b0;
  int     seg_loads = 0;
  int     seg_checked = 0;
  int     seg_bad = 0;

  // backlog hold around an express frame whose second block needs a segment lookup
  int     hold_fresh_q = 11;
  int     hold_phase = 0;      // 1 armed, 2 from its commit to its last hand-over, 3 after
  longint hold_close = 0;
  int     hold_checked = 0;
  int     hold_bad = 0;
  int     hold_exposed [2];    // cycles with a backlog queue wanting a channel whose register is empty
  int     hold_lookup_only = 0;
  int     hold_resumed = 0;
  int     hold_own_loads = 0;
  bit     hold_out [2];
  bit     hold_arrived = 1'b0;
  bit     hold_lk_wait = 1'b0;
  logic [1:0] rd_valid_q;
  logic [1:0] handed_q;

  // channel 1 bursts against the fill FIFO credit
  int     whole_q = 14;
  int     whole_phase = 0;
  int     whole_cuts = 0;      // backlog bursts cut short of every limit
  int     whole_backlog = 0;   // backlog bursts handed over on channel 1
  int     whole_beats [$];     // beats of the express queue's channel 1 bursts
  int     rr_allow [2] = '{-1, -1};   // beats a channel may still return, -1 for any

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, msg);
  endfunction

  function automatic int urand(input int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  function automatic bit chance(input int pct);
    return urand(100) < pct;
  endfunction

  // ------------------------------------------------------------------ packer and descriptor model

  typedef struct {
    int pos;
    int len;
    bit bad;
    int idx;
  } pkt_t;

  pkt_t       pkts   [NQL][$];
  int         written [NQL];
  int         committed [NQL];     // as driven on cm_pos
  int         commit_seen [NQL];   // as the DUT has seen it
  int         seg_base [NQL];      // segment number of chain[q][0]
  int         chain  [NQL][$];
  bit         head_asked [NQL];
  int         pool_free [$];
  int         nxt [int];
  int         fh [int];
  logic [7:0] dram [int];
  bit         dram_poison [int];   // by 8-byte half of the model's DRAM
  bit         stream_poison [NQL][int];   // by 8-byte half of a queue's stream
  int         poison_made = 0;
  bit         pkt_ends [NQL][int];   // stream positions at which a packet ends
  int         skip_to [NQL][$];      // read positions the DUT skipped to
  int         resyncs = 0;
  int         poison_headers = 0;
  longint     hold_until [NQL];
  longint     commit_hold [NQL];
  int         generated = 0;
  bit         gen_done = 1'b0;
  bit         padding = 1'b0;
  int         releases = 0;
  int         bad_made = 0;
  bit         gen_paused = 1'b0;
  bit         commit_whole = 1'b0;

  function automatic logic [7:0] data_byte(input int q, input int idx, input int i);
    int h;
    h = q * 7919 + idx * 104729 + i * 31 + (i >> 7) * 613;
    return 8'(h ^ (h >> 9) ^ (idx >> 2));
  endfunction

  function automatic int pick_len();
    int r;
    if (small_only != 0)
      return 64 + urand(2);
    r = urand(100);
    if (r < 30)
      return 64 + urand(8);
    if (r < 55)
      return 65 + urand(200);
    if (r < 75)
      return 64 + urand(1459);
    if (r < 90)
      return 1518;
    return 1519 + urand(4);
  endfunction

  function automatic int seg_ptr(input int q, input int k);
    int p;
    while (k >= seg_base[q] + chain[q].size()) begin
      p = pool_free.pop_front();
      fh[p] = -1;
      if (chain[q].size() != 0)
        nxt[chain[q][$]] = p;
      chain[q].push_back(p);
    end
    if (k < seg_base[q])
      $fatal(1, "write to a released segment of queue %0d", q);
    return chain[q][k - seg_base[q]];
  endfunction

  function automatic void write_byte(input int q, input int pos, input logic [7:0] value);
    int p;
    p = seg_ptr(q, pos / SEG_BYTES);
    dram[p * SEG_BYTES + pos % SEG_BYTES] = value;
  endfunction

  function automatic bit can_generate(input int q);
    int need;
    need = (written[q] + MAX_FRAME + HDR_BYTES) / SEG_BYTES + 1 - seg_base[q];
    return (pool_free.size() > 4) && (need <= SEG_LIMIT);
  endfunction

  function automatic void gen_packet(input int q, input bit bad, input int fixed_len = 0);
    hdr_t        h;
    logic [31:0] hdr;
    int          len;
    int          pos;
    int          p;
    len     = (fixed_len != 0) ? fixed_len : pick_len();
    h.flags = 8'(urand(4));
    h.port  = {SIDE, 1'(q >> 3)};
    h.cls   = 3'(q);
    h.len   = LEN_W'(len);
    hdr     = hdr_pack(h);
    if (bad) begin
      hdr = hdr ^ (32'd1 << urand(32));
      bad_made++;
    end
    pos = written[q];
    p   = seg_ptr(q, pos / SEG_BYTES);
    if (fh[p] < 0)
      fh[p] = pos % SEG_BYTES;
    for (int b = 0; b < 4; b++)
      write_byte(q, pos + b, hdr[8 * b +: 8]);
    for (int i = 0; i < len; i++)
      write_byte(q, pos + 4 + i, data_byte(q, pkts[q].size(), i));

    // One half of the packet is poisoned, sometimes its last, which can hold the next
    // header, and sometimes the half of its own header.
    if (!bad && !padding && chance(poison_pct)) begin
      int at;
      int r;
      r  = urand(10);
      at = (r == 0) ? pos : (r < 4) ? pos + 4 + len - 1 : pos + 4 + urand(len);
      stream_poison[q][at / 8] = 1'b1;
      dram_poison[(seg_ptr(q, at / SEG_BYTES) * SEG_BYTES + at % SEG_BYTES) / 8] = 1'b1;
      poison_made++;
      if (r == 0)
        poison_headers++;
    end
    pkts[q].push_back('{pos: pos, len: len, bad: bad, idx: pkts[q].size()});
    written[q] += len + HDR_BYTES;
    pkt_ends[q][written[q]] = 1'b1;
  endfunction

  // position of the first header that starts in segment k of queue q
  function automatic int first_header(input int q, input int from, input int k);
    for (int i = from; i < pkts[q].size(); i++)
      if (pkts[q][i].pos >= k * SEG_BYTES)
        return (pkts[q][i].pos < (k + 1) * SEG_BYTES) ? i : -1;
    return -1;
  endfunction

  // ------------------------------------------------------------------ expected output

  int   exp_idx [NQL];
  int   hdr_err_expected = 0;
  pkt_t port_exp [2][$];
  int   port_exp_q [2][$];
  int   dq_exp [NQL][$];
  int   frames_out = 0;
  int   ev_hdr_count = 0;
  int   ev_skip_count = 0;
  int   ev_ecc_count = 0;
  int   err_beats = 0;
  int   poisoned_out = 0;
  int   tail_ok = 0;

  // bytes that left each queue's stream by dequeue (length plus header) or by skip
  typedef struct {
    int q;
    int bytes;
  } skip_report_t;

  skip_report_t sk_exp [$];
  int           removed [NQL];
  int           skip_bytes_total = 0;

  // Walk past packets lost to a bad header. A skip ends either at the first header of the
  // segment after the one holding the bad header, or at a committed packet end after the bad
  // header that does not pass that first header.
  function automatic int next_expected(input int q);
    int k;
    int i;
    int target;
    while ((exp_idx[q] < pkts[q].size()) && pkts[q][exp_idx[q]].bad) begin
      if (skip_to[q].size() == 0)
        return -1;
      target = skip_to[q].pop_front();
      k = pkts[q][exp_idx[q]].pos / SEG_BYTES + 1;
      i = first_header(q, exp_idx[q], k);
      if ((i < 0) || (pkts[q][i].pos != target)) begin
        if (!pkt_ends[q].exists(target) || (target <= pkts[q][exp_idx[q]].pos)
            || ((i >= 0) && (target > pkts[q][i].pos)) || (target > (k + 1) * SEG_BYTES))
          fail($sformatf("queue %0d skipped from %0d to %0d, neither the next first header nor a packet end before it",
                         q, pkts[q][exp_idx[q]].pos, target));
        resyncs++;
        i = exp_idx[q];
        while ((i < pkts[q].size()) && (pkts[q][i].pos < target))
          i++;
      end
      hdr_err_expected++;
      exp_idx[q] = i;
    end
    return (exp_idx[q] < pkts[q].size()) ? exp_idx[q] : -1;
  endfunction

  // ------------------------------------------------------------------ read channel models

  typedef struct {
    int     q;
    int     ptr;
    int     off;
    int     beats;
    longint due;
  } creq_t;

  creq_t  chq [2][$];

  // Grants of the controller model, in hand-over order. A grant comes back on rd_taken two
  // cycles later, as through the far channel's return stages.
  typedef struct {
    longint at;
    bit     stop;         // handed over while the channel was down
  } grant_t;

  grant_t grants [2][$];
  logic   [1:0] taken_stage;
  logic   [1:0] ch_up_seen;   // ch_up as the engine sees it
  int     model_pending [2];  // the engine's count of reads not yet granted, as the ports give it
  int     up_at [2];
  int     down_len [2];
  int     drops_held = 0;     // drops with a read handed over and not granted
  int     stop_reads = 0;     // reads taken while a channel was down
  int     stray_passes = 0;   // reads handed over behind an ungranted one after a stray grant
  int     behind_stop = 0;    // reads handed over behind one taken during the stop
  int     reads_taken [2];
  int     stray_grants [2];     // grants of reads taken during the last stop
  int     cbeat [2];
  int     hbq [2][$];           // segments of beats delivered and not yet in the head buffer
  int     down_left [2];
  int     drops_done = 0;
  longint cycle = 0;
  longint last_progress = 0;

  function automatic int chain_index(input int q, input int p);
    foreach (chain[q][i])
      if (chain[q][i] == p)
        return i;
    return -1;
  endfunction

  function automatic bit outstanding(input int p);
    for (int c = 0; c < 2; c++) begin
      foreach (chq[c][i])
        if (chq[c][i].ptr == p)
          return 1'b1;
      foreach (hbq[c][i])
        if (hbq[c][i] == p)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // A read may end in a partly committed beat only when a packet ends in that beat.
  function automatic bit partial_ok(input int q, input int last_beat);
    if (last_beat + 16 <= commit_seen[q])
      return 1'b1;
    for (int i = pkts[q].size() - 1; i >= 0; i--) begin
      int e;
      e = pkts[q][i].pos + HDR_BYTES + pkts[q][i].len;
      if ((e > last_beat) && (e <= commit_seen[q]))
        return 1'b1;
      if (e <= last_beat)
        break;
    end
    return 1'b0;
  endfunction

  // A burst is cut when it ends short of every limit of a fetch: its block end, the last whole
  // committed beat and the end of the ring's room. R is taken as the start of the last packet
  // dequeued, a lower bound, so that a burst limited by the room is never called cut.
  function automatic bit burst_cut(input int q, input int first, input int beats);
    int stop;
    int read_floor;
    stop       = first + 16 * beats;
    read_floor = (exp_idx[q] > 0) ? pkts[q][exp_idx[q] - 1].pos : 0;
    return (stop < (first / BLK_BYTES + 1) * BLK_BYTES) && (stop < commit_seen[q] / 16 * 16)
           && (stop < read_floor / 16 * 16 + SEG_BYTES);
  endfunction

  // ------------------------------------------------------------------ lookup model

  // The first-header entry is read when the lookup is taken, and lk_hold delays the answer.
  typedef struct {
    int     ptr;
    int     fh;
    longint due;
  } lrsp_t;

  lrsp_t lkq [$];
  int    lk_hold = 0;

  // ------------------------------------------------------------------ register access

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    rb_req.valid = 1'b1;
    rb_req.we    = we;
    rb_req.addr  = addr;
    rb_req.wdata = wdata;
    @(negedge clk);
    rb_req.valid = 1'b0;
    wait_cycles  = 1;
    while (!rb_rsp.ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 32) begin
        fail($sformatf("register 0x%03h not acknowledged within 32 cycles", addr));
        break;
      end
    end
    rdata = rb_rsp.rdata;
    @(posedge clk);
    #1;
    if (rb_rsp != '0)
      fail("register response not zero after its acknowledge");
  endtask

  // ------------------------------------------------------------------ main clocked models

  always @(posedge clk) begin
    if (!rst_n) begin
      cm_valid     <= 1'b0;
      cm_frame     <= 1'b0;
      cm_lag       <= '0;
      lk_ready     <= 1'b0;
      lk_rsp_valid <= 1'b0;
      rl_ready     <= 1'b0;
      sk_ready     <= 1'b0;
      rd_ready     <= '0;
      rr_valid     <= '0;
      rr_last      <= '0;
      rr_id        <= '0;
      rr_raw       <= '0;
      rr_poison    <= '0;
      deq_valid    <= '0;
      deq_cls      <= '0;
      tx_ready     <= '0;
      ch_up        <= '1;
      stamp        <= '0;
      rd_taken     <= '0;
      taken_stage  <= '0;
      ch_up_seen   <= '0;
    end else begin
      cycle <= cycle + 1;
      if ((cycle % AGE_TICK) == AGE_TICK - 1) begin
        stamp <= stamp + 1'b1;
        stamp_total <= stamp_total + 1;
      end
      ch_up_seen <= ch_up;
      if ((cycle % 100000) == 0)
        $display("%0t: cycle %0d, %0d packets made, %0d frames out, %0d releases, %0d free",
                 $time, cycle, generated, frames_out, releases, pool_free.size());

      // commits as the DUT sees them
      if (cm_valid) begin
        commit_seen[cm_qid]  = int'(cm_pos);
        commit_stamp[cm_qid] = int'(stamp);
        commit_since[cm_qid] = int'(cm_since);
        commit_total[cm_qid] = stamp_total - longint'(AGE_W'(stamp - cm_since));
        if (since_track)
          since_live[cm_qid] = 1'b1;
      end

      // --- packer: generate packets and commit them
      if (!gen_done && !gen_paused && chance(gen_pct)) begin
        int q;
        q = (hot_queues > 0) ? urand(hot_queues) * (NQL / hot_queues) + urand(2) : urand(NQL);
        if ((hold_until[q] <= cycle) && can_generate(q) && (written[q] - committed[q] < 6000)) begin
          bit bad;
          bad = !padding && (urand(1000) < corrupt_pm);
          gen_packet(q, bad);
          generated++;
          if (bad && (q == hold_q) && (hold_until[q] == 0)) begin
            hold_until[q] = cycle + 40000;
            $display("%0t: queue %0d held idle after a bad header at %0d", $time, q, pkts[q][$].pos);
          end
        end
      end

      cm_valid <= 1'b0;
      if (chance(cm_pct)) begin
        int start;
        start = urand(NQL);
        for (int i = 0; i < NQL; i++) begin
          int q;
          int room;
          int step;
          q = (start + i) % NQL;
          if ((committed[q] < written[q]) && (commit_hold[q] <= cycle)) begin
            room = written[q] - committed[q];
            if (room > cm_step_max)
              room = cm_step_max;
            // the packer's writes end at block ends, so commits often do as well
            if (commit_whole)
              step = room;
            else if (chance(25) && ((committed[q] / BLK_BYTES + 1) * BLK_BYTES - committed[q] <= room))
              step = (committed[q] / BLK_BYTES + 1) * BLK_BYTES - committed[q];
            else if ((room <= SEG_BYTES) && chance(50))
              step = room;
            else
              step = 1 + urand((room < SEG_BYTES) ? room : SEG_BYTES);
            // the pause queue stops exactly at every segment end
            if ((q == pause_q) && ((committed[q] + step) / SEG_BYTES > committed[q] / SEG_BYTES))
              step = (committed[q] / SEG_BYTES + 1) * SEG_BYTES - committed[q];
            committed[q] += step;
            // a commit that ends a segment is sometimes followed by a pause, as when the
            // packer waits for a slow channel, so the reader catches up to the segment end
            if ((q == pause_q) && ((committed[q] % SEG_BYTES) == 0))
              commit_hold[q] = cycle + 2000;
            else if (((committed[q] % SEG_BYTES) == 0) && chance(50))
              commit_hold[q] = cycle + 200 + urand(400);
            cm_valid <= 1'b1;
            cm_qid   <= LQID_W'(q);
            cm_pos   <= POS_W'(committed[q]);
            cm_frame <= pkt_ends[q].exists(committed[q]);
            cm_lag   <= AGE_W'(since_lag[q]);
            break;
          end
        end
      end

      // --- lookups
      lk_rsp_valid <= 1'b0;
      if (lk_valid && lk_ready) begin
        int q;
        int i;
        q = int'(lk_qid[3:0]);
        if (lk_qid[4] != SIDE)
          fail("lookup for a queue of the other side");
        if (lk_head) begin
          if (head_asked[q])
            fail($sformatf("second head lookup of queue %0d", q));
          if (commit_seen[q] == 0)
            fail($sformatf("head lookup of queue %0d before its first commit", q));
          head_asked[q] = 1'b1;
          lkq.push_back('{ptr: chain[q][0], fh: fh[chain[q][0]], due: cycle + 1 + urand(6)});
        end else begin
          i = chain_index(q, int'(lk_ptr));
          if (i < 0)
            fail($sformatf("lookup of segment %0d, not in queue %0d", lk_ptr, q));
          else if (commit_seen[q] <= (seg_base[q] + i + 1) * SEG_BYTES)
            fail($sformatf("lookup after segment %0d of queue %0d before the commit passed its end", lk_ptr, q));
          else if (i + 1 >= chain[q].size())
            fail("lookup past the tail");
          else
            lkq.push_back('{ptr: chain[q][i + 1], fh: fh[chain[q][i + 1]], due: cycle + 1 + urand(6) + lk_hold});
        end
      end
      if ((lkq.size() != 0) && (lkq[0].due <= cycle)) begin
        lrsp_t r;
        r = lkq.pop_front();
        lk_rsp_valid     <= 1'b1;
        lk_rsp_ptr       <= PTR_W'(r.ptr);
        lk_rsp_fh_valid  <= r.fh >= 0;
        lk_rsp_fh_offset <= 11'((r.fh >= 0) ? r.fh : 0);
      end
      lk_ready <= chance(lk_ready_pct);

      // --- releases
      if (rl_valid && rl_ready) begin
        int q;
        int p;
        q = int'(rl_qid[3:0]);
        p = int'(rl_ptr);
        if (rl_qid[4] != SIDE)
          fail("release for a queue of the other side");
        if ((chain[q].size() == 0) || (chain[q][0] != p)) begin
          fail($sformatf("release of segment %0d, not the head of queue %0d", p, q));
        end else begin
          if (commit_seen[q] <= (seg_base[q] + 1) * SEG_BYTES)
            fail($sformatf("release of segment %0d of queue %0d before the commit passed its end", p, q));
          if (outstanding(p))
            fail($sformatf("release of segment %0d of queue %0d before all its data arrived", p, q));
          void'(chain[q].pop_front());
          seg_base[q]++;
          for (int o = 0; o < SEG_BYTES; o++)
            dram[p * SEG_BYTES + o] = 8'(urand(256));
          for (int o = 0; o < SEG_BYTES / 8; o++)
            dram_poison.delete(p * SEG_BYTES / 8 + o);
          fh[p] = -1;
          if (chance(50))
            pool_free.push_front(p);
          else
            pool_free.push_back(p);
          releases++;
        end
      end
      rl_ready <= chance(rl_ready_pct);

      // --- read channels
      for (int c = 0; c < 2; c++) begin
        if ((c == 0) ? dut.u_fill.accept[0] : dut.u_fill.pop) begin
          if (hbq[c].size() == 0)
            fail("head buffer write with no beat delivered");
          else
            void'(hbq[c].pop_front());
        end

        if (rd_valid[c] && rd_ready[c]) begin
          int q;
          int p;
          int off;
          int i;
          q   = int'(rd_req[c].id);
          p   = int'(rd_req[c].addr[21:8]);
          off = int'(rd_req[c].addr[7]) * 1024 + c * 512 + int'(rd_req[c].addr[6:0]) * 4;
          i   = chain_index(q, p);
          if (rd_req[c].addr[1:0] != 2'b00)
            fail("read not beat aligned");
          if ((rd_req[c].beats == 0) || (rd_req[c].beats > 32) || ((off % 512) / 16 + int'(rd_req[c].beats) > 32))
            fail($sformatf("read of %0d beats at offset %0d crosses a block", rd_req[c].beats, off));
          if (i < 0)
            fail($sformatf("read of segment %0d, not in queue %0d", p, q));
          else if ((seg_base[q] + i) * SEG_BYTES + off + 16 * (int'(rd_req[c].beats) - 1) >= commit_seen[q])
            fail($sformatf("read of queue %0d beyond its committed position", q));
          if ((i >= 0) && !partial_ok(q, (seg_base[q] + i) * SEG_BYTES + off + 16 * (int'(rd_req[c].beats) - 1)))
            fail($sformatf("read of queue %0d ends in a partial beat that completes no packet", q));
          foreach (chq[c][j])
            if (chq[c][j].q == q)
              fail($sformatf("second read of queue %0d outstanding on channel %0d", q, c));

          // at most one read handed over and not granted
          if (model_pending[c] != 0)
            fail($sformatf("read of queue %0d handed over on channel %0d while its count of ungranted reads is %0d",
                           q, c, model_pending[c]));
          // A read taken during a stop is not counted, so a read can follow it ungranted, and
          // its grant after the stop can let one more read by. Only those cases are let pass.
          if (ch_up_seen[c]) begin
            int ahead;
            ahead = 0;
            foreach (grants[c][j])
              if (!grants[c][j].stop)
                ahead++;
            if (grants[c].size() > ahead)
              behind_stop++;
            if ((ahead != 0) && (stray_grants[c] > 0))
              stray_passes++;
            else if (ahead != 0)
              fail($sformatf("read of queue %0d handed over on channel %0d behind %0d ungranted",
                             q, c, ahead));
          end
          if (pass_reads[c] > 0)
            pass_reads[c]--;
          if (age_phase >= 2)
            age_reads[c].push_back(q);
          if ((age_phase == 4) && (q == age_long_q)) begin
            long_out[c] = cycle;
            long_reads++;
          end
          if (log_reads) begin
            new_reads[c].push_back(q);
            read_cycle[c].push_back(cycle);
          end
          if ((seg_phase == 1) && (q == seg_q)) begin
            seg_loads++;
            if ((c != 0) || !dut.u_engine.read_urgent[c][q])
              fail($sformatf("read of queue %0d after its segment end loaded on channel %0d, urgent %0b",
                             q, c, dut.u_engine.read_urgent[c][q]));
          end
          if ((span_phase == 1) && (q == span_q)) begin
            span_out[c] = cycle;
            span_reads++;
            if (!dut.u_engine.read_urgent[c][q])
              fail($sformatf("read %0d of the fresh frame of queue %0d loaded on channel %0d as a backlog read",
                             span_reads, q, c));
            if ((i >= 0) && ((seg_base[q] + i) * SEG_BYTES + off + 16 * int'(rd_req[c].beats) >= written[q]))
              span_final = c;
          end
          if ((whole_phase != 0) && (c == 1) && (i >= 0)) begin
            bit cut;
            cut = burst_cut(q, (seg_base[q] + i) * SEG_BYTES + off, int'(rd_req[c].beats));
            if (q == whole_q) begin
              whole_beats.push_back(int'(rd_req[c].beats));
              if (cut)
                fail($sformatf("express burst of queue %0d on channel 1 cut to %0d beats at offset %0d",
                               q, rd_req[c].beats, off));
            end else begin
              whole_backlog++;
              whole_cuts += int'(cut);
            end
          end
          begin
            grant_t g;
            g.stop = (down_left[c] > 0);
            g.at   = g.stop ? up_at[c] + 1 + urand(grant_max + 1) : cycle + urand(grant_max + 1);
            if ((grants[c].size() != 0) && (g.at <= grants[c][$].at))
              g.at = grants[c][$].at + 1;
            if (g.stop)
              stop_reads++;
            grants[c].push_back(g);
            chq[c].push_back('{q: q, ptr: p, off: off, beats: int'(rd_req[c].beats),
                               due: g.at + lat_min[c] + urand(lat_max[c] - lat_min[c] + 1)});
          end
        end

        // grants, and the engine's count as the ports give it
        if (!ch_up_seen[c])
          model_pending[c] = 0;
        else
          model_pending[c] = model_pending[c] + int'(rd_valid[c] && rd_ready[c])
                             - int'(rd_taken[c] && (model_pending[c] != 0));
        taken_stage[c] <= 1'b0;
        rd_taken[c]    <= taken_stage[c];
        if ((grants[c].size() != 0) && (grants[c][0].at <= cycle)) begin
          if (grants[c][0].stop)
            stray_grants[c]++;
          void'(grants[c].pop_front());
          taken_stage[c] <= 1'b1;
          reads_taken[c]++;
        end

        rr_valid[c] <= 1'b0;
        rr_last[c]  <= 1'b0;
        if (down_left[c] > 0) begin
          down_left[c]--;
          if (down_left[c] == 0)
            ch_up[c] <= 1'b1;
        end else if ((drops_done < drops) && (cycle > 5000) && (urand(drop_odds) == 0)) begin
          // controller reset: everything outstanding is lost, grants on their way back too
          ch_up[c]     <= 1'b0;
          down_left[c] = 50 + urand(400);
          down_len[c]  = down_left[c];
          up_at[c]     = int'(cycle) + down_left[c];
          if (grants[c].size() != 0)
            drops_held++;
          chq[c].delete();
          grants[c].delete();
          stray_grants[c] = 0;
          taken_stage[c] <= 1'b0;
          rd_taken[c]    <= 1'b0;
          cbeat[c]     = 0;
          drops_done++;
          $display("%0t: channel %0d down for %0d cycles", $time, c, down_left[c]);
        end else if ((chq[c].size() != 0) && (chq[c][0].due <= cycle) && (rr_allow[c] != 0)
                     && chance(rr_rate_pct)) begin
          creq_t       r;
          logic [127:0] d;
          r = chq[c][0];
          if (rr_allow[c] > 0)
            rr_allow[c]--;
          if (chain_index(r.q, r.ptr) < 0)
            fail($sformatf("read data of segment %0d after its release", r.ptr));
          for (int b = 0; b < 16; b++)
            d[8 * b +: 8] = dram.exists(r.ptr * SEG_BYTES + r.off + 16 * cbeat[c] + b)
                            ? dram[r.ptr * SEG_BYTES + r.off + 16 * cbeat[c] + b] : 8'hEE;
          rr_valid[c] <= 1'b1;
          rr_raw[c]   <= d;
          for (int h = 0; h < 2; h++)
            rr_poison[c][h] <= dram_poison.exists((r.ptr * SEG_BYTES + r.off + 16 * cbeat[c]) / 8 + h);
          rr_id[c]    <= REQ_ID_W'(r.q);
          hbq[c].push_back(r.ptr);
          if (cbeat[c] == r.beats - 1) begin
            rr_last[c] <= 1'b1;
            cbeat[c]   = 0;
            void'(chq[c].pop_front());
          end else begin
            cbeat[c]++;
          end
        end
        // The bus stages are emptied in the first cycles of a stop and then take reads again,
        // which wait at the controller until it is back.
        rd_ready[c] <= ((ch_up[c] && (down_left[c] == 0))
                        || ((stop_accept != 0) && (down_left[c] > 0) && (down_left[c] < down_len[c] - 2)))
                       && (chance(rd_ready_pct) || (pass_reads[c] > 0));
      end

      // --- scheduler
      for (int k = 0; k < 2; k++) begin
        if (deq_valid[k] && deq_ready[k]) begin
          int q;
          int e;
          q = k * 8 + int'(deq_cls[k]);
          e = next_expected(q);
          if (!pkt_avail[k][deq_cls[k]])
            fail("dequeue of a class without a packet");
          if (e < 0) begin
            fail($sformatf("queue %0d offers a packet the testbench does not expect", q));
          end else begin
            if (int'(pkt_len[k][deq_cls[k]]) != pkts[q][e].len)
              fail($sformatf("queue %0d packet %0d: pkt_len %0d, expected %0d", q, e,
                             pkt_len[k][deq_cls[k]], pkts[q][e].len));
            port_exp[k].push_back(pkts[q][e]);
            port_exp_q[k].push_back(q);
            dq_exp[q].push_back(pkts[q][e].len);
            exp_idx[q]++;
          end
          deq_valid[k] <= 1'b0;
        end else if (!deq_valid[k] && (pkt_avail[k] != '0) && chance(deq_pct)) begin
          int cls;
          cls = urand(8);
          while (!pkt_avail[k][cls])
            cls = (cls + 1) % 8;
          deq_valid[k] <= 1'b1;
          deq_cls[k]   <= 3'(cls);
        end
        tx_ready[k] <= chance(tx_ready_pct[k]);
      end

      if (dq_valid) begin
        if (dq_exp[dq_qid].size() == 0)
          fail($sformatf("dq report for queue %0d with no dequeue", dq_qid));
        else if (dq_exp[dq_qid].pop_front() != int'(dq_len))
          fail($sformatf("dq report for queue %0d with a wrong length", dq_qid));
        removed[dq_qid] += int'(dq_len) + HDR_BYTES;
      end

      // skip reports: the bytes from the bad header to the skip's target, held until taken
      if (sk_valid && sk_ready) begin
        if (sk_exp.size() == 0) begin
          fail($sformatf("skip report for queue %0d with no skip", sk_qid));
        end else begin
          skip_report_t e;
          e = sk_exp.pop_front();
          if ((e.q != int'(sk_qid)) || (e.bytes != int'(sk_bytes)))
            fail($sformatf("skip report for queue %0d of %0d bytes, expected queue %0d and %0d bytes",
                           sk_qid, sk_bytes, e.q, e.bytes));
        end
        removed[sk_qid] += int'(sk_bytes);
        skip_bytes_total += int'(sk_bytes);
      end
      sk_ready <= chance(sk_ready_pct);

      if (ev_hdr_err)
        ev_hdr_count++;
      if (ev_skip)
        ev_skip_count++;
      if (ev_tx_ecc)
        ev_ecc_count++;
    end
  end

  // engine trace for debugging, +trace=N prints the first N cycles
  int trace_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && (cycle < trace_cycles) && (dut.u_engine.op != 0))
      $display("%0d: op %s q %0d c %0d k %0d | row fetch %0d arrive %0d read %0d hdr %0b cur %0b seg %0d prev %0b skip %0b",
               cycle, dut.u_engine.op.name(), dut.u_engine.op_q, dut.u_engine.op_c, dut.u_engine.op_k,
               dut.u_engine.r.fetch, dut.u_engine.r.arrive, dut.u_engine.r.read, dut.u_engine.r.hdr_valid,
               dut.u_engine.r.cur_valid, dut.u_engine.r.cur_seg, dut.u_engine.r.prev_valid, dut.u_engine.r.skipping,
               " | go %0b beats %0d cpos %0d req %b credit %0d %0d busy %b",
               dut.u_engine.plan_go, dut.u_engine.plan_beats, dut.u_engine.cpos, dut.u_engine.req_valid,
               dut.u_engine.credit[0], dut.u_engine.credit[1], dut.u_engine.busy);
  end

  always @(posedge clk)
    if (rst_n && dut.u_engine.ev_skip) begin
      skip_to[dut.u_engine.op_q].push_back(int'(dut.u_engine.n.read));
      sk_exp.push_back('{q: int'(dut.u_engine.op_q),
                         bytes: int'(dut.u_engine.n.read) - int'(dut.u_engine.r.read)});
    end

  // coverage of a skip whose target is not yet committed, and of a skip that ends at the
  // committed frame end while the bad header is in the previous segment
  int skip_ahead = 0;
  int resync_prev = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_engine.ev_skip && !dut.u_engine.resync_ready
        && (int'(dut.u_engine.skip_target) > int'(dut.u_engine.cpos)))
      skip_ahead++;
    if (rst_n && dut.u_engine.ev_skip && dut.u_engine.resync_ready && !dut.u_engine.k1.read_in_cur)
      resync_prev++;
  end

  // egress frames
  bit   in_frame [2];
  int   got [2];
  pkt_t cur_pkt [2];
  int   cur_q [2];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        if (tx_valid[k] && tx_ready[k]) begin
          beat_t b;
          b = tx_beat[k];
          last_progress = cycle;
          if (b.err) begin
            err_beats++;
          end else if (tx_single[k] || tx_double[k]) begin
            fail($sformatf("port %0d beat with bad check bits", k));
          end
          if (!in_frame[k]) begin
            if (!b.sop)
              fail($sformatf("port %0d beat outside a frame", k));
            if (port_exp[k].size() == 0) begin
              fail($sformatf("port %0d frame with no dequeue", k));
              cur_pkt[k] = '{pos: 0, len: 0, bad: 1'b0, idx: 0};
              cur_q[k]   = 0;
            end else begin
              cur_pkt[k] = port_exp[k].pop_front();
              cur_q[k]   = port_exp_q[k].pop_front();
            end
            in_frame[k] = 1'b1;
            got[k]      = 0;
          end else if (b.sop) begin
            fail($sformatf("port %0d sop inside a frame", k));
          end
          if ((b.lo > b.hi) || (!b.sop && (b.lo != 0)) || (!b.eop && (b.hi != 15)))
            fail($sformatf("port %0d lanes %0d to %0d on a beat with sop %0b eop %0b", k, b.lo, b.hi, b.sop, b.eop));

          // a beat is marked bad exactly when its stored beat holds a poisoned half
          if (poison_pct > 0) begin
            int  at;
            bit  want;
            at   = cur_pkt[k].pos + HDR_BYTES + got[k];
            want = stream_poison[cur_q[k]].exists((at / 16) * 2) || stream_poison[cur_q[k]].exists((at / 16) * 2 + 1);
            if (at % 16 != int'(b.lo))
              fail($sformatf("port %0d beat starts at lane %0d for stream byte %0d", k, b.lo, at));
            if (b.err != want)
              fail($sformatf("port %0d beat at stream byte %0d marked bad %0b, its stored beat poisoned %0b",
                             k, at, b.err, want));
            if (b.err)
              poisoned_out++;
          end

          for (int l = int'(b.lo); l <= int'(b.hi); l++) begin
            if (!b.err && (b.data[8 * l +: 8] != data_byte(cur_q[k], cur_pkt[k].idx, got[k])))
              fail($sformatf("port %0d queue %0d packet %0d byte %0d: 0x%02h, expected 0x%02h", k, cur_q[k],
                             cur_pkt[k].idx, got[k], b.data[8 * l +: 8],
                             data_byte(cur_q[k], cur_pkt[k].idx, got[k])));
            got[k]++;
          end
          if (b.eop) begin
            if (got[k] != cur_pkt[k].len)
              fail($sformatf("port %0d queue %0d packet %0d: %0d bytes, expected %0d", k, cur_q[k],
                             cur_pkt[k].idx, got[k], cur_pkt[k].len));
            in_frame[k] = 1'b0;
            frames_out++;
          end
        end
      end
    end
  end

  // a test that hangs fails
  always @(posedge clk) begin
    if (cycle == 5000000) begin
      fail("test still running after 5,000,000 cycles");
      $display("FAIL %s seed %0d: %0d errors", test, seed, errors);
      $finish;
    end
  end

  // ------------------------------------------------------------------ sequences

  function automatic bit all_delivered();
    for (int q = 0; q < NQL; q++) begin
      if (committed[q] != written[q])
        return 1'b0;
      if (next_expected(q) >= 0)
        return 1'b0;
      if (exp_idx[q] < pkts[q].size())
        return 1'b0;
    end
    return (port_exp[0].size() == 0) && (port_exp[1].size() == 0) && !in_frame[0] && !in_frame[1];
  endfunction

  task automatic set_defaults();
    n_pkts          = 3000;
    corrupt_pm      = 0;
    drops           = 0;
    small_only      = 0;
    hot_queues      = 0;
    tx_ready_pct[0] = 80;
    tx_ready_pct[1] = 60;
    deq_pct         = 50;
    rd_ready_pct    = 70;
    rr_rate_pct     = 70;
    lat_min[0]      = 4;
    lat_max[0]      = 40;
    lat_min[1]      = 4;
    lat_max[1]      = 120;
    lk_ready_pct    = 60;
    sk_ready_pct    = 50;
    rl_ready_pct    = 60;
    cm_pct          = 40;
    cm_step_max     = SEG_BYTES;
    gen_pct         = 30;
    hold_q          = -1;
    pause_q         = -1;
    single_inj      = 0;
    poison_pct      = 0;
    grant_max       = 6;
    wait_lag_limit  = 2 * NQL + 1;
    stop_accept     = 0;
    drop_odds       = 20000;
  endtask

  task automatic run_traffic();
    longint limit;
    limit = 4000000;
    while ((generated < n_pkts) && (cycle < limit))
      @(posedge clk);

    // pad every queue with clean packets so that any pending skip can resolve
    padding = 1'b1;
    for (int q = 0; q < NQL; q++) begin
      int target;
      hold_until[q] = 0;
      if (pkts[q].size() != 0) begin
        target = written[q] + 5000;
        while (written[q] < target) begin
          while (!can_generate(q))
            @(posedge clk);
          gen_packet(q, 1'b0);
        end
      end
    end
    gen_done = 1'b1;

    last_progress = cycle;
    while (!all_delivered()) begin
      @(posedge clk);
      if (cycle - last_progress > 200000) begin
        fail("no progress for 200,000 cycles");
        for (int q = 0; q < NQL; q++)
          if (pkts[q].size() != 0)
            $display("  queue %0d: written %0d committed %0d expected packet %0d of %0d, pkt_avail %0b",
                     q, written[q], committed[q], exp_idx[q], pkts[q].size(), pkt_avail[q / 8][q % 8]);
        break;
      end
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic final_checks();
    int held;
    held = 0;
    for (int q = 0; q < NQL; q++) begin
      held += chain[q].size();
      if ((pkts[q].size() != 0) && (chain[q].size() != 1))
        fail($sformatf("queue %0d still holds %0d segments, expected its tail only", q, chain[q].size()));
    end
    if (held + pool_free.size() != POOL)
      fail($sformatf("segments lost: %0d held and %0d free of %0d", held, pool_free.size(), POOL));
    if (ev_hdr_count != hdr_err_expected)
      fail($sformatf("ev_hdr_err %0d times, expected %0d", ev_hdr_count, hdr_err_expected));
    if (ev_skip_count != hdr_err_expected)
      fail($sformatf("ev_skip %0d times, expected %0d", ev_skip_count, hdr_err_expected));
    if (ev_ecc_count != err_beats)
      fail($sformatf("ev_tx_ecc %0d times for %0d beats marked bad", ev_ecc_count, err_beats));
    for (int q = 0; q < NQL; q++)
      if (dq_exp[q].size() != 0)
        fail($sformatf("queue %0d: %0d dequeues never reported on dq", q, dq_exp[q].size()));

    // every byte written left by a dequeue or a skip, so the occupancy returns to 0
    if (sk_exp.size() != 0)
      fail($sformatf("%0d skips never reported on sk", sk_exp.size()));
    for (int q = 0; q < NQL; q++)
      if (removed[q] != written[q])
        fail($sformatf("queue %0d: %0d bytes written, %0d reported dequeued or skipped", q, written[q], removed[q]));
    if ((hdr_err_expected > 0) && (skip_bytes_total == 0))
      fail("skips reported no bytes");
  endtask

  // register checks, run in mid traffic
  task automatic check_registers();
    logic [31:0] v;
    int          floor;
    reg_access(1'b0, 12'h000, '0, v);
    if (v != 32'd1)
      fail($sformatf("CTRL reads 0x%08h after reset", v));
    reg_access(1'b0, 12'h004, '0, v);
    if (v[0] != 1'b1)
      fail("STATUS does not show the initialisation done");
    for (int q = 0; q < NQL; q++) begin
      floor = commit_seen[q];
      reg_access(1'b0, 12'h100 + 12'(16 * q), '0, v);
      if ((int'(v) < floor) || (int'(v) > commit_seen[q]))
        fail($sformatf("Q_COMMIT of queue %0d reads %0d, committed %0d to %0d", q, v, floor, commit_seen[q]));
      reg_access(1'b0, 12'h10C + 12'(16 * q), '0, v);
      if (int'(v) > commit_seen[q])
        fail($sformatf("Q_READ of queue %0d reads %0d beyond the committed %0d", q, v, commit_seen[q]));
    end

    // fetch disabled: the DUT sends no new reads once its request registers drain
    reg_access(1'b1, 12'h000, 32'd0, v);
    repeat (4) @(posedge clk);
    begin
      int reads;
      reads = 0;
      repeat (2000) begin
        @(posedge clk);
        if ((rd_valid[0] && rd_ready[0]) || (rd_valid[1] && rd_ready[1]))
          reads++;
      end
      if (reads > 2)
        fail($sformatf("%0d reads with fetching disabled", reads));
    end
    reg_access(1'b1, 12'h000, 32'd1, v);
    reg_access(1'b0, 12'h7F0, '0, v);
    if (v != '0)
      fail("unimplemented register does not read 0");
  endtask

  // A double error injected into the body of a 1,518-byte frame of queue 9. The rest of the
  // traffic is stopped and drained first, so that the armed error meets this frame's next
  // head buffer write and no header.
  task automatic inject_errors();
    int q;
    int first;
    int seen_writes;
    q = 9;
    gen_paused = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    first = pkts[q].size();
    while (!can_generate(q))
      @(posedge clk);
    commit_whole = 1'b1;
    gen_packet(q, 1'b0, 1518);
    generated++;
    seen_writes = 0;
    while (!(dut.hb_we && (int'(dut.hb_waddr) == q * 128 + (pkts[q][first].pos % SEG_BYTES) / 16)))
      @(posedge clk);
    while (seen_writes < 2) begin
      @(posedge clk);
      if (dut.hb_we)
        seen_writes++;
    end
    @(negedge clk);
    mem_ctl.sel        = MEM_RA_HEAD0 + 8'(SIDE);
    mem_ctl.inj_double = 1'b1;
    @(negedge clk);
    mem_ctl.inj_double = 1'b0;
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // A bad header in a queue's last segment, then one good packet after a pause and no other
  // traffic: the packet must come out, because the skip ends at the committed packet end.
  // TAIL_END makes the bad packet end exactly at the segment's end, and TAIL_CROSS makes it
  // run 100 to 1,000 bytes into the next segment, in which no header starts. In both the skip
  // must end before any more traffic arrives.
  localparam int TAIL_IN    = 0;
  localparam int TAIL_END   = 1;
  localparam int TAIL_CROSS = 2;

  // A bad packet that runs into the next segment, whose next lookup is answered 2,000 cycles
  // late with the empty first-header entry it read when taken. Meanwhile a good packet is
  // placed as that segment's first header and committed to its end. The skip must go to
  // that header, not to the later commit, and the packet must come out.
  task automatic cross_late_skip();
    int     q;
    int     rest;
    int     hdr_before;
    int     skip_before;
    longint t0;
    q = 3;
    gen_paused = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    commit_whole = 1'b1;
    rest = SEG_BYTES - written[q] % SEG_BYTES;
    while ((rest < 300) || (rest > 1100)) begin
      while (!can_generate(q))
        @(posedge clk);
      gen_packet(q, 1'b0, 100);
      generated++;
      rest = SEG_BYTES - written[q] % SEG_BYTES;
    end
    hdr_before  = ev_hdr_count;
    skip_before = ev_skip_count;
    lk_hold = 2000;
    gen_packet(q, 1'b1, rest - HDR_BYTES + 200);
    generated++;
    t0 = cycle;
    while (((lkq.size() == 0) || (ev_hdr_count == hdr_before)) && (cycle - t0 < 20000))
      @(posedge clk);
    if ((ev_hdr_count == hdr_before) || (lkq.size() == 0))
      fail($sformatf("queue %0d: no header error and next lookup after a bad packet", q));
    gen_packet(q, 1'b0, 100);
    generated++;
    while ((lkq.size() != 0) && (cycle - t0 < 20000))
      @(posedge clk);
    lk_hold = 0;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 20000))
      @(posedge clk);
    if (!all_delivered() || (ev_skip_count == skip_before))
      fail($sformatf("queue %0d: the packet behind a late next lookup did not come out", q));
    else
      tail_ok++;
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  task automatic tail_skip(input int mode);
    int     q;
    int     hdr_before;
    int     skip_before;
    int     rest;
    int     len;
    longint t0;
    q = 3;
    gen_paused = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    commit_whole = 1'b1;
    rest = SEG_BYTES - written[q] % SEG_BYTES;
    while ((mode == TAIL_END) ? ((rest < 68) || (rest > 1522))
           : (mode == TAIL_CROSS) ? ((rest < 300) || (rest > 1100))
           : ((written[q] % SEG_BYTES) > SEG_BYTES - 400)) begin
      while (!can_generate(q))
        @(posedge clk);
      gen_packet(q, 1'b0, 100);
      generated++;
      rest = SEG_BYTES - written[q] % SEG_BYTES;
    end
    hdr_before  = ev_hdr_count;
    skip_before = ev_skip_count;
    if (mode == TAIL_END)
      len = rest - HDR_BYTES;
    else if (mode == TAIL_CROSS)
      len = rest - HDR_BYTES + 100 + urand(900);
    else
      len = 100;
    if (len > MAX_FRAME)
      len = MAX_FRAME;
    gen_packet(q, 1'b1, len);
    generated++;
    t0 = cycle;
    while ((ev_hdr_count == hdr_before) && (cycle - t0 < 20000))
      @(posedge clk);
    if (ev_hdr_count == hdr_before)
      fail($sformatf("bad header of queue %0d not reported", q));
    repeat (3000) @(posedge clk);
    if ((mode != TAIL_IN) && (ev_skip_count == skip_before))
      fail($sformatf("queue %0d still skipping 3,000 cycles after a bad header at %0d whose packet ends at %0d",
                     q, pkts[q][$].pos, written[q]));
    gen_packet(q, 1'b0, 100);
    generated++;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 20000))
      @(posedge clk);
    if (!all_delivered())
      fail($sformatf("queue %0d stalled after a bad header in its last segment", q));
    else
      tail_ok++;
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // urgent flags against the phase of the service order test
  always @(posedge clk) begin
    if (rst_n && (age_phase == 1) && (rd_urgent != '0))
      fail($sformatf("rd_urgent %b with only backlog reads waiting", rd_urgent));
    // rd_wait lies between the wait of the oldest fresh queue and that of the oldest fresh
    // queue whose read has not arrived, as it was wait_lag_limit cycles ago (the upper bound
    // holds from the first commit on)
    if (rst_n && (age_phase == 2)) begin
      int oldest;
      int floor;
      int floor_q;
      oldest  = (int'(stamp) - commit_stamp[age_fresh_q[0]]) & ((1 << AGE_W) - 1);
      floor_q = age_fresh_q[(age_arrived < 3) ? age_arrived : 2];
      floor   = (int'(stamp_hist[wait_lag_limit - 1]) - commit_stamp[floor_q]) & ((1 << AGE_W) - 1);
      if (rd_urgent[0] && (int'(rd_wait[0]) > oldest))
        fail($sformatf("rd_wait[0] %0d, the oldest fresh queue waited %0d", rd_wait[0], oldest));
      else if (cycle <= commit_stamp_cycle + 8)
        ;
      else if (!rd_urgent[0])
        fail("rd_urgent[0] low while a fresh queue waits to fetch or has a read out");
      else if (cycle <= commit_stamp_cycle + wait_lag_limit + 2)
        ;
      else if (int'(rd_wait[0]) < floor)
        fail($sformatf("rd_wait[0] %0d, the fresh queues waited %0d down to %0d (queue %0d, %0d cycles before)",
                       rd_wait[0], oldest, floor, floor_q, wait_lag_limit));
      else
        age_urgent_cycles++;
    end
    if (rst_n && (age_phase == 3) && (rd_urgent != '0))
      fail($sformatf("rd_urgent %b after the fresh frames, with backlog reads only", rd_urgent));
    // every read of a fresh frame counts as urgent until it arrives
    for (int c = 0; c < 2; c++) begin
      if (rst_n && (age_phase == 4) && (long_out[c] != 0) && (cycle > long_out[c] + 1)) begin
        if (!rd_urgent[c])
          fail($sformatf("rd_urgent[%0d] low with a read of the fresh frame of queue %0d out", c, age_long_q));
        else
          long_checked++;
      end
      if (rst_n && (age_phase == 4) && rr_valid[c] && rr_last[c] && (int'(rr_id[c]) == age_long_q))
        long_out[c] = 0;
    end
    if (rst_n && (age_phase == 2) && rr_valid[0] && rr_last[0])
      for (int i = 0; i < 3; i++)
        if (int'(rr_id[0]) == age_fresh_q[i])
          age_arrived++;
  end

  longint commit_stamp_cycle = 0;

  // A fresh frame keeps its queue urgent on some channel from its commit until the read that
  // reaches its end has arrived, and on each channel while one of its reads is out.
  always @(posedge clk) begin
    if (rst_n && (span_phase == 1)) begin
      if (!span_done && (span_commit != 0) && (cycle > span_commit + 8)) begin
        bit bad;
        bad = 1'b0;
        if (rd_urgent == '0) begin
          bad = 1'b1;
          if (span_bad == 0)
            fail($sformatf("rd_urgent low after %0d reads of the fresh frame of queue %0d, its end not yet arrived",
                           span_reads, span_q));
        end
        for (int c = 0; c < 2; c++)
          if ((span_out[c] != 0) && (cycle > span_out[c] + 1) && !rd_urgent[c]) begin
            if (!bad && (span_bad == 0))
              fail($sformatf("rd_urgent[%0d] low with read %0d of the fresh frame of queue %0d out",
                             c, span_reads, span_q));
            bad = 1'b1;
          end
        span_bad += int'(bad);
        span_checked++;
      end
      for (int c = 0; c < 2; c++)
        if (rr_valid[c] && rr_last[c] && (int'(rr_id[c]) == span_q)) begin
          span_out[c] = 0;
          if (span_final == c)
            span_done = 1'b1;
        end
    end
  end

  // urgent flags against a busy egress port
  always @(posedge clk) begin
    if (rst_n && (port_phase == 1) && (rd_urgent != '0)) begin
      if (port_bad[1] == 0)
        fail($sformatf("rd_urgent %b with the fresh queue's egress port busy", rd_urgent));
      port_bad[1]++;
    end
    if (rst_n && (port_phase == 2)) begin
      if (!rd_urgent[0]) begin
        if (port_bad[2] == 0)
          fail("rd_urgent[0] low with a fresh queue waiting and its egress port quiet");
        port_bad[2]++;
      end
      port_checked++;
    end
  end

  // A frame committed to a queue that went idle at a segment end is fresh and, with its port
  // quiet, express. rd_urgent[0] must be high and rd_wait[0] must follow its wait until the
  // read has arrived.
  always @(posedge clk) begin
    if (rst_n && (seg_phase == 1)) begin
      int waited;
      int floor;
      if (dut.u_engine.fresh[seg_q] && dut.u_engine.express[seg_q])
        seg_fresh_seen = 1'b1;
      waited = (int'(stamp) - commit_stamp[seg_q]) & ((1 << AGE_W) - 1);
      floor  = (int'(stamp_hist[wait_lag_limit - 1]) - commit_stamp[seg_q]) & ((1 << AGE_W) - 1);
      if (cycle > seg_commit + 8) begin
        if (!rd_urgent[0] || (int'(rd_wait[0]) > waited)
            || ((cycle > seg_commit + wait_lag_limit + 2) && (int'(rd_wait[0]) < floor))) begin
          if (seg_bad == 0)
            fail($sformatf("queue %0d after its segment end: rd_urgent[0] %0b, rd_wait[0] %0d, waited %0d, %0d %0d cycles before",
                           seg_q, rd_urgent[0], rd_wait[0], waited, floor, wait_lag_limit));
          seg_bad++;
        end
        seg_checked++;
      end
      if (rr_valid[0] && rr_last[0] && (int'(rr_id[0]) == seg_q))
        seg_phase = 2;
    end
  end

  // Backlog hold. From the commit of the express frame of hold_fresh_q until its last read is
  // handed over, no read of another queue may be loaded into either request register. A load
  // is a read valid in a register that was empty or handed its read over in the last cycle, so
  // the reads held in the registers before the commit pass.
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
      handed_q   <= '0;
    end else begin
      logic [1:0] load;
      for (int c = 0; c < 2; c++)
        load[c] = rd_valid[c] && (!rd_valid_q[c] || handed_q[c]);
      if ((hold_phase == 1) && cm_valid && (int'(cm_qid) == hold_fresh_q))
        hold_phase = 2;
      if (hold_phase == 2) begin
        hold_checked++;
        for (int c = 0; c < 2; c++) begin
          if (load[c] && (int'(rd_req[c].id) != hold_fresh_q)) begin
            hold_bad++;
            if (hold_bad <= 3)
              fail($sformatf("backlog read of queue %0d loaded on channel %0d while the express frame of queue %0d is fetched",
                             rd_req[c].id, c, hold_fresh_q));
          end
          if (load[c] && (int'(rd_req[c].id) == hold_fresh_q))
            hold_own_loads++;
          for (int q = 0; q < NQL; q++)
            if ((q != hold_fresh_q) && dut.u_engine.want_fetch[q] && (int'(dut.u_engine.want_ch[q]) == c)
                && !rd_valid[c]) begin
              hold_exposed[c]++;
              break;
            end
        end
        if (hold_arrived && !hold_out[0] && !hold_out[1]
            && (hold_lk_wait || (lk_valid && (int'(lk_qid[3:0]) == hold_fresh_q))))
          hold_lookup_only++;

        // the express queue's reads and its lookup
        if (lk_valid && lk_ready && (int'(lk_qid[3:0]) == hold_fresh_q))
          hold_lk_wait = 1'b1;
        else if (lk_rsp_valid)
          hold_lk_wait = 1'b0;
        for (int c = 0; c < 2; c++) begin
          if (rr_valid[c] && rr_last[c] && (int'(rr_id[c]) == hold_fresh_q)) begin
            hold_out[c] = 1'b0;
            if (c == 1)
              hold_arrived = 1'b1;
          end
          if (rd_valid[c] && rd_ready[c] && (int'(rd_req[c].id) == hold_fresh_q)) begin
            int i;
            hold_out[c] = 1'b1;
            i = chain_index(hold_fresh_q, int'(rd_req[c].addr[21:8]));
            if ((i >= 0) && ((seg_base[hold_fresh_q] + i) * SEG_BYTES + int'(rd_req[c].addr[7]) * 1024 + c * 512
                             + int'(rd_req[c].addr[6:0]) * 4 + 16 * int'(rd_req[c].beats) >= written[hold_fresh_q])) begin
              hold_phase = 3;
              hold_close = cycle;
            end
          end
        end
      end else if (hold_phase == 3) begin
        for (int c = 0; c < 2; c++)
          if (load[c] && (int'(rd_req[c].id) != hold_fresh_q))
            hold_resumed++;
      end
      rd_valid_q <= rd_valid;
      handed_q   <= rd_valid & rd_ready;
    end
  end

  // Reference rd_wait[0] of the since and saturation tests: the largest wait among the fresh
  // queues whose commit the engine has seen, counted from cm_since without the 8-bit wrap and
  // read as 255 from 128 steps on, or 0 with none.
  function automatic int since_wait();
    int most;
    most = 0;
    for (int q = 0; q < NQL; q++)
      if (since_live[q]) begin
        longint steps;
        steps = stamp_total - commit_total[q];
        if (steps >= (1 << (AGE_W - 1)))
          steps = (1 << AGE_W) - 1;
        if (int'(steps) > most)
          most = int'(steps);
      end
    return most;
  endfunction

  // cycles back to the last reference value equal to rd_wait[0], HIST if none
  function automatic int wait_lag();
    for (int k = 0; k < HIST; k++)
      if (wait_hist[k] == int'(rd_wait[0]))
        return k;
    return HIST;
  endfunction

  // The history and the checks below run at the falling edge, when the commits of the cycle
  // are booked and the outputs are settled.
  always @(negedge clk) begin
    for (int k = HIST - 1; k > 0; k--) begin
      stamp_hist[k] = stamp_hist[k - 1];
      wait_hist[k]  = wait_hist[k - 1];
    end
    stamp_hist[0] = stamp;
    wait_hist[0]  = since_wait();

    // rd_wait[0] must equal the reference of one of the last wait_lag_limit + 1 cycles
    if (rst_n && (since_phase == 1)) begin
      int lag;
      lag = wait_lag();
      if (lag > since_worst)
        since_worst = lag;
      if (!rd_urgent[0])
        fail("rd_urgent[0] low with fresh queues waiting");
      else if (lag > wait_lag_limit) begin
        since_bad++;
        if (since_bad <= 3)
          fail($sformatf("rd_wait[0] %0d at stamp %0d, %0d cycles behind the oldest cm_since (limit %0d), which gives %0d now and %0d %0d cycles before",
                         rd_wait[0], stamp, lag, wait_lag_limit, wait_hist[0], wait_hist[wait_lag_limit], wait_lag_limit));
      end
      since_checked++;
    end

    // saturation: rd_wait[0] follows the saturating wait while the read is held, is 0 within
    // wait_lag_limit cycles of rd_urgent[0] falling, and follows the new stamp of the next frame
    if (rst_n && (sat_phase != 0)) begin
      int lag;
      int low_bits;
      lag      = wait_lag();
      low_bits = int'((stamp_total - commit_total[sat_q]) % (1 << AGE_W));
      if ((sat_phase == 1) || (sat_phase == 3)) begin
        if (!rd_urgent[0] || (lag > wait_lag_limit)) begin
          sat_bad++;
          if (sat_bad <= 3)
            fail($sformatf("phase %0d: rd_urgent[0] %0d, rd_wait[0] %0d, queue %0d waited %0d steps (8-bit wait %0d), reference %0d now and %0d %0d cycles before",
                           sat_phase, rd_urgent[0], rd_wait[0], sat_q, stamp_total - commit_total[sat_q], low_bits,
                           wait_hist[0], wait_hist[wait_lag_limit], wait_lag_limit));
        end
        if ((sat_phase == 1) && (int'(rd_wait[0]) == (1 << AGE_W) - 1)) begin
          if (low_bits < (1 << (AGE_W - 1)))
            sat_wrapped++;
          else
            sat_high++;
        end
      end
      if (sat_phase == 2) begin
        if (rd_urgent[0])
          sat_fall = 0;
        else if (sat_fall == 0)
          sat_fall = cycle;
        if ((sat_fall != 0) && (cycle > sat_fall + wait_lag_limit) && (rd_wait[0] != '0)) begin
          sat_bad++;
          if (sat_bad <= 3)
            fail($sformatf("rd_wait[0] %0d %0d cycles after rd_urgent[0] fell with no fresh queue", rd_wait[0],
                           cycle - sat_fall));
        end
      end
      sat_checked[sat_phase]++;
    end
  end

  // packets that bring queue q's stream to a position of 'residue' modulo 'modulo'
  task automatic pad_to(input int q, input int modulo, input int residue);
    int rest;
    int len;
    rest = ((residue - written[q] % modulo) + modulo) % modulo;
    while (rest != 0) begin
      if (rest < 68)
        rest += modulo;
      len = (rest > MAX_FRAME + HDR_BYTES) ? ((rest - 72 > MAX_FRAME) ? MAX_FRAME : rest - 72) : rest - HDR_BYTES;
      while (!can_generate(q))
        @(posedge clk);
      gen_packet(q, 1'b0, len);
      generated++;
      rest -= len + HDR_BYTES;
    end
  endtask

  // Queues 0 to 2 hold backlog behind stalled channels. Then single-read frames arrive on idle
  // queues 12, 3 and 7, three stamp steps apart, all on channel 0. Once the channels run, the
  // read held in the request register goes first, then the fresh reads oldest first, then the
  // backlog.
  task automatic age_order();
    longint t0;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    for (int b = 0; b < 3; b++)
      pad_to(b, SEG_BYTES, 0);
    for (int i = 0; i < 3; i++)
      pad_to(age_fresh_q[i], SEG_BYTES, 1024);
    pad_to(age_long_q, SEG_BYTES, 16);
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    for (int i = 0; i < 3; i++)
      if (!dut.u_engine.idle[age_fresh_q[i]])
        fail($sformatf("setup: queue %0d not idle", age_fresh_q[i]));

    // backlog behind stalled channels
    hold_backlog(1'b1);
    age_phase = 1;
    repeat (250) @(posedge clk);
    age_phase = 0;

    // fresh frames, oldest first
    for (int i = 0; i < 3; i++) begin
      gen_packet(age_fresh_q[i], 1'b0, 76);
      generated++;
      while (committed[age_fresh_q[i]] != written[age_fresh_q[i]])
        @(posedge clk);
      if (i == 0) begin
        commit_stamp_cycle = cycle;
        age_phase = 2;
      end
      repeat (3 * AGE_TICK) @(posedge clk);
    end
    rd_ready_pct = 100;
    t0 = cycle;
    while ((age_arrived < 3) && (cycle - t0 < 20000))
      @(posedge clk);
    if (age_arrived < 3)
      fail($sformatf("%0d of 3 fresh reads arrived", age_arrived));
    age_phase = 0;
    repeat (10) @(posedge clk);
    age_phase = 3;
    while (!all_delivered() && (cycle - t0 < 40000))
      @(posedge clk);
    if (!all_delivered())
      fail("backlog not delivered within 40,000 cycles of the fresh frames");
    repeat (200) @(posedge clk);
    age_phase = 0;

    // the held read, then 12, 3 and 7
    $display("reads on channel 0 from the fresh commits: %p", age_reads[0]);
    if ((age_reads[0].size() < 4) || (age_reads[0][0] > 2))
      fail("channel 0 did not start with the held backlog read");
    else
      for (int i = 0; i < 3; i++)
        if (age_reads[0][i + 1] != age_fresh_q[i])
          fail($sformatf("read %0d on channel 0 after the held one is of queue %0d, expected fresh queue %0d",
                         i + 1, age_reads[0][i + 1], age_fresh_q[i]));
    foreach (age_reads[1][i])
      for (int j = 0; j < 3; j++)
        if (age_reads[1][i] == age_fresh_q[j])
          fail($sformatf("setup: fresh queue %0d read on channel 1", age_fresh_q[j]));
    if (age_urgent_cycles == 0)
      fail("rd_urgent never checked with fresh frames waiting");

    // a fresh frame of four reads, alternating channels
    age_phase = 4;
    gen_packet(age_long_q, 1'b0, MAX_FRAME);
    generated++;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 20000))
      @(posedge clk);
    age_phase = 0;
    if ((long_reads < 4) || (long_checked == 0))
      fail($sformatf("fresh frame of queue %0d: %0d reads, urgent checked in %0d cycles", age_long_q, long_reads, long_checked));
    rd_ready_pct = 70;
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // Queue span_q gets a frame of 95 beats (1,516 bytes) that starts at a block start and is
  // committed whole before its first fetch. The beat count to the commit saturates at 32, so
  // the first two fetches must not count as reaching the frame end.
  task automatic age_span();
    longint t0;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    pad_to(span_q, SEG_BYTES, BLK_BYTES);
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (!dut.u_engine.idle[span_q])
      fail($sformatf("setup: queue %0d not idle", span_q));

    span_phase = 1;
    gen_packet(span_q, 1'b0, 1516);
    generated++;
    while (committed[span_q] != written[span_q])
      @(posedge clk);
    span_commit = cycle;
    t0 = cycle;
    while (!span_done && (cycle - t0 < 20000))
      @(posedge clk);
    span_phase = 0;
    if (!span_done)
      fail($sformatf("the read that reaches the frame end of queue %0d did not arrive", span_q));
    while (!all_delivered() && (cycle - t0 < 20000))
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (rd_urgent != '0)
      fail($sformatf("rd_urgent %b after the fresh frame of queue %0d was delivered", rd_urgent, span_q));
    $display("fresh frame of queue %0d: %0d reads, urgent checked in %0d cycles", span_q, span_reads, span_checked);
    if (span_bad != 0)
      fail($sformatf("rd_urgent low in %0d of %0d cycles with the fresh frame of queue %0d not yet read to its end",
                     span_bad, span_checked, span_q));
    if ((span_reads < 3) || (span_checked == 0))
      fail($sformatf("fresh frame of queue %0d: %0d reads, urgent checked in %0d cycles", span_q, span_reads,
                     span_checked));
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // Lets reads through channel 0 one at a time until its request register holds a read of
  // queue q. The round robin can pass over q after a pick that found the register full, so
  // more than one read may have to go. Sampled at the falling edge, after the models.
  task automatic pass_until(input int q);
    longint t0;
    t0 = cycle;
    @(negedge clk);
    while (!(rd_valid[0] && (int'(rd_req[0].id) == q)) && (cycle - t0 < 4000)) begin
      if (rd_valid[0] && (pass_reads[0] == 0))
        pass_reads[0] = 1;
      @(negedge clk);
    end
  endtask

  // Backlog of queues 0 to 2 behind stalled channels, with a read of queue 0 held in the
  // channel 0 request register, so that the round robin takes queues 1 and 2 next. Each
  // queue starts idle at a segment end, so its first frame is fresh. That frame's read reaches
  // the committed frame end, which ends the fresh state, and the two long frames behind it are
  // committed while the read still waits in the request register, before a fetch turn can
  // find the queue idle. With quiet set, the task returns only once port 0 has sent the
  // first frames.
  task automatic hold_backlog(input bit quiet);
    int     first [3];
    longint t0;
    for (int b = 0; b < 3; b++)
      if (!dut.u_engine.idle[b] || dut.u_engine.fresh[b])
        fail($sformatf("setup: backlog queue %0d fresh %0b idle %0b at its segment end, expected idle only",
                       b, dut.u_engine.fresh[b], dut.u_engine.idle[b]));
    rd_ready_pct = 0;
    repeat (4) @(posedge clk);

    for (int b = 0; b < 3; b++) begin
      first[b] = pkts[b].size();
      gen_packet(b, 1'b0, 76);
      generated++;
      while (committed[b] != written[b])
        @(posedge clk);

      // the next segment is looked up before the read is let in
      repeat (100) @(posedge clk);
      pass_until(b);
      t0 = cycle;
      while (dut.u_engine.fresh[b] && (cycle - t0 < 8))
        @(posedge clk);
      if (!rd_valid[0] || (int'(rd_req[0].id) != b))
        fail($sformatf("setup: the read of the first frame of queue %0d is not held on channel 0", b));
      else if (dut.u_engine.fresh[b])
        fail($sformatf("setup: queue %0d still fresh with its read loaded to the committed frame end", b));

      repeat (2) begin
        gen_packet(b, 1'b0, MAX_FRAME);
        generated++;
      end
      while (committed[b] != written[b])
        @(posedge clk);
    end

    pass_until(0);
    repeat (50) @(posedge clk);
    if (!rd_valid[0] || (rd_req[0].id != '0))
      fail("setup: the read of queue 0 is not held on channel 0");
    for (int b = 0; b < 3; b++)
      if (dut.u_engine.fresh[b] || dut.u_engine.idle[b])
        fail($sformatf("setup: backlog queue %0d fresh %0b idle %0b, expected neither", b,
                       dut.u_engine.fresh[b], dut.u_engine.idle[b]));

    if (quiet) begin
      t0 = cycle;
      while (((exp_idx[0] <= first[0]) || (exp_idx[1] <= first[1]) || (exp_idx[2] <= first[2])
              || (pkt_avail[0] != '0) || (port_exp[0].size() != 0) || in_frame[0]) && (cycle - t0 < 20000))
        @(posedge clk);
      if (cycle - t0 >= 20000)
        fail("setup: the first frames of the backlog queues not sent within 20,000 cycles");
      repeat (4) @(posedge clk);
    end
  endtask

  // queue q's position in the reads on channel 0 since log_reads was set, or -1
  function automatic int read_index(input int q);
    foreach (new_reads[0][i])
      if (new_reads[0][i] == q)
        return i;
    return -1;
  endfunction

  // Queue 5 gets a fresh frame while port 0 is busy, first with a whole frame of queue 6
  // waiting and then with that frame being sent. It must not be urgent or passed ahead of
  // the backlog while the port is busy, and must be both once the port is quiet.
  task automatic age_port();
    int     fq;
    int     wq;
    longint t0;
    fq = 5;
    wq = 6;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);

    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 3; b++)
        pad_to(b, SEG_BYTES, 0);
      pad_to(fq, SEG_BYTES, 1024);
      while (!all_delivered())
        @(posedge clk);
      repeat (200) @(posedge clk);
      if (!dut.u_engine.idle[fq])
        fail($sformatf("setup: queue %0d not idle", fq));

      // a frame of queue 6 waits for port 0, or is sent with the port stalled
      if (round == 0)
        deq_pct = 0;
      else
        tx_ready_pct[0] = 0;
      gen_packet(wq, 1'b0, 76);
      generated++;
      t0 = cycle;
      while (((round == 0) ? !pkt_avail[0][wq % 8] : !(tx_valid[0] && (pkt_avail[0] == '0))) && (cycle - t0 < 20000))
        @(posedge clk);
      while ((rd_urgent != '0) && (cycle - t0 < 20000))
        @(posedge clk);
      repeat (20) @(posedge clk);

      hold_backlog(1'b0);
      new_reads[0].delete();
      new_reads[1].delete();
      gen_packet(fq, 1'b0, 76);
      generated++;
      while (committed[fq] != written[fq])
        @(posedge clk);
      repeat (4) @(posedge clk);
      port_phase = 1;
      repeat (200) @(posedge clk);
      if (!dut.u_engine.fresh[fq])
        fail($sformatf("setup: queue %0d not fresh", fq));
      if ((round == 0) ? !pkt_avail[0][wq % 8] : !tx_valid[0])
        fail("setup: port 0 not busy");

      if (round == 0) begin
        // the channels run with the frame still waiting: round robin, queue 5 after 1 and 2
        log_reads    = 1'b1;
        rd_ready_pct = 100;
        t0 = cycle;
        while ((read_index(fq) < 0) && (cycle - t0 < 20000))
          @(posedge clk);
        port_phase = 0;
        log_reads  = 1'b0;
        $display("port busy, reads on channel 0 from the fresh commit: %p", new_reads[0]);
        if ((read_index(fq) < 0) || (read_index(1) < 0) || (read_index(2) < 0)
            || (read_index(fq) < read_index(1)) || (read_index(fq) < read_index(2)))
          fail($sformatf("queue %0d read on channel 0 ahead of backlog queues 1 and 2 with its port busy", fq));
        deq_pct = 50;
      end else begin
        // the port finishes its frame: queue 5 urgent, then next after the held read
        port_phase      = 0;
        tx_ready_pct[0] = 80;
        t0 = cycle;
        while (((dut.u_engine.port_state[0] != 0) || (pkt_avail[0] != '0) || (port_exp[0].size() != 0)
                || in_frame[0]) && (cycle - t0 < 20000))
          @(posedge clk);
        repeat (4) @(posedge clk);
        port_phase = 2;
        repeat (100) @(posedge clk);
        port_phase   = 0;
        log_reads    = 1'b1;
        rd_ready_pct = 100;
        t0 = cycle;
        while ((read_index(fq) < 0) && (cycle - t0 < 20000))
          @(posedge clk);
        log_reads = 0;
        $display("port quiet, reads on channel 0 from the fresh commit: %p", new_reads[0]);
        if ((new_reads[0].size() < 2) || (new_reads[0][0] != 0) || (new_reads[0][1] != fq))
          fail($sformatf("queue %0d not read on channel 0 next after the held read with its port quiet", fq));
        if (port_checked == 0)
          fail("rd_urgent never checked with the port quiet");
      end
      if (port_bad[1] != 0)
        fail($sformatf("rd_urgent high in %0d cycles of round %0d with the port busy", port_bad[1], round));
      if (port_bad[2] != 0)
        fail($sformatf("rd_urgent[0] low in %0d cycles of round %0d with the port quiet", port_bad[2], round));
      port_bad = '{0, 0, 0};
      rd_ready_pct = 70;
      t0 = cycle;
      while (!all_delivered() && (cycle - t0 < 40000))
        @(posedge clk);
      if (!all_delivered())
        fail("backlog not delivered within 40,000 cycles");
    end
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // A one-read frame on queue q, committed in the cycle after the engine's age scan visits q,
  // so that the scan sees the commit only at its next visit and rd_wait lags the most.
  task automatic commit_visit(input int q);
    int pct;
    commit_hold[q] = cycle + 1000000;
    gen_packet(q, 1'b0, 76);
    generated++;
    do
      @(negedge clk);
    while (int'(dut.u_engine.visit) != q);
    pct            = cm_pct;
    cm_pct         = 100;
    commit_hold[q] = 0;
    while (committed[q] != written[q])
      @(posedge clk);
    cm_pct = pct;
  endtask

  // Fresh frames on queues 12, 3 and 7 in that commit order, three stamp steps apart, with
  // cm_since some steps before the commit. In step their cm_since order is the commit order,
  // reversed it is the opposite. rd_wait must give the wait from the oldest cm_since and the
  // reads must follow the cm_since order.
  task automatic age_since(input bit reversed);
    int     lag [3];
    int     order [3];
    longint t0;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    for (int b = 0; b < 3; b++)
      pad_to(b, SEG_BYTES, 0);
    for (int i = 0; i < 3; i++)
      pad_to(age_fresh_q[i], SEG_BYTES, 1024);
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    for (int i = 0; i < 3; i++)
      if (!dut.u_engine.idle[age_fresh_q[i]])
        fail($sformatf("setup: queue %0d not idle", age_fresh_q[i]));

    lag   = reversed ? '{0, 6, 12} : '{6, 4, 1};
    order = reversed ? '{2, 1, 0} : '{0, 1, 2};
    hold_backlog(1'b1);
    new_reads[0].delete();
    new_reads[1].delete();
    read_cycle[0].delete();
    read_cycle[1].delete();
    since_track = 1'b1;
    for (int i = 0; i < 3; i++) begin
      since_lag[age_fresh_q[i]] = lag[i];
      commit_visit(age_fresh_q[i]);
      repeat (4) @(posedge clk);
      since_phase = 1;
      repeat (3 * AGE_TICK) @(posedge clk);
    end
    since_phase = 0;
    since_track = 1'b0;
    for (int i = 0; i < 3; i++) begin
      since_lag[age_fresh_q[i]]  = 0;
      since_live[age_fresh_q[i]] = 1'b0;
    end

    log_reads    = 1'b1;
    rd_ready_pct = 100;
    t0 = cycle;
    while ((new_reads[0].size() < 4) && (cycle - t0 < 20000))
      @(posedge clk);
    log_reads = 0;
    $display("cm_since of queues %0d, %0d, %0d: %0d, %0d, %0d, reads on channel 0: %p in cycles %p",
             age_fresh_q[0], age_fresh_q[1], age_fresh_q[2], commit_since[age_fresh_q[0]],
             commit_since[age_fresh_q[1]], commit_since[age_fresh_q[2]], new_reads[0], read_cycle[0]);
    $display("rd_wait[0] checked in %0d cycles, at most %0d cycles behind the oldest cm_since (limit %0d)",
             since_checked, since_worst, wait_lag_limit);
    if ((new_reads[0].size() < 4) || (new_reads[0][0] != 0))
      fail("channel 0 did not start with the held backlog read");
    else
      for (int i = 0; i < 3; i++)
        if (new_reads[0][i + 1] != age_fresh_q[order[i]])
          fail($sformatf("read %0d on channel 0 after the held one is of queue %0d, expected queue %0d by cm_since",
                         i + 1, new_reads[0][i + 1], age_fresh_q[order[i]]));
    if (since_checked == 0)
      fail("rd_wait never checked");
    else if (since_bad != 0)
      fail($sformatf("rd_wait[0] wrong in %0d of %0d cycles checked", since_bad, since_checked));
    rd_ready_pct = 70;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 40000))
      @(posedge clk);
    if (!all_delivered())
      fail("backlog not delivered within 40,000 cycles of the fresh frames");
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // Queue sat_q gets a one-read fresh frame whose cm_since is 100 steps old, with channel 0
  // stalled behind a held backlog read for 210 steps, so its wait passes 128 and then 256
  // steps. Once the read has gone, rd_wait[0] must fall to 0, and the queue's next fresh
  // frame must show its new stamp rather than the saturated wait.
  task automatic age_saturate();
    longint t0;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    for (int round = 0; round < 2; round++) begin
      while (!all_delivered())
        @(posedge clk);
      for (int b = 0; b < 3; b++)
        pad_to(b, SEG_BYTES, 0);
      pad_to(sat_q, SEG_BYTES, 1024);
      while (!all_delivered())
        @(posedge clk);
      repeat (200) @(posedge clk);
      if (!dut.u_engine.idle[sat_q])
        fail($sformatf("setup: queue %0d not idle", sat_q));

      hold_backlog(1'b1);
      since_lag[sat_q] = (round == 0) ? 100 : 0;
      since_track      = 1'b1;
      gen_packet(sat_q, 1'b0, 76);
      generated++;
      while (committed[sat_q] != written[sat_q])
        @(posedge clk);
      repeat (4) @(posedge clk);
      since_track      = 1'b0;
      since_lag[sat_q] = 0;
      sat_phase = (round == 0) ? 1 : 3;
      repeat (((round == 0) ? 210 : 4) * AGE_TICK) @(posedge clk);

      // the read goes and the queue leaves the urgent set
      rd_ready_pct = 100;
      if (round == 0) begin
        sat_phase = 0;
        t0 = cycle;
        while (dut.u_engine.fresh[sat_q] && (cycle - t0 < 20000))
          @(posedge clk);
        since_live[sat_q] = 1'b0;
        sat_fall  = 0;
        sat_phase = 2;
        t0 = cycle;
        while (((sat_fall == 0) || (cycle < sat_fall + 2 * wait_lag_limit)) && (cycle - t0 < 2000))
          @(posedge clk);
        if (sat_fall == 0)
          fail("rd_urgent[0] did not fall after the saturated read");
      end
      sat_phase = 0;
      since_live[sat_q] = 1'b0;
      rd_ready_pct = 70;
      t0 = cycle;
      while (!all_delivered() && (cycle - t0 < 40000))
        @(posedge clk);
      if (!all_delivered())
        fail("backlog not delivered within 40,000 cycles of the fresh frame");
    end
    $display("saturation: %0d cycles held at 255 with the 8-bit wait 128 or more, %0d after it wrapped past 256, %0d cycles after the read, %0d with a new stamp",
             sat_high, sat_wrapped, sat_checked[2], sat_checked[3]);
    if ((sat_high < 1000) || (sat_wrapped < 500) || (sat_checked[2] == 0) || (sat_checked[3] == 0))
      fail("saturation not reached or not checked");
    if (sat_bad != 0)
      fail($sformatf("rd_wait[0] wrong in %0d cycles of the saturation test", sat_bad));
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // A 76-byte frame on queue q, idle, arrives behind the held backlog of queues 0 to 2. It must
  // be fresh and express, keep rd_urgent[0] high with its wait on rd_wait[0] until its read has
  // arrived, and be read next after the held read. The first frame of a queue needs its head
  // lookup before it can fetch, so with head set the urgent check starts once it is answered.
  task automatic express_behind_backlog(input int q, input bit head);
    longint t0;
    seg_q = q;
    hold_backlog(1'b1);
    new_reads[0].delete();
    new_reads[1].delete();
    seg_fresh_seen = 1'b0;
    seg_loads      = 0;
    seg_checked    = 0;
    seg_bad        = 0;
    gen_packet(seg_q, 1'b0, 76);
    generated++;
    while (committed[seg_q] != written[seg_q])
      @(posedge clk);
    t0 = cycle;
    while (head && (!head_asked[seg_q] || (lkq.size() != 0)) && (cycle - t0 < 2000))
      @(posedge clk);
    if (head && !head_asked[seg_q])
      fail($sformatf("no head lookup of queue %0d after its first commit", seg_q));
    repeat (head ? 2 : 0) @(posedge clk);
    seg_commit = cycle;
    seg_phase  = 1;
    repeat (200) @(posedge clk);

    log_reads    = 1'b1;
    rd_ready_pct = 100;
    t0 = cycle;
    while ((seg_phase == 1) && (cycle - t0 < 20000))
      @(posedge clk);
    log_reads = 1'b0;
    $display("queue %0d: reads on channel 0 %p, urgent checked in %0d cycles", seg_q, new_reads[0], seg_checked);
    if (seg_phase == 1)
      fail($sformatf("the read of queue %0d did not arrive", seg_q));
    seg_phase = 0;
    if (!seg_fresh_seen)
      fail($sformatf("queue %0d not fresh and express after its commit", seg_q));
    if ((new_reads[0].size() < 2) || (new_reads[0][0] != 0) || (new_reads[0][1] != seg_q))
      fail($sformatf("queue %0d not read on channel 0 next after the held read", seg_q));
    if ((seg_loads != 1) || (seg_checked == 0))
      fail($sformatf("queue %0d: %0d reads of its frame, urgent checked in %0d cycles", seg_q, seg_loads,
                     seg_checked));
    if (seg_bad != 0)
      fail($sformatf("rd_urgent[0] or rd_wait[0] wrong in %0d of %0d cycles", seg_bad, seg_checked));

    rd_ready_pct = 70;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 40000))
      @(posedge clk);
    if (!all_delivered())
      fail("backlog not delivered within 40,000 cycles");
  endtask

  // Queue seg_q is padded so that its committed data ends exactly at a segment end, and is
  // left to fetch all of it. Its fetch position then lies in the next segment, which has no
  // pointer yet, and the queue must still be idle. Its next frame must then be served as
  // express behind the backlog. Once on each port.
  task automatic idle_seg_end();
    int queues [2];
    queues       = '{4, 13};
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    foreach (queues[i]) begin
      while (!all_delivered())
        @(posedge clk);
      for (int b = 0; b < 3; b++)
        pad_to(b, SEG_BYTES, 0);
      pad_to(queues[i], SEG_BYTES, 0);
      while (!all_delivered())
        @(posedge clk);
      repeat (200) @(posedge clk);
      if (!dut.u_engine.idle[queues[i]])
        fail($sformatf("queue %0d not idle with its committed data fetched to the segment end at %0d",
                       queues[i], committed[queues[i]]));
      express_behind_backlog(queues[i], 1'b0);
    end
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // Straight after the reset every queue must be idle and none fresh. The first frames of
  // queues 4 and 13 since the reset, behind the held backlog, must be served as express.
  task automatic idle_reset();
    int queues [2];
    queues       = '{4, 13};
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    for (int q = 0; q < NQL; q++)
      if (!dut.u_engine.idle[q] || dut.u_engine.fresh[q] || (commit_seen[q] != 0))
        fail($sformatf("queue %0d after reset: idle %0b fresh %0b committed %0d, expected idle only",
                       q, dut.u_engine.idle[q], dut.u_engine.fresh[q], commit_seen[q]));
    foreach (queues[i]) begin
      while (!all_delivered())
        @(posedge clk);
      for (int b = 0; b < 3; b++)
        pad_to(b, SEG_BYTES, 0);
      while (!all_delivered())
        @(posedge clk);
      repeat (200) @(posedge clk);
      if (commit_seen[queues[i]] != 0)
        fail($sformatf("setup: queue %0d committed before its first frame", queues[i]));
      express_behind_backlog(queues[i], 1'b1);
    end
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // a queue other than hold_fresh_q and the one in channel c's request register wants channel c
  function automatic bit backlog_waits(input int c);
    for (int q = 0; q < NQL; q++)
      if ((q != hold_fresh_q) && dut.u_engine.want_fetch[q] && (int'(dut.u_engine.want_ch[q]) == c)
          && !(rd_valid[c] && (int'(rd_req[c].id) == q)))
        return 1'b1;
    return 1'b0;
  endfunction

  // Queue hold_fresh_q, idle at offset 1,536 of its segment, gets a 1,000-byte frame whose first
  // block is read on channel 1 and whose rest lies in the next segment, on channel 0. Both
  // request registers hold backlog reads at its commit, and the backlog wants both channels.
  // The lookup is kept waiting for lk_ready and then for its answer after the channel 1 read
  // has arrived, so that only the lookup holds the backlog then. The monitor above checks that
  // no backlog read is loaded meanwhile, and backlog reads must resume afterwards.
  task automatic hold_lookup();
    int     q;
    longint t0;
    q = hold_fresh_q;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    for (int b = 0; b < 3; b++)
      pad_to(b, SEG_BYTES, 0);
    pad_to(q, SEG_BYTES, 3 * BLK_BYTES);
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (!dut.u_engine.idle[q])
      fail($sformatf("setup: queue %0d not idle", q));

    // a backlog read held in each request register, and another backlog queue waiting for each
    hold_backlog(1'b1);
    t0 = cycle;
    @(negedge clk);
    while (!(rd_valid[0] && rd_valid[1] && backlog_waits(0) && backlog_waits(1)) && (cycle - t0 < 4000)) begin
      if (rd_valid[0] && (pass_reads[0] == 0))
        pass_reads[0] = 1;
      @(negedge clk);
    end
    repeat (100) @(posedge clk);
    if (!rd_valid[0] || !rd_valid[1] || !backlog_waits(0) || !backlog_waits(1))
      fail($sformatf("setup: request registers hold %b, backlog waiting for channel 0 %0b and 1 %0b", rd_valid,
                     backlog_waits(0), backlog_waits(1)));

    lk_ready_pct = 0;
    lk_hold      = 300;
    hold_phase   = 1;
    hold_exposed = '{0, 0};
    gen_packet(q, 1'b0, 1000);
    generated++;
    while (committed[q] != written[q])
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (!dut.u_engine.express[q])
      fail($sformatf("setup: queue %0d not express after its commit", q));
    rd_ready_pct = 100;
    t0 = cycle;
    while (!hold_arrived && (cycle - t0 < 20000))
      @(posedge clk);
    repeat (100) @(posedge clk);
    lk_ready_pct = 100;
    while ((hold_phase != 3) && (cycle - t0 < 20000))
      @(posedge clk);
    lk_hold      = 0;
    lk_ready_pct = 60;
    t0 = cycle;
    while ((hold_resumed == 0) && (cycle - t0 < 1000))
      @(posedge clk);
    $display("backlog hold: %0d cycles checked, %0d and %0d with backlog waiting for channel 0 and 1, %0d with only the lookup out, %0d express loads, backlog resumed %0d cycles after the last express hand-over",
             hold_checked, hold_exposed[0], hold_exposed[1], hold_lookup_only, hold_own_loads, cycle - hold_close);
    if (hold_phase != 3)
      fail($sformatf("the last read of the express frame of queue %0d not handed over", q));
    if (hold_checked == 0)
      fail("backlog hold never checked");
    if (hold_bad != 0)
      fail($sformatf("%0d backlog reads loaded during the express frame", hold_bad));
    if ((hold_exposed[0] == 0) || (hold_exposed[1] == 0))
      fail($sformatf("setup: backlog waited for channel 0 in %0d and channel 1 in %0d cycles of the frame",
                     hold_exposed[0], hold_exposed[1]));
    if (hold_lookup_only == 0)
      fail("setup: no cycle with the lookup of the express frame out and none of its reads");
    if (hold_resumed == 0)
      fail("no backlog read loaded within 1,000 cycles of the express frame's last read");
    hold_phase = 0;

    rd_ready_pct = 70;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 40000))
      @(posedge clk);
    if (!all_delivered())
      fail("backlog not delivered within 40,000 cycles");
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // Channel 1 returns no data while the backlog runs, so every backlog queue ends up waiting
  // for the fill FIFO's credit. Then 20 beats come back and a backlog burst is cut to the
  // credit. Queue whole_q, idle at a block start on channel 1, then gets a frame and the
  // channel runs again. The express burst must be handed over whole (32 beats), while the
  // credit passes 16 with only it allowed to take it.
  task automatic express_whole();
    int     q;
    int     quiet;
    longint t0;
    q = whole_q;
    gen_paused   = 1'b1;
    commit_whole = 1'b1;
    while (!all_delivered())
      @(posedge clk);
    for (int b = 0; b < 3; b++)
      pad_to(b, SEG_BYTES, 0);
    pad_to(q, SEG_BYTES, BLK_BYTES);
    while (!all_delivered())
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (!dut.u_engine.idle[q])
      fail($sformatf("setup: queue %0d not idle", q));

    hold_backlog(1'b1);
    whole_phase  = 1;
    rr_allow[1]  = 0;
    rd_ready_pct = 100;
    t0    = cycle;
    quiet = 0;
    while (((whole_backlog == 0) || (quiet < 100)) && (cycle - t0 < 20000)) begin
      @(posedge clk);
      quiet = rd_valid[0] ? 0 : quiet + 1;
    end
    if (whole_backlog == 0)
      fail("setup: no backlog burst handed over on channel 1");

    rr_allow[1] = 20;
    t0 = cycle;
    while ((rr_allow[1] != 0) && (cycle - t0 < 2000))
      @(posedge clk);
    repeat (100) @(posedge clk);
    $display("backlog bursts on channel 1: %0d, %0d of them cut", whole_backlog, whole_cuts);

    gen_packet(q, 1'b0, 1000);
    generated++;
    while (committed[q] != written[q])
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (!dut.u_engine.express[q])
      fail($sformatf("setup: queue %0d not express after its commit", q));
    if (whole_beats.size() != 0)
      fail($sformatf("queue %0d read on channel 1 with no credit", q));
    rr_allow[1] = -1;
    t0 = cycle;
    while ((whole_beats.size() == 0) && (cycle - t0 < 20000))
      @(posedge clk);
    $display("express bursts of queue %0d on channel 1: %p", q, whole_beats);
    if ((whole_beats.size() == 0) || (whole_beats[0] != BLK_BEATS))
      fail($sformatf("queue %0d: channel 1 bursts %p, expected one whole block of %0d beats", q, whole_beats,
                     BLK_BEATS));
    if (whole_cuts == 0)
      fail("setup: no backlog burst was cut to the credit");

    rd_ready_pct = 70;
    t0 = cycle;
    while (!all_delivered() && (cycle - t0 < 40000))
      @(posedge clk);
    if (!all_delivered())
      fail("backlog not delivered within 40,000 cycles");
    whole_phase = 0;
    repeat (200) @(posedge clk);
    commit_whole = 1'b0;
    gen_paused   = 1'b0;
  endtask

  // ------------------------------------------------------------------ top

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    set_defaults();

    case (test)
      "random": ;
      // light load and fast egress, so the reader keeps up with the commits
      "light": begin
        gen_pct         = 4;
        tx_ready_pct[0] = 100;
        tx_ready_pct[1] = 100;
        deq_pct         = 100;
        lat_max[0]      = 12;
        lat_max[1]      = 20;
        n_pkts          = 2500;
        pause_q         = 12;
      end
      "small": begin
        small_only = 1;
        n_pkts     = 12000;
        gen_pct    = 60;
        cm_pct     = 60;
      end
      "backlog": begin
        hot_queues      = 2;
        tx_ready_pct[0] = 30;
        tx_ready_pct[1] = 20;
        deq_pct         = 10;
        n_pkts          = 1500;
        gen_pct         = 80;
      end
      "corrupt": begin
        corrupt_pm = 40;
        hold_q     = 5;
        n_pkts     = 4000;
      end
      // commits lag far behind the written data, so a skip target is often uncommitted
      "corrupt_lag": begin
        corrupt_pm  = 60;
        cm_pct      = 30;
        cm_step_max = 100;
        gen_pct     = 50;
        n_pkts      = 3000;
      end
      "chdrop": begin
        drops  = 12;
        n_pkts = 5000;
      end
      "ecc": begin
        single_inj = 20;
        n_pkts     = 1500;
      end
      // halves poisoned by the packer for an uncorrectable input error
      "poison": begin
        poison_pct = 10;
        n_pkts     = 2000;
      end
      "regs": begin
        n_pkts = 1500;
      end
      // bad headers in queues' last segments with the queue idle afterwards
      "corrupt_tail": begin
        n_pkts = 1500;
      end
      // with the service order test after it
      "age": begin
        n_pkts = 1500;
      end
      "age_span", "age_port", "age_since", "age_since_rev", "age_saturate", "idle_seg_end", "hold_lookup",
      "express_whole": begin
        n_pkts = 500;
      end
      // no traffic before the test, so that every queue is as the reset left it
      "idle_reset": begin
        n_pkts = 0;
      end
      // drops while reads wait long for their grant, reads taken during a stop
      "chdrop_held": begin
        drops       = 16;
        drop_odds   = 4000;
        grant_max   = 120;
        stop_accept = 1;
        n_pkts      = 2500;
      end
      "mixed": begin
        corrupt_pm      = 15;
        drops           = 6;
        tx_ready_pct[0] = 50;
        lat_max[0]      = 200;
        n_pkts          = 5000;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    void'($value$plusargs("pkts=%d", n_pkts));
    void'($value$plusargs("trace=%d", trace_cycles));

    for (int p = 0; p < POOL; p++) begin
      int ptr;
      // spread the pool over the whole pointer range
      ptr = (p * 2654435 + 977) % NSEG;
      pool_free.push_back(ptr);
    end
    for (int q = 0; q < NQL; q++) begin
      written[q]     = 0;
      committed[q]   = 0;
      commit_seen[q] = 0;
      seg_base[q]    = 0;
      hold_until[q]  = 0;
      commit_hold[q] = 0;
      exp_idx[q]     = 0;
      removed[q]     = 0;
    end

    rb_req  = '0;
    mem_ctl = '0;
    rst_n   = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    fork
      run_traffic();
      begin
        if (test == "regs") begin
          repeat (20000) @(posedge clk);
          check_registers();
        end
        if (test == "ecc") begin
          for (int i = 0; i < single_inj; i++) begin
            repeat (500 + urand(3000)) @(posedge clk);
            @(negedge clk);
            mem_ctl.sel        = MEM_RA_HEAD0 + 8'(SIDE);
            mem_ctl.inj_single = 1'b1;
            @(negedge clk);
            mem_ctl.inj_single = 1'b0;
          end
          inject_errors();
        end
      end
    join

    // after the random traffic, so that nothing else moves
    if (test == "corrupt_tail") begin
      repeat (4)
        tail_skip(TAIL_IN);
      repeat (2)
        tail_skip(TAIL_END);
      repeat (4)
        tail_skip(TAIL_CROSS);
      repeat (2)
        cross_late_skip();
    end
    if (test == "age")
      age_order();
    if (test == "age_span")
      age_span();
    if (test == "age_port")
      age_port();
    if (test == "age_since")
      age_since(1'b0);
    if (test == "age_since_rev")
      age_since(1'b1);
    if (test == "age_saturate")
      age_saturate();
    if (test == "idle_seg_end")
      idle_seg_end();
    if (test == "idle_reset")
      idle_reset();
    if (test == "hold_lookup")
      hold_lookup();
    if (test == "express_whole")
      express_whole();

    final_checks();

    if (test == "ecc") begin
      mem_ctl.sel = MEM_RA_HEAD0 + 8'(SIDE);
      #1;
      if (mem_stat.sbe_count == 0)
        fail("no corrected error counted after single injections");
      if (mem_stat.dbe_count != 1)
        fail($sformatf("%0d uncorrectable errors counted, expected 1", mem_stat.dbe_count));
      if (err_beats != 1)
        fail($sformatf("%0d egress beats marked bad, expected 1", err_beats));
    end

    if ((test == "corrupt_tail") && (tail_ok != 12))
      fail($sformatf("%0d of 12 skips in a last segment resolved", tail_ok));

    if (test == "poison") begin
      logic [31:0] v;
      reg_access(1'b0, 12'h010, '0, v);
      if (int'(v) != err_beats)
        fail($sformatf("TX_ECC reads %0d, %0d beats marked bad", v, err_beats));
      if ((poison_made == 0) || (poisoned_out == 0) || (poison_headers == 0))
        fail($sformatf("%0d halves poisoned, %0d of them at a header, %0d beats out marked bad",
                       poison_made, poison_headers, poisoned_out));
      $display("%0d halves poisoned (%0d at a header), %0d egress beats marked bad", poison_made,
               poison_headers, poisoned_out);
    end

    if (test == "regs" || test == "corrupt") begin
      logic [31:0] v;
      reg_access(1'b0, 12'h008, '0, v);
      if (int'(v) != ev_hdr_count)
        fail($sformatf("HDR_ERR reads %0d, %0d events", v, ev_hdr_count));
      reg_access(1'b0, 12'h00C, '0, v);
      if (int'(v) != ev_skip_count)
        fail($sformatf("SKIP reads %0d, %0d events", v, ev_skip_count));
      reg_access(1'b1, 12'h008, '0, v);
      reg_access(1'b0, 12'h008, '0, v);
      if (v != '0)
        fail("HDR_ERR not cleared by a write");
    end

    if ((test == "chdrop_held") && (drops_held < 3))
      fail($sformatf("%0d channel drops with a read handed over and not granted, expected 3 or more", drops_held));
    if (drops > 0)
      $display("%0d drops with an ungranted read, %0d reads taken during a stop, %0d handed over behind one of them, %0d behind a counted read after a stray grant",
               drops_held, stop_reads, behind_stop, stray_passes);

    if ((test == "corrupt_tail") && (resync_prev == 0))
      fail("no skip ended at a frame end with the bad header in the previous segment");
    $display("%0d skips ended at a committed packet end, %0d of them from the previous segment, %0d bytes skipped",
             resyncs, resync_prev, skip_bytes_total);
    $display("%s: %0d packets, %0d frames out, %0d releases, %0d bad headers made, %0d parsed bad, %0d skips to an uncommitted header, %0d channel drops, %0d cycles",
             test, generated, frames_out, releases, bad_made, ev_hdr_count, skip_ahead, drops_done, cycle);
    if (errors == 0)
      $display("PASS %s seed %0d", test, seed);
    else
      $display("FAIL %s seed %0d: %0d errors", test, seed, errors);
    $finish;
  end

endmodule
