// Write packer unit testbench
`timescale 1ns / 1ps

`ifndef TB_SIDE
`define TB_SIDE 1
`endif

module tb_packer;

  import tm_pkg::*;

  localparam bit SIDE = 1'(`TB_SIDE);
  localparam int NQL  = NQ_SIDE;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #10 clk = !clk;

  // DUT ports
  logic                       in_valid;
  logic                       in_ready;
  beat_t                      in_beat;
  logic [LQID_W-1:0]          in_qid;
  logic                       cr_valid;
  logic [LQID_W-1:0]          cr_qid;
  logic [BURST_W-1:0]         cr_beats;
  logic                       desc_ready;
  logic                       al_valid;
  logic                       al_ready;
  logic [QID_W-1:0]           al_qid;
  logic                       al_rsp_valid;
  logic [QID_W-1:0]           al_rsp_qid;
  logic [PTR_W-1:0]           al_rsp_ptr;
  logic                       fh_valid;
  logic                       fh_ready;
  logic [PTR_W-1:0]           fh_ptr;
  logic [10:0]                fh_offset;
  logic     [1:0]             wr_valid;
  logic     [1:0]             wr_ready;
  logic     [1:0]             wr_ready_q;
  sd_req_t  [1:0]             wr_req;
  logic     [1:0]             wd_valid;
  logic     [1:0]             wd_ready;
  word144_t [1:0]             wd_data;
  logic     [1:0][15:0]       wd_mask;
  logic     [1:0]             wc_valid;
  logic     [1:0][REQ_ID_W-1:0] wc_id;
  logic     [1:0]             ch_up;
  logic                       cm_valid;
  logic                       cm_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AGE_W-1:0]           cm_since;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LQID_W-1:0]          cm_qid;
  logic [POS_W-1:0]           cm_pos;
  rb_req_t                    rb_req;
  rb_rsp_t                    rb_rsp;
  mem_ctl_t                   mem_ctl;
  mem_stat_t                  mem_stat;
  logic                       ev_flush;
  logic [AGE_W-1:0]           stamp;
  logic     [1:0]             wr_urgent;
  logic     [1:0][AGE_W-1:0]  wr_wait;

  tm_packer #(.SIDE(SIDE)) dut (.*);

  // test knobs
  string test;
  int    seed;
  int    errors = 0;
  int    n_frames;
  int    stall_pct;
  int    single_pct;
  int    err_pct;
  int    wr_ready_pct [2];
  int    wd_ready_pct [2];
  int    delay_min [2];
  int    delay_max [2];
  int    hold_min = 0;
  int    hold_max = 0;
  int    hold_left [2] = '{0, 0};
  int    max_len;
  bit    keep_going;
  bit    abort_drive;
  bit    fh_stalls;
  int    fh_hold = 0;
  bit    pause_drive;
  bit    driver_busy;

  // age stamp as the chip makes it, one step every AGE_TICK cycles
  int   stamp_tick;
  longint cycle = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp      <= '0;
      stamp_tick <= 0;
    end else if (stamp_tick == AGE_TICK - 1) begin
      stamp      <= stamp + 1'b1;
      stamp_tick <= 0;
    end else begin
      stamp_tick <= stamp_tick + 1;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, msg);
  endfunction

  // Tasks drive and sample just after the clock edge, so the DUT never sees a value that
  // changes on the edge it samples.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  function automatic int rand_range(input int lo, input int hi);
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(input int pct);
    return int'($urandom % 100) < pct;
  endfunction

  // reference SECDED, written from the code layout in the interface description
  function automatic logic [7:0] ref_ecc64(input logic [63:0] d);
    logic [7:0] e;
    int         n;
    e = '0;
    n = 0;
    for (int p = 1; p <= 71; p++) begin
      if ((p & (p - 1)) != 0) begin
        for (int k = 0; k < 7; k++)
          if (((p >> k) & 1) != 0)
            e[k] ^= d[n];
        n++;
      end
    end
    e[7] = (^d) ^ (^e[6:0]);
    return e;
  endfunction

  function automatic logic [15:0] ref_ecc(input logic [127:0] d);
    return {ref_ecc64(d[127:64]), ref_ecc64(d[63:0])};
  endfunction

  // SDRAM placement of a queue position, from the chain the descriptor model handed out
  int unsigned chain [NQL][$];

  function automatic int byte_key(input int q, input longint p, output bit ok);
    int     k;
    int     off;
    int     ch;
    int     waddr;
    k  = int'(p / 2048);
    ok = k < chain[q].size();
    if (!ok)
      return 0;
    off   = int'(p % 2048);
    ch    = (off >> 9) & 1;
    waddr = int'(word_addr(PTR_W'(chain[q][k]), 11'(off)));
    return (((ch << WADDR_W) | waddr) << 2) | (off & 3);
  endfunction

  // classifier-side driver
  byte unsigned exp_stream [NQL][$];
  bit           exp_bad [NQL][$];      // byte of a beat with an uncorrectable error
  longint       hdr_pos [NQL][$];
  longint       accepted [NQL];
  longint       credit [NQL];
  longint       cr_total [NQL];
  longint       eop_time [NQL];
  bit           frame_ends [NQL][longint];
  int           framed_commits = 0;
  int           singles_injected = 0;
  int           doubles_injected = 0;
  int           errs_injected = 0;
  int           frames_sent = 0;

  task automatic send_beat(input beat_t b, input int q);
    while (chance(stall_pct)) begin
      in_valid <= 1'b0;
      step();
    end
    in_valid <= 1'b1;
    in_beat  <= b;
    in_qid   <= LQID_W'(q);

    forever begin
      bit ready;
      ready = in_ready;
      step();
      if (ready || abort_drive)
        break;
    end
    accepted[q] += longint'(b.hi) - longint'(b.lo) + 1;
    if (b.eop) begin
      eop_time[q] = $time;
      frame_ends[q][accepted[q]] = 1'b1;
    end
    in_valid <= 1'b0;
  endtask

  // one frame with its header, single errors at single_pct, optionally one double error
  // and one beat marked bad upstream
  task automatic send_frame(input int q, input int len, input bit with_double, input bit with_err = 1'b0);
    hdr_t             h;
    logic [31:0]      hdr;
    byte unsigned     frame [];
    beat_t            b;
    int               nbeats;
    int               bad_beat;
    int               err_beat;
    logic [4:0]       gq;

    gq      = {SIDE, 4'(q)};
    h.flags = 8'(len & 1);
    h.port  = gq[4:3];
    h.cls   = gq[2:0];
    h.len   = LEN_W'(len);
    hdr     = hdr_pack(h);

    frame = new[len];
    foreach (frame[i])
      frame[i] = 8'($urandom);

    credit[q] -= len + 4;
    if (credit[q] < 0)
      fail($sformatf("driver overdrew credit of queue %0d", q));
    hdr_pos[q].push_back(exp_stream[q].size());
    for (int i = 0; i < 4; i++) begin
      exp_stream[q].push_back(hdr[8 * i +: 8]);
      exp_bad[q].push_back(1'b0);
    end

    b      = '0;
    b.sop  = 1'b1;
    b.hi   = 4'd3;
    b.data = 128'(hdr);
    b.ecc  = ref_ecc(b.data);
    send_beat(b, q);

    nbeats   = (len + 15) / 16;
    bad_beat = with_double ? rand_range(0, nbeats - 1) : -1;
    err_beat = with_err ? rand_range(0, nbeats - 1) : -1;
    for (int j = 0; j < nbeats; j++) begin
      b      = '0;
      b.lo   = 4'd0;
      b.hi   = (j == nbeats - 1) ? 4'((len - 1) % 16) : 4'd15;
      b.eop  = j == nbeats - 1;
      for (int i = 0; i < 16; i++)
        if (16 * j + i < len)
          b.data[8 * i +: 8] = frame[16 * j + i];
      b.ecc = ref_ecc(b.data);
      b.err = j == err_beat;
      if (b.err)
        errs_injected++;

      // A single error is corrected on the way in, a double error is not, so the stream
      // carries the flipped bits of a double error only.
      for (int i = 0; i <= int'(b.hi); i++)
        if (j != bad_beat) begin
          exp_stream[q].push_back(b.data[8 * i +: 8]);
          exp_bad[q].push_back(b.err);
        end

      if (j == bad_beat) begin
        int bit0;
        // both flips in one 64-bit half, or each half sees a correctable single
        bit0 = rand_range(0, 8 * (int'(b.hi) + 1) - 2);
        if (bit0 % 64 == 63)
          bit0--;
        b.data[bit0]     = !b.data[bit0];
        b.data[bit0 + 1] = !b.data[bit0 + 1];
        doubles_injected++;
      end else if (chance(single_pct)) begin
        int bit0;
        bit0 = rand_range(0, 143);
        if (bit0 < 128)
          b.data[bit0] = !b.data[bit0];
        else
          b.ecc[bit0 - 128] = !b.ecc[bit0 - 128];
        singles_injected++;
      end

      if (j == bad_beat)
        for (int i = 0; i <= int'(b.hi); i++) begin
          exp_stream[q].push_back(b.data[8 * i +: 8]);
          exp_bad[q].push_back(1'b1);
        end
      send_beat(b, q);
    end
    frames_sent++;
  endtask

  // random frames to the queues in qmask, each only when its credit covers it
  task automatic drive_random(input int count, input logic [NQL-1:0] qmask);
    int sent;
    sent = 0;
    while ((sent < count) && !abort_drive) begin
      int q;
      int len;
      q   = rand_range(0, NQL - 1);
      len = rand_range(MIN_FRAME, max_len);
      if (qmask[q] && (credit[q] >= len + 4)) begin
        send_frame(q, len, 1'b0, chance(err_pct));
        sent++;
      end else begin
        step();
      end
    end
  endtask

  // descriptor manager model
  int unsigned free_list [$];
  int          al_outstanding = 0;
  int          al_due [$];
  int          al_due_q [$];
  int          fh_table [int];
  int          seg_owner [int];

  initial begin
    for (int i = 0; i < NSEG; i++)
      free_list.push_back(i);
    free_list.shuffle();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      al_ready     <= 1'b0;
      al_rsp_valid <= 1'b0;
      fh_ready     <= 1'b0;
    end else begin
      if (al_valid && al_ready) begin
        if (al_qid[4] != SIDE)
          fail($sformatf("allocation for queue %0d of the other side", al_qid));
        al_outstanding++;
        if (al_outstanding > 4)
          fail("more than four allocations outstanding");
        al_due.push_back(int'($time / 20) + rand_range(1, 12));
        al_due_q.push_back(int'(al_qid));
      end
      al_ready <= chance(70);

      al_rsp_valid <= 1'b0;
      if ((al_due.size() != 0) && (al_due[0] <= int'($time / 20))) begin
        int ptr;
        int q;
        void'(al_due.pop_front());
        q   = al_due_q.pop_front();
        ptr = free_list.pop_front();
        al_rsp_valid <= 1'b1;
        al_rsp_qid   <= QID_W'(q);
        al_rsp_ptr   <= PTR_W'(ptr);
        chain[q % NQL].push_back(ptr);
        seg_owner[ptr] = q % NQL;
        al_outstanding--;
      end

      if (fh_valid && fh_ready) begin
        if (!seg_owner.exists(int'(fh_ptr)))
          fail($sformatf("first header for segment %0d that was never allocated", fh_ptr));
        else if (fh_table.exists(int'(fh_ptr)))
          fail($sformatf("second first-header write for segment %0d", fh_ptr));
        fh_table[int'(fh_ptr)] = int'(fh_offset);
      end
      // long stalls of the first-header port show a commit that does not wait for it
      if (fh_hold > 0) begin
        fh_hold--;
        fh_ready <= 1'b0;
      end else if (fh_stalls && (($urandom % 1000) < 2)) begin
        fh_hold = rand_range(200, 3000);
        fh_ready <= 1'b0;
      end else begin
        fh_ready <= chance(60);
      end
    end
  end

  // two-channel SDRAM model: stores bytes at completion, completions in order per channel
  class sd_write;
    int           addr;
    int           beats;
    int           id;
    int           got;
    int           due;
    logic [127:0] data [32];
    logic [15:0]  mask [32];
    logic [1:0]   poison [32];
  endclass

  sd_write     sd_wait_data [2][$];
  sd_write     sd_wait_done [2][$];
  int          sd_last_due [2];
  byte unsigned mem [int];
  bit           mem_poison [int];
  int          cover_q = -1;
  longint      cover_pos;
  longint      cover_time;
  longint      full_target = 0;
  longint      full_time = -1;

  // The controller takes a request in the first cycle after a channel reset.
  assign wr_ready = wr_ready_q & ch_up;

  task automatic perform(input int c, input sd_write w, input int upto);
    for (int j = 0; j < upto; j++)
      for (int i = 0; i < 16; i++)
        if (w.mask[j][i]) begin
          mem[(((c << WADDR_W) | (w.addr + 4 * j)) << 2) + i]        = w.data[j][8 * i +: 8];
          mem_poison[(((c << WADDR_W) | (w.addr + 4 * j)) << 2) + i] = w.poison[j][i / 8];
        end
  endtask

  // a lost request may have reached the SDRAM in part
  task automatic lose_channel(input int c);
    foreach (sd_wait_done[c][i])
      perform(c, sd_wait_done[c][i], rand_range(0, sd_wait_done[c][i].beats));
    foreach (sd_wait_data[c][i])
      perform(c, sd_wait_data[c][i], rand_range(0, sd_wait_data[c][i].got));
    sd_wait_done[c].delete();
    sd_wait_data[c].delete();
  endtask

  for (genvar c = 0; c < 2; c++) begin : g_sd
    always @(posedge clk) begin
      if (!rst_n) begin
        wr_ready_q[c] <= 1'b0;
        wd_ready[c] <= 1'b0;
        wc_valid[c] <= 1'b0;
        sd_wait_data[c].delete();
        sd_wait_done[c].delete();
        sd_last_due[c] = 0;
      end else if (!ch_up[c]) begin
        wr_ready_q[c] <= 1'b1;
        wd_ready[c] <= 1'b0;
        wc_valid[c] <= 1'b0;
      end else begin
        int now;
        now = int'($time / 20);

        if (wr_valid[c] && wr_ready[c]) begin
          sd_write w;
          w       = new;
          w.addr  = int'(wr_req[c].addr);
          w.beats = int'(wr_req[c].beats);
          w.id    = int'(wr_req[c].id);
          w.got   = 0;
          if ((w.beats < 1) || (w.beats > 32) || (w.addr[1:0] != 0) || (w.addr[6:2] + w.beats > 32))
            fail($sformatf("bad request addr %h beats %0d on channel %0d", w.addr, w.beats, c));
          sd_wait_data[c].push_back(w);

          // the covering write of a watched byte
          if (cover_q >= 0) begin
            bit ok;
            int key;
            key = byte_key(cover_q, cover_pos, ok);
            if (ok && (key >> (WADDR_W + 2) == c) && (((key >> 2) & ((1 << WADDR_W) - 1)) >= w.addr)
                && (((key >> 2) & ((1 << WADDR_W) - 1)) < w.addr + 4 * w.beats) && (cover_time < 0))
              cover_time = $time;
          end
        end

        if (wd_valid[c] && wd_ready[c]) begin
          if (sd_wait_data[c].size() == 0) begin
            fail($sformatf("data beat without a request on channel %0d", c));
          end else begin
            sd_write w;
            w = sd_wait_data[c][0];
            // each half carries its clean code or the poisoned one, check bits 1 and 0 inverted
            for (int h = 0; h < 2; h++) begin
              logic [7:0] code;
              code = ref_ecc64(wd_data[c].data[64 * h +: 64]);
              w.poison[w.got][h] = wd_data[c].ecc[8 * h +: 8] == (code ^ 8'h03);
              if ((wd_data[c].ecc[8 * h +: 8] != code) && !w.poison[w.got][h])
                fail($sformatf("write data with bad check bits on channel %0d", c));
            end
            w.data[w.got] = wd_data[c].data;
            w.mask[w.got] = wd_mask[c];
            if ((w.got != w.beats - 1) && (wd_mask[c] != 16'hFFFF))
              fail("partial mask before the last beat");
            w.got++;
            if (w.got == w.beats) begin
              void'(sd_wait_data[c].pop_front());
              w.due = now + rand_range(delay_min[c], delay_max[c]);
              if (w.due < sd_last_due[c])
                w.due = sd_last_due[c];
              sd_last_due[c] = w.due;
              sd_wait_done[c].push_back(w);
            end
          end
        end

        wc_valid[c] <= 1'b0;
        if ((sd_wait_done[c].size() != 0) && (sd_wait_done[c][0].due <= now)) begin
          sd_write w;
          w = sd_wait_done[c].pop_front();
          perform(c, w, w.beats);
          wc_valid[c] <= 1'b1;
          wc_id[c]    <= REQ_ID_W'(w.id);
        end

        // a slow controller keeps its ready low for a while after each request it takes
        if (wr_valid[c] && wr_ready[c] && (hold_max > 0))
          hold_left[c] = rand_range(hold_min, hold_max);
        if (hold_left[c] > 0) begin
          hold_left[c]--;
          wr_ready_q[c] <= 1'b0;
        end else begin
          wr_ready_q[c] <= chance(wr_ready_pct[c]);
        end
        wd_ready[c] <= chance(wd_ready_pct[c]);
      end
    end
  end

  // a request pending as its channel goes down stays valid and is taken first
  bit was_up [2] = '{1'b0, 1'b0};
  bit held [2] = '{1'b0, 1'b0};
  int first_cycle_takes = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        held[c] = 1'b0;
      end else if (was_up[c] && !ch_up[c]) begin
        held[c] = wr_valid[c];
      end else if (!ch_up[c]) begin
        if (held[c] && !wr_valid[c])
          fail($sformatf("request on channel %0d dropped during its reset", c));
      end else if (!was_up[c] && held[c]) begin
        if (!(wr_valid[c] && wr_ready[c]))
          fail($sformatf("pending request on channel %0d not taken in the first cycle after reset", c));
        else
          first_cycle_takes++;
        held[c] = 1'b0;
      end
      was_up[c] = rst_n && ch_up[c];
    end
  end

  task automatic channel_down(input int c, input int cycles);
    ch_up[c] <= 1'b0;
    step();
    lose_channel(c);
    repeat (cycles) step();
    ch_up[c] <= 1'b1;
  endtask

  // commit checker: bytes below cm_pos must be in the model's memory, headers in the table
  longint last_cm [NQL];
  longint last_cm_time [NQL];
  int     hdr_checked [NQL];
  int     commits = 0;

  int poisoned_bytes = 0;
  int poisoned_beside = 0;

  function automatic void check_bytes(input int q, input longint from, input longint upto);
    for (longint p = from; p < upto; p++) begin
      bit ok;
      int key;
      key = byte_key(q, p, ok);
      if (!ok) begin
        fail($sformatf("queue %0d position %0d has no segment", q, p));
        return;
      end
      if (!mem.exists(key)) begin
        fail($sformatf("queue %0d byte %0d committed but never written", q, p));
        return;
      end
      if (mem[key] != exp_stream[q][p]) begin
        fail($sformatf("queue %0d byte %0d is %h, expected %h", q, p, mem[key], exp_stream[q][p]));
        return;
      end
      if (exp_bad[q][p] && !mem_poison[key]) begin
        fail($sformatf("queue %0d byte %0d of a bad beat written with clean check bits", q, p));
        return;
      end

      // a clean byte is poisoned only beside a bad one in its 64-bit half
      if (!exp_bad[q][p] && mem_poison[key]) begin
        bit near;
        near = 1'b0;
        for (longint n = p & ~longint'(7); n <= (p | 7); n++)
          if ((n < exp_bad[q].size()) && exp_bad[q][n])
            near = 1'b1;
        if (!near) begin
          fail($sformatf("queue %0d clean byte %0d written with poisoned check bits", q, p));
          return;
        end
        poisoned_beside++;
      end
      if (exp_bad[q][p])
        poisoned_bytes++;
    end
  endfunction

  function automatic void check_headers(input int q, input longint upto);
    while ((hdr_checked[q] < hdr_pos[q].size()) && (hdr_pos[q][hdr_checked[q]] < upto)) begin
      longint h;
      int     k;
      int     first;
      h = hdr_pos[q][hdr_checked[q]];
      k = int'(h / 2048);
      first = (hdr_checked[q] == 0) || (hdr_pos[q][hdr_checked[q] - 1] / 2048 != k);
      if (first) begin
        if (!fh_table.exists(int'(chain[q][k])))
          fail($sformatf("queue %0d header at %0d committed before its first-header entry", q, h));
        else if (fh_table[int'(chain[q][k])] != int'(h % 2048))
          fail($sformatf("queue %0d segment %0d first header %0d, expected %0d", q, k,
                         fh_table[int'(chain[q][k])], h % 2048));
      end
      hdr_checked[q]++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && cm_valid) begin
      int     q;
      longint pos;
      q   = int'(cm_qid);
      pos = longint'(cm_pos);
      commits++;
      if (pos < last_cm[q])
        fail($sformatf("queue %0d commit went back from %0d to %0d", q, last_cm[q], pos));
      if (pos - last_cm[q] > 2048)
        fail($sformatf("queue %0d commit moved %0d bytes", q, pos - last_cm[q]));
      if (pos > accepted[q])
        fail($sformatf("queue %0d commit %0d beyond the %0d bytes accepted", q, pos, accepted[q]));
      else
        check_bytes(q, last_cm[q], pos);
      check_headers(q, pos);
      if (cm_frame) begin
        framed_commits++;
        if (!frame_ends[q].exists(pos))
          fail($sformatf("queue %0d commit at %0d marked as a frame end", q, pos));
      end
      last_cm[q]      = pos;
      last_cm_time[q] = $time;
      if ((q == cover_q) && (full_time < 0) && (pos >= full_target))
        full_time = $time;
    end

    // credit returns, only for committed beats
    if (rst_n && cr_valid) begin
      if ((cr_beats == 0) || (cr_beats > 32))
        fail($sformatf("credit of %0d beats", cr_beats));
      if (cr_total[cr_qid] + longint'(cr_beats) > last_cm[cr_qid] / 16)
        fail($sformatf("queue %0d credit for beats not yet committed", cr_qid));
      credit[cr_qid]   += 16 * longint'(cr_beats);
      cr_total[cr_qid] += longint'(cr_beats);
    end
  end

  // aligner bypass: the residue a beat merges with is the one its queue's previous beat left
  logic [127:0] ref_residue [NQL];
  int           bypass_hits = 0;
  int           merges = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_align.s3_valid) begin
      int q;
      q = int'(dut.u_align.s3_meta.qid);
      for (int i = 0; i < 16; i++)
        if (dut.u_align.s3_meta.keep[i] && (dut.u_align.residue_in[8 * i +: 8] !== ref_residue[q][8 * i +: 8]))
          fail($sformatf("queue %0d merged lane %0d with a stale residue (bypass %0d)", q, i,
                         dut.u_align.bypass_hit));
      ref_residue[q] = dut.u_align.residue_next;
      merges++;
      if (dut.u_align.bypass_hit && (dut.u_align.s3_meta.keep != '0))
        bypass_hits++;
    end
  end

  // The writer assumes the staging read data arrive exactly two cycles after the address.
  always @(posedge clk) begin
    if (rst_n && (dut.u_writer.stage_rvalid !== (dut.u_writer.p2_valid && !dut.u_writer.p2.from_residue)))
      fail("staging read data out of step with the writer's read pipeline");
    if (rst_n && dut.u_writer.g_data[0].push && !dut.u_writer.g_data[0].space)
      fail("channel 0 data FIFO overflow");
    if (rst_n && dut.u_writer.g_data[1].push && !dut.u_writer.g_data[1].space)
      fail("channel 1 data FIFO overflow");
    for (int c = 0; c < 2; c++)
      if (rst_n && wc_valid[c] && (dut.u_writer.slot[wc_id[c]][c] != tm_packer_pkg::SLOT_SENT))
        fail($sformatf("completion on channel %0d for queue %0d that has no request", c, wc_id[c]));
  end


  // express frames: the first frame of a queue with nothing left to write, ending on a beat
  // and inside one 512-byte block, so it has no residue and takes one burst, or two when the
  // round robin takes its first full beats before its end is staged
  // Output delays of the writer, in cycles as sampled here: wr_urgent shows a frame from
  // URGENT_FROM cycles after its eop reaches the writer (candidate register, urgent set and
  // output register), or from its first request on the port, to URGENT_TO cycles after the
  // completion of its last burst, and wr_wait is computed from the stamp WAIT_STAMP cycles
  // before it is seen. Between the two bursts of a split frame the first one is performed
  // and its slot is committed before the second can be picked, so the URGENT_GAP cycles after
  // that completion are not checked. The pick uses the oldest candidate of the previous
  // cycle, and a request shows on the port PICK_TO_REQ cycles after its pick.
  localparam int URGENT_FROM = 4;
  localparam int URGENT_TO   = 2;
  localparam int URGENT_GAP  = 12;
  localparam int WAIT_STAMP  = 1;
  localparam int PICK_TO_REQ = 3;
  localparam int MAX_EXPRESS = 256;

  bit               age_watch = 1'b0;
  logic [NQL-1:0]   backlog_set = '0;
  int               ex_count = 0;
  int               ex_q     [MAX_EXPRESS];
  int               ex_chan  [MAX_EXPRESS];
  longint           ex_sent  [MAX_EXPRESS];  // first beat taken
  longint           ex_hdr   [MAX_EXPRESS];  // header reaches the writer
  longint           ex_eop   [MAX_EXPRESS];
  longint           ex_end   [MAX_EXPRESS];  // stream position after the frame
  longint           ex_first [MAX_EXPRESS];  // first request on the port
  longint           ex_req   [MAX_EXPRESS];  // request of the frame's last beat
  longint           ex_done  [MAX_EXPRESS];
  longint           ex_part  [MAX_EXPRESS];  // completion of the first of two bursts
  int               split_frames = 0;
  logic [AGE_W-1:0] ex_since [MAX_EXPRESS];
  int               ex_open  [NQL];           // express frame of the queue, -1 for none
  logic [AGE_W-1:0] stamp_seen [longint];
  int               order_checked = 0;
  int               order_contested = 0;
  int               urgent_checked = 0;
  int               wait_checked = 0;
  int               calm_checked = 0;

  function automatic bit express_pending(input int f, input longint at);
    return (((ex_eop[f] >= 0) && (ex_eop[f] + URGENT_FROM <= at)) || ((ex_first[f] >= 0) && (ex_first[f] <= at)))
           && ((ex_done[f] < 0) || (at <= ex_done[f] + URGENT_TO));
  endfunction

  function automatic bit express_gap(input int f, input longint at);
    return (ex_part[f] >= 0) && (at > ex_part[f]) && (at <= ex_part[f] + URGENT_GAP);
  endfunction

  function automatic bit covers_end(input int f, input int c);
    bit ok;
    int key;
    int word;
    key  = byte_key(ex_q[f], ex_end[f] - 1, ok);
    word = (key >> 2) & ((1 << WADDR_W) - 1);
    return ok && ((key >> (WADDR_W + 2)) == c) && (word >= int'(wr_req[c].addr))
           && (word < int'(wr_req[c].addr) + 4 * int'(wr_req[c].beats));
  endfunction

  always @(posedge clk) begin
    stamp_seen[cycle] = stamp;
    if (stamp_seen.exists(cycle - 64))
      stamp_seen.delete(cycle - 64);

    if (rst_n && age_watch) begin
      // writer input and port events of the watched frames
      if (dut.u_writer.staged.valid && (ex_open[dut.u_writer.staged.qid] >= 0)) begin
        int f;
        f = ex_open[dut.u_writer.staged.qid];
        if (ex_hdr[f] < 0) begin
          ex_hdr[f]   = cycle;
          ex_since[f] = stamp;
        end
        if (dut.u_writer.staged.eop)
          ex_eop[f] = cycle;
      end
      for (int c = 0; c < 2; c++) begin
        if (wr_valid[c] && (ex_open[wr_req[c].id] >= 0)) begin
          int f;
          f = ex_open[wr_req[c].id];
          if ((ex_req[f] < 0) && (ex_hdr[f] >= 0) && covers_end(f, c))
            ex_req[f] = cycle;
          if ((ex_first[f] < 0) && (ex_hdr[f] >= 0)) begin
            ex_first[f] = cycle;
            if (ex_req[f] < 0)
              split_frames++;
            if (ex_chan[f] != c)
              fail($sformatf("express burst of queue %0d on channel %0d, expected %0d", ex_q[f], c, ex_chan[f]));

            // (a) no older first burst of this channel was waiting at the pick
            begin
              bit contested;
              contested = 1'b0;
              for (int g = 0; g < ex_count; g++)
                if ((g != f) && (ex_chan[g] == c) && (ex_first[g] < 0) && (ex_eop[g] >= 0)
                    && (ex_eop[g] + 2 + 1 <= cycle - PICK_TO_REQ))
                  contested = 1'b1;
              if (contested)
                order_contested++;
            end
            for (int g = 0; g < ex_count; g++)
              if ((g != f) && (ex_chan[g] == c) && (ex_first[g] < 0) && (ex_eop[g] >= 0)
                  && (ex_eop[g] + 2 + 1 <= cycle - PICK_TO_REQ) && (ex_hdr[g] < ex_hdr[f])
                  && (ex_since[g] != ex_since[f]))
                fail($sformatf("queue %0d picked on channel %0d, older first burst of queue %0d waiting (stamps %0d and %0d)",
                               ex_q[f], c, ex_q[g], ex_since[f], ex_since[g]));
            order_checked++;
          end
        end
        if (wc_valid[c] && (ex_open[wc_id[c]] >= 0)) begin
          int f;
          f = ex_open[wc_id[c]];
          if ((ex_req[f] >= 0) && (ex_done[f] < 0))
            ex_done[f] = cycle;
          else if ((ex_first[f] >= 0) && (ex_req[f] < 0))
            ex_part[f] = cycle;
        end
      end

      // (b) urgent while an express burst waits or is not performed, with its oldest wait
      // (c) never for backlogged queues alone
      for (int c = 0; c < 2; c++) begin
        bit               any;
        bit               steady;
        logic [AGE_W-1:0] oldest;
        any    = 1'b0;
        steady = 1'b1;
        oldest = '0;
        for (int f = 0; f < ex_count; f++)
          if ((ex_chan[f] == c) && express_gap(f, cycle))
            steady = 1'b0;
        for (int f = 0; f < ex_count; f++)
          if ((ex_chan[f] == c) && express_pending(f, cycle)) begin
            any = 1'b1;
            if (AGE_W'(stamp_seen[cycle - WAIT_STAMP] - ex_since[f]) > oldest)
              oldest = AGE_W'(stamp_seen[cycle - WAIT_STAMP] - ex_since[f]);
          end
        if (!steady) begin
        end else if (any) begin
          urgent_checked++;
          if (!wr_urgent[c])
            fail($sformatf("wr_urgent[%0d] low while an express burst waits", c));
          else if (wr_wait[c] != oldest)
            fail($sformatf("wr_wait[%0d] is %0d, oldest express wait %0d", c, wr_wait[c], oldest));
          else
            wait_checked++;
        end else begin
          if (wr_urgent[c])
            fail($sformatf("wr_urgent[%0d] high with only backlogged queues (writer's set %h)", c,
                           dut.u_writer.urgent_set[c]));
          else if (wr_valid[c])
            calm_checked++;
        end
      end

      // the backlogged queues must stay backlogged, else they turn express themselves
      for (int q = 0; q < NQL; q++)
        if (backlog_set[q] && (dut.u_writer.fresh[q] || dut.u_writer.aged_residue[q]))
          fail($sformatf("backlogged queue %0d became express, not an overload", q));
    end
  end

  int flushes = 0;

  always @(posedge clk) begin
    if ($test$plusargs("debug") && rst_n) begin
      if (in_valid && in_ready) $display("%0t IN q%0d sop%0d eop%0d lo%0d hi%0d d=%h", $time, in_qid, in_beat.sop, in_beat.eop, in_beat.lo, in_beat.hi, in_beat.data);
      if (al_rsp_valid) $display("%0t ALRSP q%0d ptr %0d", $time, al_rsp_qid, al_rsp_ptr);
      if (fh_valid && fh_ready) $display("%0t FH ptr %0d off %0d", $time, fh_ptr, fh_offset);
      for (int c = 0; c < 2; c++) begin
        if (wr_valid[c] && wr_ready[c]) $display("%0t WR%0d addr %h beats %0d id %0d", $time, c, wr_req[c].addr, wr_req[c].beats, wr_req[c].id);
        if (wd_valid[c] && wd_ready[c]) $display("%0t WD%0d %h mask %h", $time, c, wd_data[c].data, wd_mask[c]);
        if (wc_valid[c]) $display("%0t WC%0d id %0d", $time, c, wc_id[c]);
      end
      if (cm_valid) $display("%0t CM q%0d pos %0d", $time, cm_qid, cm_pos);
      if (dut.u_align.stage_we) $display("%0t STAGE %h %h", $time, dut.u_align.stage_waddr, dut.u_align.stage_wdata.data);
    end
  end

  always @(posedge clk)
    if (rst_n && ev_flush)
      flushes++;

  // register bus
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rb_req <= '{valid: 1'b1, we: we, addr: addr, wdata: wdata};
    step();
    rb_req <= '0;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!rb_rsp.ack && (waited < 40));
    if (!rb_rsp.ack)
      fail($sformatf("no acknowledge for register %h", addr));
    rdata = rb_rsp.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] r;
    reg_access(1'b0, addr, '0, r);
    if (r !== value)
      fail($sformatf("%s reads %h, expected %h", what, r, value));
  endtask

  always @(posedge clk)
    if (!rb_req.valid && !rb_rsp.ack && (rb_rsp.rdata != '0))
      fail("register response data without acknowledge");

  // reset and model state
  task automatic reset_all();
    abort_drive = 1'b0;
    rst_n      <= 1'b0;
    in_valid   <= 1'b0;
    in_beat    <= '0;
    in_qid     <= '0;
    desc_ready <= 1'b0;
    ch_up      <= 2'b11;
    rb_req     <= '0;
    mem_ctl    <= '{sel: 8'hFF, default: 1'b0};
    for (int q = 0; q < NQL; q++) begin
      exp_stream[q].delete();
      exp_bad[q].delete();
      frame_ends[q].delete();
      hdr_pos[q].delete();
      chain[q].delete();
      accepted[q]    = 0;
      credit[q]      = 2048;
      cr_total[q]    = 0;
      last_cm[q]     = 0;
      last_cm_time[q] = 0;
      hdr_checked[q] = 0;
      ref_residue[q] = '0;
    end
    al_due.delete();
    al_due_q.delete();
    al_outstanding = 0;
    fh_table.delete();
    seg_owner.delete();
    mem.delete();
    repeat (5) step();

    // nothing is accepted during reset, and the first frame starts in the first cycle after it
    in_valid <= 1'b1;
    in_beat  <= '{sop: 1'b1, hi: 4'd3, default: '0};
    repeat (3) begin
      step();
      if (in_ready)
        fail("in_ready during reset");
    end
    rst_n <= 1'b1;
    fork
      begin
        repeat (20) step();
        desc_ready <= 1'b1;
      end
    join_none
    send_frame(rand_range(0, NQL - 1), MIN_FRAME, 1'b0);
  endtask

  // wait until every accepted byte is committed
  task automatic drain(input int limit);
    int  waited;
    bit  done;
    waited = 0;
    do begin
      step();
      waited++;
      done = 1'b1;
      for (int q = 0; q < NQL; q++)
        if (last_cm[q] != accepted[q])
          done = 1'b0;
    end while (!done && (waited < limit));
    if (!done)
      for (int q = 0; q < NQL; q++)
        if (last_cm[q] != accepted[q])
          fail($sformatf("queue %0d committed %0d of %0d bytes after draining", q, last_cm[q], accepted[q]));
  endtask

  // whole streams again, credits and the per-queue registers
  task automatic final_checks();
    for (int q = 0; q < NQL; q++) begin
      check_bytes(q, 0, last_cm[q]);
      if (cr_total[q] != accepted[q] / 16)
        fail($sformatf("queue %0d returned %0d credit beats for %0d bytes", q, cr_total[q], accepted[q]));
      if (credit[q] != 2048 - (accepted[q] % 16))
        fail($sformatf("queue %0d credit %0d at rest", q, credit[q]));
      reg_expect(12'h100 + 12'(16 * q), 32'(accepted[q]), $sformatf("queue %0d write position", q));
      reg_expect(12'h104 + 12'(16 * q), 32'(last_cm[q]), $sformatf("queue %0d commit position", q));
      reg_expect(12'h108 + 12'(16 * q), 32'(accepted[q] % 16), $sformatf("queue %0d ring level", q));
    end
  endtask

  task automatic defaults();
    n_frames     = 1500;
    stall_pct    = 20;
    single_pct   = 2;
    err_pct      = 2;
    max_len      = MAX_FRAME;
    wr_ready_pct = '{80, 60};
    wd_ready_pct = '{80, 70};
    delay_min    = '{2, 40};
    delay_max    = '{30, 400};
  endtask

  // tests
  task automatic run_random();
    fh_stalls = 1'b1;
    drive_random(n_frames, '1);
    drain(200000);
    final_checks();
  endtask

  // two queues, short frames, no stalls: back-to-back beats of one queue
  task automatic run_back_to_back();
    stall_pct = 0;
    max_len   = 200;
    drive_random(n_frames, 16'h0081);
    drain(200000);
    final_checks();
    if (bypass_hits < 100)
      fail($sformatf("bypass taken only %0d times", bypass_hits));
  endtask

  task automatic run_channel_down();
    fork
      drive_random(n_frames, '1);
      begin
        repeat (3000) step();
        channel_down(0, 300);
        repeat (2500) step();
        channel_down(1, 50);
        repeat (1500) step();
        channel_down(0, 1);
        repeat (2000) step();
        channel_down(1, 2);
        // resets that hit a request waiting for its ready
        for (int i = 0; i < 24; i++) begin
          int waited;
          repeat (rand_range(100, 400)) step();
          waited = 0;
          while (!wr_valid[i % 2] && (waited < 2000)) begin
            step();
            waited++;
          end
          channel_down(i % 2, rand_range(1, 20));
        end
      end
    join
    drain(200000);
    final_checks();
    $display("%0d pending requests taken in the first cycle after a channel reset", first_cycle_takes);
    if (first_cycle_takes == 0)
      fail("no request was pending at a channel reset");
  endtask

  // queues 1 to 15 backlogged against slow channels, one frame to queue 0 leaves a residue
  task automatic run_aged();
    longint limit;
    longint flush_wait;
    longint bound;
    longint start;
    longint waited;
    int     backlogged;
    int     frame_len [2] = '{1099, 300};
    logic [31:0] r;

    reg_access(1'b0, 12'h000, '0, r);
    limit        = longint'(r);
    reg_access(1'b0, 12'h004, '0, r);
    flush_wait   = longint'(r);
    stall_pct    = 0;
    wd_ready_pct = '{25, 25};
    wr_ready_pct = '{50, 50};
    delay_min    = '{100, 100};
    delay_max    = '{300, 300};
    keep_going   = 1'b1;
    pause_drive = 1'b0;
    fork
      while (keep_going) begin
        if (pause_drive) begin
          step();
        end else begin
          driver_busy = 1'b1;
          drive_random(1, 16'hFFFE);
          driver_busy = 1'b0;
        end
      end
      // A long frame's residue ages at the flush time once its queue is idle, and a short
      // frame's residue at the flush limit.
      begin
      for (int f = 0; f < 2; f++) begin
        bit long_one;
        long_one = frame_len[f] + 4 >= tm_packer_pkg::LONG_FRAME;
        repeat (4000) step();
        pause_drive = 1'b1;
        while (driver_busy)
          step();
        send_frame(0, frame_len[f], 1'b0);
        pause_drive = 1'b0;
        cover_q     = 0;
        cover_pos   = accepted[0] - 1;
        cover_time  = -1;
        full_target = accepted[0] - accepted[0] % 16;
        full_time   = -1;
        waited    = 0;
        while ((cover_time < 0) && (waited < 20 * limit)) begin
          step();
          waited++;
        end
        backlogged = 0;
        for (int q = 1; q < NQL; q++)
          if (accepted[q] - last_cm[q] >= 1024)
            backlogged++;

        // The frame's full beats keep the idle queue's priority over three blocks. After
        // the frame's end they wait at most for the engine's current burst and two writes of
        // their own in sequence on one channel (a round-robin write may have taken part of a
        // block before it filled), each 32 beats at 25% data ready and the model's longest
        // completion of 300 cycles.
        if (full_time < 0)
          fail("full beats of the idle queue's frame not committed");
        else if ((full_time - eop_time[0]) / 20 > 32 * 4 + 2 * (32 * 4 + 300) + 60)
          fail($sformatf("full beats of the idle queue's frame committed %0d cycles after it",
                         (full_time - eop_time[0]) / 20));

        // The residue waits for its age and for that write, as the queue has one write per
        // channel. From then on it waits for the scan of 16 queues, the pipeline and the
        // engine's current burst.
        start = eop_time[0] + 20 * (long_one ? flush_wait : limit);
        if (full_time > start)
          start = full_time;
        bound = 16 + 20 + 32 * 4 + 40;
        if (cover_time < 0)
          fail($sformatf("residue of the idle queue's %0d-byte frame never written under backlog", frame_len[f]));
        else if ((cover_time - start) / 20 > bound)
          fail($sformatf("residue of the %0d-byte frame written %0d cycles after its age, bound %0d",
                         frame_len[f], (cover_time - start) / 20, bound));
        else if (!long_one && (cover_time < eop_time[0] + 20 * (limit - 16)))
          fail($sformatf("residue of the short frame written %0d cycles after it, before the limit",
                         (cover_time - eop_time[0]) / 20));
        else
          $display("idle queue, %0d bytes: full beats committed %0d cycles after the frame, residue written %0d cycles after it (%0d after its age, bound %0d), %0d queues backlogged",
                   frame_len[f], (full_time - eop_time[0]) / 20, (cover_time - eop_time[0]) / 20,
                   (cover_time - start) / 20, bound, backlogged);
        if (backlogged < 10)
          fail($sformatf("only %0d queues backlogged, not an overload", backlogged));
      end
      keep_going = 1'b0;
      end
    join
    wd_ready_pct = '{90, 90};
    delay_min    = '{2, 2};
    delay_max    = '{20, 20};
    drain(400000);
    final_checks();
  endtask


  // Idle queues get first frames at different times while the others are backlogged and the
  // controller holds its ready low for long stretches.
  task automatic run_age_order();
    logic [31:0]    r;
    int             idle_q [$];
    logic [NQL-1:0] busy_mask;
    int             rounds;

    reg_access(1'b1, 12'h000, 32'hFFFF, r);
    stall_pct    = 0;
    err_pct      = 0;
    single_pct   = 0;
    wr_ready_pct = '{60, 60};
    wd_ready_pct = '{70, 70};
    delay_min    = '{20, 20};
    delay_max    = '{60, 60};
    hold_min     = 150;
    hold_max     = 400;
    for (int q = 0; q < NQL; q++)
      ex_open[q] = -1;

    // eight queues of a beat-aligned position stay idle
    for (int q = NQL - 1; q >= 0; q--)
      if ((accepted[q] % 16 == 0) && (idle_q.size() < 8))
        idle_q.push_back(q);
    busy_mask = '1;
    foreach (idle_q[i])
      busy_mask[idle_q[i]] = 1'b0;
    $display("idle queues %p, backlogged mask %h", idle_q, busy_mask);

    keep_going  = 1'b1;
    pause_drive = 1'b0;
    rounds      = 10;
    fork
      while (keep_going) begin
        if (pause_drive) begin
          step();
        end else begin
          driver_busy = 1'b1;
          drive_random(1, busy_mask);
          driver_busy = 1'b0;
        end
      end
      begin
        // The backlogged queues' own first frames are performed, and the urgent flags have
        // followed, before the watch starts.
        begin
          int waited;
          int settled;
          waited  = 0;
          settled = 0;
          do begin
            bit ready;
            step();
            waited++;
            ready = waited >= 4000;
            for (int q = 0; q < NQL; q++)
              if (busy_mask[q] && ((accepted[q] - last_cm[q] < 1024) || dut.u_writer.fresh[q]
                                   || dut.u_writer.aged_residue[q] || (dut.u_writer.urgent_sent[q] != '0)))
                ready = 1'b0;
            settled = ready ? settled + 1 : 0;
          end while ((settled < 8) && (waited < 60000));
          if (settled < 8)
            fail("backlogged queues not settled before the idle frames");
        end
        backlog_set = busy_mask;
        age_watch   = 1'b1;
        for (int round = 0; round < rounds; round++) begin
          int waited;
          idle_q.shuffle();
          foreach (idle_q[i]) begin
            int     q;
            int     room;
            int     total;
            int     f;
            q     = idle_q[i];
            room  = 512 - int'(accepted[q] % 512);
            total = 16 * rand_range(5, 25);
            if (total > room)
              total = room;
            if (room - total < 80)
              total = room;
            repeat (rand_range(20, 70)) step();
            pause_drive = 1'b1;
            while (driver_busy)
              step();
            f = ex_count++;
            ex_q[f]     = q;
            ex_chan[f]  = int'((accepted[q] >> 9) & 1);
            ex_sent[f]  = cycle;
            ex_hdr[f]   = -1;
            ex_eop[f]   = -1;
            ex_first[f] = -1;
            ex_req[f]   = -1;
            ex_done[f]  = -1;
            ex_part[f]  = -1;
            ex_end[f]   = accepted[q] + total;
            ex_open[q]  = f;
            send_frame(q, total - 4, 1'b0);
            pause_drive = 1'b0;
          end

          // every idle frame committed before the queues are idle again
          waited = 0;
          do begin
            step();
            waited++;
          end while ((waited < 40000) && (idle_q.size() != 0)
                     && (idle_q.sum() with (int'(last_cm[item] != accepted[item])) != 0));
          foreach (idle_q[i])
            if (last_cm[idle_q[i]] != accepted[idle_q[i]])
              fail($sformatf("idle queue %0d frame not committed in round %0d", idle_q[i], round));
          foreach (idle_q[i])
            ex_open[idle_q[i]] = -1;
          repeat (5) step();
        end
        age_watch  = 1'b0;
        keep_going = 1'b0;
      end
    join
    hold_max     = 0;
    wd_ready_pct = '{90, 90};
    delay_min    = '{2, 2};
    delay_max    = '{20, 20};
    drain(400000);
    final_checks();

    if ($test$plusargs("age_table"))
      for (int f = 0; f < ex_count; f++)
        $display("express %0d: queue %0d channel %0d sent %0d header %0d eop %0d first %0d part %0d request %0d done %0d since %0d",
                 f, ex_q[f], ex_chan[f], ex_sent[f], ex_hdr[f], ex_eop[f], ex_first[f], ex_part[f], ex_req[f],
                 ex_done[f], ex_since[f]);
    $display("%0d express frames (%0d in two bursts): %0d picks checked for order (%0d with other first bursts waiting), %0d cycles urgent (%0d with the oldest wait), %0d cycles of backlog requests not urgent",
             ex_count, split_frames, order_checked, order_contested, urgent_checked, wait_checked, calm_checked);
    if ((order_checked < 60) || (order_contested < 20) || (wait_checked < 5000) || (calm_checked < 5000))
      fail("too few express frames or backlog cycles checked");
  endtask

  // single frames on an idle buffer: the residue goes out after the flush time
  task automatic run_idle_flush();
    logic [31:0] r;
    longint      flush_time;
    reg_access(1'b0, 12'h004, '0, r);
    flush_time = longint'(r);
    delay_max  = '{30, 30};
    delay_min  = '{2, 2};
    for (int i = 0; i < 40; i++) begin
      int     q;
      int     len;
      longint t0;
      q   = rand_range(0, NQL - 1);
      len = rand_range(MIN_FRAME, MAX_FRAME);
      send_frame(q, len, 1'b0);
      t0 = $time;
      while (last_cm[q] != accepted[q]) begin
        step();
        if (($time - t0) / 20 > flush_time + 16 + 40 + 2 * 30 + 64) begin
          fail($sformatf("frame %0d of queue %0d not committed %0d cycles after its end", i, q, ($time - t0) / 20));
          break;
        end
      end
      repeat (rand_range(0, 200)) step();
    end
    if (flushes == 0)
      fail("no early flush seen");
    drain(20000);
    final_checks();
  endtask

  // registers, input error counts and staging memory injection
  task automatic run_regs();
    logic [31:0] r;
    reg_expect(12'h000, 32'd400, "flush limit reset value");
    reg_expect(12'h004, 32'd50, "flush time reset value");
    reg_expect(12'h008, 32'd0, "error counts reset value");
    reg_access(1'b1, 12'h000, 32'h1234_0321, r);
    reg_expect(12'h000, 32'h0000_0321, "flush limit");
    reg_access(1'b1, 12'h004, 32'h0000_0041, r);
    reg_expect(12'h004, 32'h0000_0041, "flush time");
    reg_expect(12'h00C, 32'd0, "unused register");
    reg_expect(12'hFFC, 32'd0, "unused register");

    single_pct = 10;
    for (int i = 0; i < 30; i++)
      send_frame(rand_range(0, NQL - 1), rand_range(MIN_FRAME, 400), i % 10 == 3, i % 10 == 6);
    single_pct = 0;
    drain(50000);
    reg_expect(12'h008, {16'(doubles_injected + errs_injected), 16'(singles_injected)}, "error counts");
    reg_access(1'b1, 12'h008, '0, r);
    reg_expect(12'h008, 32'd0, "error counts after clear");

    // one flipped bit in the staging memory is corrected on its way to the channel
    mem_ctl <= '{sel: MEM_PK_STAGE0 + 8'(SIDE), inj_single: 1'b1, default: 1'b0};
    step();
    mem_ctl <= '{sel: MEM_PK_STAGE0 + 8'(SIDE), default: 1'b0};
    send_frame(3, 300, 1'b0);
    drain(50000);
    if (mem_stat.sbe_count != 16'd1)
      fail($sformatf("staging memory counted %0d corrected errors, expected 1", mem_stat.sbe_count));
    mem_ctl <= '{sel: 8'hFF, default: 1'b0};
    final_checks();
    if (doubles_injected == 0 || singles_injected == 0)
      fail("no input errors injected");
  endtask

  // core reset in mid-traffic, then a clean start
  task automatic run_reset();
    fork
      drive_random(n_frames, '1);
      begin
        repeat (6000) step();
        abort_drive = 1'b1;
      end
    join
    reset_all();
    drive_random(n_frames / 2, '1);
    drain(200000);
    final_checks();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    defaults();
    if ($value$plusargs("frames=%d", n_frames)) begin
    end

    reset_all();
    case (test)
      "random":       run_random();
      "back_to_back": run_back_to_back();
      "channel_down": run_channel_down();
      "aged":         run_aged();
      "age_order":    run_age_order();
      "idle_flush":   run_idle_flush();
      "regs":         run_regs();
      "reset":        run_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    $display("test %s side %0d seed %0d: %0d frames, %0d commits, %0d merges (%0d through the bypass), %0d flushes",
             test, SIDE, seed, frames_sent, commits, merges, bypass_hits, flushes);
    $display("%0d beats marked bad, %0d double errors, %0d bad bytes committed poisoned, %0d clean bytes poisoned beside them",
             errs_injected, doubles_injected, poisoned_bytes, poisoned_beside);
    if (commits == 0)
      fail("nothing committed");
    if (framed_commits == 0)
      fail("no commit marked as a frame end");
    if ((errs_injected + doubles_injected > 0) && (poisoned_bytes == 0))
      fail("no poisoned byte committed");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(100ms);
    fail("time-out");
    $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
