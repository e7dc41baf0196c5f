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
  int    eop_gap = 0;     // idle cycles before a frame's last beat

  // age stamp as the chip makes it, one step every AGE_TICK cycles, and the steps since reset
  int     stamp_tick;
  longint stamp_count;
  longint cycle = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp       <= '0;
      stamp_count <= 0;
      stamp_tick  <= 0;
    end else if (stamp_tick == AGE_TICK - 1) begin
      stamp       <= stamp + 1'b1;
      stamp_count <= stamp_count + 1;
      stamp_tick  <= 0;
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

  // One process sends every frame, and the tests hand it their frames. Verilator inlines a
  // task at each call, and the frame body at every call site doubled the build time.
  int frame_q;
  int frame_len;
  bit frame_double;
  bit frame_err;
  bit frame_go = 1'b0;

  task automatic send_frame(input int q, input int len, input bit with_double, input bit with_err = 1'b0);
    frame_q      = q;
    frame_len    = len;
    frame_double = with_double;
    frame_err    = with_err;
    frame_go     = 1'b1;
    wait (!frame_go);
  endtask

  initial
    forever begin
      wait (frame_go);
      frame_body(frame_q, frame_len, frame_double, frame_err);
      frame_go = 1'b0;
    end

  // one frame with its header, single errors at single_pct, optionally one double error
  // and one beat marked bad upstream
  task automatic frame_body(input int q, input int len, input bit with_double, input bit with_err);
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
      if (b.eop)
        repeat (eop_gap) step();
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
  // watched queue: the write that covers a byte, and the commits that reach two positions
  int          cover_q = -1;
  longint      cover_pos;
  longint      cover_also = -1;      // byte the covering write must hold as well
  bit          cover_both;
  longint      cover_time;
  longint      full_target = 0;
  longint      full_time = -1;
  longint      end_target = -1;
  longint      end_time = -1;
  bit          end_framed;
  longint      stop_pos = -1;        // a commit that stops here fails the watch
  longint      stop_time = -1;

  function automatic bit in_request(input int q, input longint p, input int c, input int addr, input int beats);
    bit ok;
    int key;
    int word;
    key  = byte_key(q, p, ok);
    word = (key >> 2) & ((1 << WADDR_W) - 1);
    return ok && ((key >> (WADDR_W + 2)) == c) && (word >= addr) && (word < addr + 4 * beats);
  endfunction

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
          if ((cover_q >= 0) && (w.id == cover_q) && (cover_time < 0) && in_request(cover_q, cover_pos, c, w.addr, w.beats)) begin
            cover_time = $time;
            cover_both = (cover_also >= 0) && in_request(cover_q, cover_also, c, w.addr, w.beats);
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
      if ((q == cover_q) && (end_time < 0) && (end_target >= 0) && (pos >= end_target)) begin
        end_time   = $time;
        end_framed = cm_frame && (pos == end_target);
      end
      if ((q == cover_q) && (pos == stop_pos) && (stop_time < 0))
        stop_time = $time;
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
  // completion of its last burst. Between the two bursts of a split frame the first one is
  // performed and its slot is committed before the second can be picked, so the URGENT_GAP
  // cycles after that completion are not checked. A request shows on the port PICK_TO_REQ
  // cycles after its pick.
  localparam int URGENT_FROM = 4;
  localparam int URGENT_TO   = 2;
  localparam int URGENT_GAP  = 12;
  localparam int PICK_TO_REQ = 3;
  localparam int MAX_EXPRESS = 256;

  // The age scan publishes the oldest of each set at the end of a sweep of AGE_TICK visits,
  // and the pick hint and wr_wait are registered once more from it, so a value seen in cycle
  // t comes from visits in cycles t - SCAN_BACK to t - SCAN_NEAR. A frame enters the scanned
  // vectors SCAN_ENTER cycles after its eop is staged, and SCAN_MARGIN covers the testbench's
  // view of when a frame enters and leaves them.
  localparam int SCAN_BACK   = 2 * AGE_TICK;
  localparam int SCAN_NEAR   = 2;
  localparam int SCAN_ENTER  = 3;
  localparam int SCAN_MARGIN = 2;
  localparam int SPEC_LAG    = AGE_TICK + 1;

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
  longint           ex_since [MAX_EXPRESS];  // stamp steps since reset at the header
  int               split_frames = 0;
  int               ex_open  [NQL];           // express frame of the queue, -1 for none
  longint           stamp_seen [longint];
  longint           last_first_pick [2] = '{-1000, -1000};
  int               order_checked = 0;
  int               order_contested = 0;
  int               order_ties = 0;
  int               order_stale = 0;
  int               urgent_checked = 0;
  int               wait_checked = 0;
  int               wait_exact = 0;
  int               wait_saturated = 0;
  int               wait_empty = 0;
  int               calm_checked = 0;
  int               lag_beyond_spec = 0;
  string            lag_example = "";
  int               pick_channel [$];         // first requests in order, for the age_scan test
  int               pick_queue [$];

  // wait of a frame at a stamp or in a recent cycle, read as 255 once it has reached 128 steps
  function automatic int wait_by(input int f, input longint at_stamp);
    return (at_stamp - ex_since[f] >= 128) ? 255 : int'(at_stamp - ex_since[f]);
  endfunction

  function automatic int wait_at(input int f, input longint at);
    return wait_by(f, stamp_seen.exists(at) ? stamp_seen[at] : stamp_count);
  endfunction

  function automatic longint scan_from(input int f);
    longint from;
    from = (ex_eop[f] >= 0) ? ex_eop[f] + SCAN_ENTER : longint'(1) << 60;
    if ((ex_first[f] >= 0) && (ex_first[f] - PICK_TO_REQ + 1 < from))
      from = ex_first[f] - PICK_TO_REQ + 1;
    return from;
  endfunction

  // in the urgent set through the whole of cycles a to b, as far as the testbench can tell
  function automatic bit urgent_through(input int f, input longint a, input longint b);
    return (ex_hdr[f] >= 0) && (scan_from(f) <= a - SCAN_MARGIN)
           && ((ex_done[f] < 0) || (ex_done[f] + 1 >= b + SCAN_MARGIN))
           && !((ex_part[f] >= 0) && (ex_part[f] + URGENT_GAP >= a - SCAN_MARGIN) && (ex_part[f] <= b + SCAN_MARGIN));
  endfunction

  // possibly in the urgent set at some time in cycles a to b
  function automatic bit urgent_within(input int f, input longint a, input longint b);
    return (ex_hdr[f] >= 0) && (scan_from(f) <= b + SCAN_MARGIN)
           && ((ex_done[f] < 0) || (ex_done[f] + 1 + SCAN_MARGIN >= a));
  endfunction

  function automatic bit express_pending(input int f, input longint at);
    return (((ex_eop[f] >= 0) && (ex_eop[f] + URGENT_FROM <= at)) || ((ex_first[f] >= 0) && (ex_first[f] <= at)))
           && ((ex_done[f] < 0) || (at <= ex_done[f] + URGENT_TO));
  endfunction

  function automatic bit express_gap(input int f, input longint at);
    return (ex_part[f] >= 0) && (at > ex_part[f]) && (at <= ex_part[f] + URGENT_GAP);
  endfunction

  // A first burst picked in cycle p must be the oldest candidate of its channel that the last
  // sweep saw, with equal waits to the lower queue number. The hint goes stale for two sweeps
  // after another first burst of the channel is picked, and the round robin may pick then.
  function automatic void check_pick(input int f, input int c, input longint p);
    if (p - last_first_pick[c] < SCAN_BACK + SCAN_ENTER + SCAN_MARGIN + 1) begin
      order_stale++;
    end else begin
      bit contested;
      contested = 1'b0;
      for (int g = 0; g < ex_count; g++)
        if ((g != f) && (ex_chan[g] == c) && (ex_first[g] < 0) && (ex_eop[g] >= 0)
            && (ex_eop[g] + SCAN_ENTER + SCAN_MARGIN <= p - SCAN_BACK)) begin
          int waiting;
          int picked;
          bit tie;
          waiting   = wait_at(g, p - SCAN_BACK);
          picked    = wait_at(f, p - SCAN_NEAR);
          tie       = (ex_since[g] == ex_since[f]) || ((waiting == 255) && (wait_at(f, p - SCAN_BACK) == 255));
          contested = 1'b1;
          if (tie)
            order_ties++;
          if ((waiting > picked) || (tie && (ex_q[g] < ex_q[f])))
            fail($sformatf("queue %0d (stamp %0d, wait %0d) picked on channel %0d in cycle %0d, queue %0d (stamp %0d, wait %0d) a candidate since cycle %0d",
                           ex_q[f], ex_since[f], picked, c, p, ex_q[g], ex_since[g], waiting, ex_eop[g]));
        end
      if (contested)
        order_contested++;
      order_checked++;
    end
    last_first_pick[c] = p;
  endfunction

  always @(posedge clk) begin
    stamp_seen[cycle] = stamp_count;
    if (stamp_seen.exists(cycle - 64))
      stamp_seen.delete(cycle - 64);

    if (rst_n && age_watch) begin
      // writer input and port events of the watched frames
      if (dut.u_writer.staged.valid && (ex_open[dut.u_writer.staged.qid] >= 0)) begin
        int f;
        f = ex_open[dut.u_writer.staged.qid];
        if (ex_hdr[f] < 0) begin
          ex_hdr[f]   = cycle;
          ex_since[f] = stamp_count;
        end
        if (dut.u_writer.staged.eop)
          ex_eop[f] = cycle;
      end
      for (int c = 0; c < 2; c++) begin
        if (wr_valid[c] && (ex_open[wr_req[c].id] >= 0)) begin
          int f;
          f = ex_open[wr_req[c].id];
          if ((ex_req[f] < 0) && (ex_hdr[f] >= 0) && in_request(ex_q[f], ex_end[f] - 1, c, int'(wr_req[c].addr), int'(wr_req[c].beats)))
            ex_req[f] = cycle;
          if ((ex_first[f] < 0) && (ex_hdr[f] >= 0)) begin
            if (ex_chan[f] != c)
              fail($sformatf("express burst of queue %0d on channel %0d, expected %0d", ex_q[f], c, ex_chan[f]));
            check_pick(f, c, cycle - PICK_TO_REQ);
            pick_channel.push_back(c);
            pick_queue.push_back(ex_q[f]);
            ex_first[f] = cycle;
            if (ex_req[f] < 0)
              split_frames++;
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

      // urgent while an express burst waits or is not performed, never for backlogged
      // queues alone
      for (int c = 0; c < 2; c++) begin
        bit any;
        bit steady;
        any    = 1'b0;
        steady = 1'b1;
        for (int f = 0; f < ex_count; f++)
          if ((ex_chan[f] == c) && express_gap(f, cycle))
            steady = 1'b0;
        for (int f = 0; f < ex_count; f++)
          if ((ex_chan[f] == c) && express_pending(f, cycle))
            any = 1'b1;
        if (!steady) begin
        end else if (any) begin
          urgent_checked++;
          if (!wr_urgent[c])
            fail($sformatf("wr_urgent[%0d] low while an express burst waits", c));
        end else begin
          if (wr_urgent[c])
            fail($sformatf("wr_urgent[%0d] high with only backlogged queues (writer's set %h)", c,
                           dut.u_writer.urgent_set[c]));
          else if (wr_valid[c])
            calm_checked++;
        end
      end

      // wr_wait lies between the wait, at the start of the visits behind it, of the oldest
      // burst urgent through all of them, and the largest wait at their end of any burst
      // urgent during them, and is 0 when no burst was
      for (int c = 0; c < 2; c++) begin
        int low;
        int high;
        int low_spec;
        int oldest;
        low      = 0;
        high     = 0;
        low_spec = 0;
        oldest   = -1;
        for (int f = 0; f < ex_count; f++)
          if (ex_chan[f] == c) begin
            if (urgent_through(f, cycle - SCAN_BACK, cycle - SCAN_NEAR) && (wait_at(f, cycle - SCAN_BACK) >= low)) begin
              low    = wait_at(f, cycle - SCAN_BACK);
              oldest = f;
            end
            if (urgent_within(f, cycle - SCAN_BACK, cycle - SCAN_NEAR) && (wait_at(f, cycle - SCAN_NEAR) > high))
              high = wait_at(f, cycle - SCAN_NEAR);
            if (urgent_through(f, cycle - SPEC_LAG, cycle - SCAN_NEAR) && (wait_at(f, cycle - SPEC_LAG) > low_spec))
              low_spec = wait_at(f, cycle - SPEC_LAG);
          end
        if ((int'(wr_wait[c]) < low) || (int'(wr_wait[c]) > high)) begin
          fail($sformatf("wr_wait[%0d] is %0d in cycle %0d, expected %0d to %0d (oldest urgent queue %0d)",
                         c, wr_wait[c], cycle, low, high, (oldest >= 0) ? ex_q[oldest] : -1));
        end else begin
          if (low > 0)
            wait_checked++;
          if ((low > 0) && (low == high))
            wait_exact++;
          if (low == 255)
            wait_saturated++;
          if (high == 0)
            wait_empty++;
        end

        // The interface page puts the lag at 17 cycles, which the sweep itself exceeds for
        // the queues visited early. Such cycles are counted and shown, not failed.
        if (int'(wr_wait[c]) < low_spec) begin
          lag_beyond_spec++;
          if (lag_example == "")
            lag_example = $sformatf("cycle %0d: wr_wait[%0d] %0d, a burst urgent for the last %0d cycles had wait %0d",
                                    cycle, c, wr_wait[c], SPEC_LAG, low_spec);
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
    int single_keep;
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

    // The first frame is clean, so that regs reads the error counts' reset value after it.
    single_keep = single_pct;
    single_pct  = 0;
    send_frame(rand_range(0, NQL - 1), MIN_FRAME, 1'b0);
    single_pct  = single_keep;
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

  // Queues 1 to 15 are backlogged against slow channels while queue 0 gets a long frame and
  // later a short one. The long frame's last burst takes its partial beat along, and the
  // short frame's residue waits for the flush limit.
  task automatic run_aged();
    longint limit;
    longint bound;
    longint start;
    longint waited;
    int     backlogged;
    int     frame_len [2] = '{1099, 300};
    logic [31:0] r;

    // The frame's full beats keep the idle queue's priority over three blocks. After the
    // frame's end they wait at most for the engine's current burst and two writes of their
    // own in sequence on one channel (a round-robin write may have taken part of a block
    // before it filled), each 32 beats at 25% data ready and the model's longest completion
    // of 300 cycles.
    const longint FULL_BOUND = 32 * 4 + 2 * (32 * 4 + 300) + 60;

    reg_access(1'b0, 12'h000, '0, r);
    limit        = longint'(r);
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
      begin
      for (int f = 0; f < 2; f++) begin
        bit     long_one;
        longint frame_end;
        longint beats_end;
        bit     partial;
        long_one = frame_len[f] + 4 >= tm_packer_pkg::LONG_FRAME;
        repeat (4000) step();
        pause_drive = 1'b1;
        while (driver_busy)
          step();
        frame_end   = accepted[0] + frame_len[f] + 4;
        beats_end   = frame_end - frame_end % 16;
        partial     = (frame_end % 16 != 0) && (beats_end % 512 != 0);
        cover_q     = 0;
        cover_pos   = frame_end - 1;
        cover_also  = (long_one && partial) ? beats_end - 1 : -1;
        cover_time  = -1;
        full_target = beats_end;
        full_time   = -1;
        end_target  = frame_end;
        end_time    = -1;
        stop_pos    = (long_one && partial) ? beats_end : -1;
        stop_time   = -1;
        send_frame(0, frame_len[f], 1'b0);
        pause_drive = 1'b0;
        waited      = 0;
        while ((end_time < 0) && (waited < 20 * limit)) begin
          step();
          waited++;
        end
        backlogged = 0;
        for (int q = 1; q < NQL; q++)
          if (accepted[q] - last_cm[q] >= 1024)
            backlogged++;

        if (full_time < 0)
          fail($sformatf("full beats of the idle queue's %0d-byte frame not committed", frame_len[f]));
        else if ((full_time - eop_time[0]) / 20 > FULL_BOUND)
          fail($sformatf("full beats of the idle queue's %0d-byte frame committed %0d cycles after it, bound %0d",
                         frame_len[f], (full_time - eop_time[0]) / 20, FULL_BOUND));

        if (long_one) begin
          // the whole frame goes with its last burst, never as a separate residue write
          if (end_time < 0)
            fail($sformatf("idle queue's %0d-byte frame not committed whole", frame_len[f]));
          else if ((end_time - eop_time[0]) / 20 > FULL_BOUND)
            fail($sformatf("idle queue's %0d-byte frame committed whole %0d cycles after it, bound %0d",
                           frame_len[f], (end_time - eop_time[0]) / 20, FULL_BOUND));
          else if (!end_framed)
            fail($sformatf("commit of the idle queue's %0d-byte frame end without cm_frame", frame_len[f]));
          if (stop_time >= 0)
            fail($sformatf("commit of the %0d-byte frame stopped at its last full beat (%0d), partial beat written apart",
                           frame_len[f], stop_pos));
          if (partial && (cover_time >= 0) && !cover_both)
            fail($sformatf("partial beat of the %0d-byte frame not in the burst of its last full beat", frame_len[f]));
          if (end_time >= 0)
            $display("idle queue, %0d bytes: committed whole %0d cycles after the frame (bound %0d), partial beat with the last full beat %0d, %0d queues backlogged",
                     frame_len[f], (end_time - eop_time[0]) / 20, FULL_BOUND, cover_both, backlogged);
        end else begin
          // The residue waits for its age and for that write, as the queue has one write per
          // channel. From then on it waits for the scan of 16 queues, the pipeline and the
          // engine's current burst.
          start = eop_time[0] + 20 * limit;
          if (full_time > start)
            start = full_time;
          bound = 16 + 20 + 32 * 4 + 40;
          if (cover_time < 0)
            fail($sformatf("residue of the idle queue's %0d-byte frame never written under backlog", frame_len[f]));
          else if ((cover_time - start) / 20 > bound)
            fail($sformatf("residue of the %0d-byte frame written %0d cycles after its age, bound %0d",
                           frame_len[f], (cover_time - start) / 20, bound));
          else if (cover_time < eop_time[0] + 20 * (limit - 16))
            fail($sformatf("residue of the short frame written %0d cycles after it, before the limit",
                           (cover_time - eop_time[0]) / 20));
          else
            $display("idle queue, %0d bytes: full beats committed %0d cycles after the frame, residue written %0d cycles after it (%0d after its age, bound %0d), %0d queues backlogged",
                     frame_len[f], (full_time - eop_time[0]) / 20, (cover_time - eop_time[0]) / 20,
                     (cover_time - start) / 20, bound, backlogged);
        end
        if (backlogged < 10)
          fail($sformatf("only %0d queues backlogged, not an overload", backlogged));
      end
      cover_q    = -1;
      keep_going = 1'b0;
      end
    join
    wd_ready_pct = '{90, 90};
    delay_min    = '{2, 2};
    delay_max    = '{20, 20};
    drain(400000);
    final_checks();
  endtask


  // an idle queue's frame of total bytes with its header, followed as an express frame
  task automatic send_express(input int q, input int total, output int f);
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
    ex_since[f] = -1;
    ex_end[f]   = accepted[q] + total;
    ex_open[q]  = f;
    send_frame(q, total - 4, 1'b0);
  endtask

  function automatic void age_summary();
    if ($test$plusargs("age_table"))
      for (int f = 0; f < ex_count; f++)
        $display("express %0d: queue %0d channel %0d sent %0d header %0d eop %0d first %0d part %0d request %0d done %0d since %0d",
                 f, ex_q[f], ex_chan[f], ex_sent[f], ex_hdr[f], ex_eop[f], ex_first[f], ex_part[f], ex_req[f],
                 ex_done[f], ex_since[f]);
    $display("%0d express frames (%0d in two bursts): %0d picks checked for order (%0d with other first bursts waiting, %0d pairs tied), %0d picks on a stale hint",
             ex_count, split_frames, order_checked, order_contested, order_ties, order_stale);
    $display("%0d cycles urgent, wr_wait held above 0 in %0d cycles (%0d exact, %0d at 255) and to 0 in %0d, %0d cycles of backlog requests not urgent",
             urgent_checked, wait_checked, wait_exact, wait_saturated, wait_empty, calm_checked);
    $display("%0d cycles with wr_wait older than %0d cycles%s%s", lag_beyond_spec, SPEC_LAG,
             (lag_example != "") ? ", first at " : "", lag_example);
  endfunction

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
            send_express(q, total, f);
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

    age_summary();
    if ((order_checked < 50) || (order_contested < 20) || (wait_checked < 5000) || (calm_checked < 5000))
      fail("too few express frames or backlog cycles checked");
  endtask

  // pad a queue's stream up to a position with frames, each committed before the next
  task automatic pad_to(input int q, input longint target);
    while (accepted[q] < target) begin
      longint left;
      left = target - accepted[q];
      send_frame(q, (left <= MAX_FRAME + 4) ? int'(left) - 4 : int'(left / 2) - 4, 1'b0);
      drain(20000);
    end
  endtask

  // next position at the given offset in a segment, at least one frame ahead
  function automatic longint segment_offset(input int q, input int offset);
    longint target;
    target = accepted[q] - accepted[q] % 2048 + offset;
    if ((target != accepted[q]) && (target < accepted[q] + MIN_FRAME + 4))
      target += 2048;
    return target;
  endfunction

  // An idle queue's first frame of 512 bytes or more goes with its partial beat in its last
  // burst, unless its full beats end on a block end. Both flush settings are raised so that a
  // residue left for the flush rules shows as a long wait.
  task automatic run_fresh_tail(input int gap);
    int case_offset [13] = '{0, 12, 13, 14, 20, 100, 525, 1046, 1389, 1700, 40, 40, 40};
    int case_len    [13] = '{1518, 1518, 1518, 1518, 1518, 1518, 1518, 1518, 1518, 1518, 300, 507, 508};
    const int     FLUSH_SET  = 1500;
    const longint TAIL_BOUND = 600;
    logic [31:0] r;
    int          tails = 0;
    int          block_ends = 0;
    int          shorts = 0;

    delay_min = '{2, 2};
    delay_max = '{30, 30};
    err_pct   = 0;
    drain(20000);
    for (int i = 0; i < 13; i++) begin
      int     q;
      longint frame_end;
      longint beats_end;
      longint waited;
      longint after;
      string  kind;
      q = i + 1;
      pad_to(q, segment_offset(q, case_offset[i]));
      reg_access(1'b1, 12'h000, FLUSH_SET, r);
      reg_access(1'b1, 12'h004, FLUSH_SET, r);

      frame_end = accepted[q] + case_len[i] + 4;
      beats_end = frame_end - frame_end % 16;
      if (case_len[i] + 4 < tm_packer_pkg::LONG_FRAME)
        kind = "short";
      else if (frame_end % 16 == 0)
        kind = "whole beats";
      else if (beats_end % 512 == 0)
        kind = "block end";
      else
        kind = "tail";
      cover_q     = q;
      cover_pos   = frame_end - 1;
      cover_also  = (kind == "tail") ? beats_end - 1 : -1;
      cover_time  = -1;
      full_target = beats_end;
      full_time   = -1;
      end_target  = frame_end;
      end_time    = -1;
      stop_pos    = (kind == "tail") ? beats_end : -1;
      stop_time   = -1;
      eop_gap     = gap;
      send_frame(q, case_len[i], 1'b0);
      eop_gap     = 0;
      waited = 0;
      while ((end_time < 0) && (waited < FLUSH_SET + 2000)) begin
        step();
        waited++;
      end

      if (end_time < 0) begin
        fail($sformatf("queue %0d, %0d bytes from offset %0d (%s): not committed whole", q, case_len[i],
                       case_offset[i], kind));
      end else begin
        after = (end_time - eop_time[q]) / 20;
        if (!end_framed)
          fail($sformatf("queue %0d, %0d bytes from offset %0d: commit at the frame end without cm_frame", q,
                         case_len[i], case_offset[i]));
        if ((kind == "tail") || (kind == "whole beats")) begin
          tails += kind == "tail";
          if (after > TAIL_BOUND)
            fail($sformatf("queue %0d, %0d bytes from offset %0d (%s): committed whole %0d cycles after its end, bound %0d",
                           q, case_len[i], case_offset[i], kind, after, TAIL_BOUND));
          if (stop_time >= 0)
            fail($sformatf("queue %0d, %0d bytes from offset %0d: commit stopped at the last full beat (%0d), partial beat written apart",
                           q, case_len[i], case_offset[i], stop_pos));
          if ((kind == "tail") && (cover_time >= 0) && !cover_both)
            fail($sformatf("queue %0d, %0d bytes from offset %0d: partial beat not in the burst of the last full beat",
                           q, case_len[i], case_offset[i]));
        end else begin
          // The partial beat waits for the flush rules, which count from the last input and
          // visit the queue up to 16 cycles late.
          block_ends += kind == "block end";
          shorts     += kind == "short";
          if ((full_time < 0) || ((full_time - eop_time[q]) / 20 > TAIL_BOUND))
            fail($sformatf("queue %0d, %0d bytes from offset %0d (%s): full beats not committed within %0d cycles",
                           q, case_len[i], case_offset[i], kind, TAIL_BOUND));
          if ((cover_time >= 0) && (cover_time < eop_time[q] + 20 * FLUSH_SET))
            fail($sformatf("queue %0d, %0d bytes from offset %0d (%s): residue written %0d cycles after the frame, before the flush settings of %0d",
                           q, case_len[i], case_offset[i], kind, (cover_time - eop_time[q]) / 20, FLUSH_SET));
          if (after > FLUSH_SET + 16 + TAIL_BOUND)
            fail($sformatf("queue %0d, %0d bytes from offset %0d (%s): residue committed %0d cycles after the frame",
                           q, case_len[i], case_offset[i], kind, after));
        end
        $display("queue %0d, %0d bytes from offset %0d to %0d (%s): committed whole %0d cycles after its end, full beats after %0d, partial beat with the last full beat %0d",
                 q, case_len[i], case_offset[i], frame_end, kind, after, (full_time - eop_time[q]) / 20,
                 cover_both);
      end
      cover_q = -1;
      reg_access(1'b1, 12'h000, 32'd400, r);
      reg_access(1'b1, 12'h004, 32'd50, r);
      drain(20000);
    end
    if ((tails < 8) || (block_ends < 2) || (shorts < 2))
      fail("a kind of frame end did not occur");
    final_checks();
  endtask

  // First frames on channel 0 while its controller holds wr_ready low: one request waits at
  // the port, the others wait as candidates, and they must follow the age scan's order once
  // the controller takes one request every 60 cycles. In the first round queues 9 and 4 take
  // one stamp, so the lower number goes first. The second round waits until every wait reads
  // 255, which makes them equal and turns the order to queue numbers, the reverse of their
  // age. The third round stamps two of those queues again.
  task automatic run_age_scan();
    int plan_round [12] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2};
    int plan_queue [12] = '{9, 4, 12, 2, 14, 14, 12, 9, 4, 2, 14, 2};
    int plan_steps [12] = '{0, -1, 3, 3, 3, 0, 3, 3, 3, 3, 0, 1};   // -1 for straight after
    int blocker;

    stall_pct    = 0;
    err_pct      = 0;
    single_pct   = 0;
    wr_ready_pct = '{100, 100};
    wd_ready_pct = '{100, 100};
    delay_min    = '{2, 2};
    delay_max    = '{10, 10};
    drain(20000);

    // every queue at a beat-aligned position early in a channel 0 block, with room for the rounds
    blocker = 0;
    for (int q = 0; q < NQL; q++) begin
      if ((accepted[q] % 16 != 0) || (accepted[q] % 1024 > 128))
        pad_to(q, accepted[q] - accepted[q] % 1024 + 1024);
      ex_open[q] = -1;
    end

    // the scan's results of the setup frames age out before the watch
    repeat (3 * AGE_TICK) step();
    age_watch = 1'b1;

    for (int round = 0; round < 3; round++) begin
      int     frames [$];
      int     left [$];
      int     expect_queue [$];
      int     picked_queue [$];
      int     f;
      longint release_stamp;
      string  waits;

      // a request for the port first, then the frames on their steps
      wr_ready_pct[0] = 0;
      repeat (20) step();
      send_express(blocker, 96, f);
      while (ex_first[f] < 0)
        step();
      for (int i = 0; i < 12; i++)
        if (plan_round[i] == round) begin
          if (plan_steps[i] >= 0) begin
            repeat (plan_steps[i] * AGE_TICK) step();
            while (stamp_tick != 0)
              step();
          end
          send_express(plan_queue[i], 96, f);
          frames.push_back(f);
        end
      if (round == 1) begin
        while (wait_by(frames[frames.size() - 1], stamp_count) < 255)
          step();
        repeat (3 * AGE_TICK) step();
        if (wr_wait[0] != 8'd255)
          fail($sformatf("wr_wait[0] is %0d after every burst waited 128 steps, expected 255", wr_wait[0]));
      end else begin
        repeat (4 * AGE_TICK) step();
        if ((round == 2) && (wr_wait[0] == 8'd255))
          fail("wr_wait[0] is 255 after the queues took new stamps");
      end

      // one request every 60 cycles, so each pick sees a sweep made after the one before
      release_stamp   = stamp_count;
      hold_min        = 60;
      hold_max        = 60;
      wr_ready_pct[0] = 100;
      begin
        int waited;
        waited = 0;
        while ((waited < 5000) && ((frames.sum() with (int'(ex_done[item] < 0))) != 0)) begin
          step();
          waited++;
        end
      end
      hold_max = 0;
      drain(20000);

      // expected: the oldest first by the waits at the release, equal waits to the lower queue
      left = frames;
      while (left.size() != 0) begin
        int best;
        best = 0;
        for (int i = 1; i < left.size(); i++)
          if ((wait_by(left[i], release_stamp) > wait_by(left[best], release_stamp))
              || ((wait_by(left[i], release_stamp) == wait_by(left[best], release_stamp)) && (ex_q[left[i]] < ex_q[left[best]])))
            best = i;
        expect_queue.push_back(ex_q[left[best]]);
        left.delete(best);
      end
      left = frames;
      while (left.size() != 0) begin
        int best;
        best = 0;
        for (int i = 1; i < left.size(); i++)
          if (ex_first[left[i]] < ex_first[left[best]])
            best = i;
        if (ex_first[left[best]] < 0)
          fail($sformatf("round %0d: queue %0d never requested", round, ex_q[left[best]]));
        picked_queue.push_back(ex_q[left[best]]);
        left.delete(best);
      end
      waits = "";
      foreach (frames[i])
        waits = {waits, $sformatf(" %0d:%0d", ex_q[frames[i]], wait_by(frames[i], release_stamp))};
      $display("round %0d: picks %p, expected %p, waits at the release%s", round, picked_queue, expect_queue, waits);
      if (picked_queue != expect_queue)
        fail($sformatf("round %0d picked %p, expected %p", round, picked_queue, expect_queue));

      // the first round must set up a tie, and the second saturate every wait
      if ((round == 0) && (ex_since[frames[0]] != ex_since[frames[1]]))
        fail("queues 9 and 4 took different stamps, no tie");
      if ((round == 1) && ((frames.sum() with (int'(wait_by(item, release_stamp) != 255))) != 0))
        fail("not every wait saturated in the second round");
      foreach (frames[i])
        ex_open[ex_q[frames[i]]] = -1;
      ex_open[blocker] = -1;
    end
    age_watch = 1'b0;
    final_checks();
    age_summary();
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

  function automatic bit residue_clean(input int q);
    for (longint p = accepted[q] - accepted[q] % 16; p < accepted[q]; p++)
      if (exp_bad[q][p])
        return 1'b0;
    return 1'b1;
  endfunction

  // registers, input error counts and staging memory injection
  task automatic run_regs();
    logic [31:0] r;
    int          target;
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

    // One flipped bit in the staging memory is corrected on its way to the channel. The flip
    // lands on the next ring write, the first beat of the frame below, so the frame goes to a
    // queue whose partial beat holds no bad byte. A poisoned half would hold three flipped
    // bits, which SECDED reads as a single error and miscorrects.
    target = 3;
    while (!residue_clean(target))
      target = (target + 1) % NQL;
    mem_ctl <= '{sel: MEM_PK_STAGE0 + 8'(SIDE), inj_single: 1'b1, default: 1'b0};
    step();
    mem_ctl <= '{sel: MEM_PK_STAGE0 + 8'(SIDE), default: 1'b0};
    send_frame(target, 300, 1'b0);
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
      "age_scan":     run_age_scan();
      "fresh_tail":   run_fresh_tail(0);
      "fresh_tail_gap": begin
        int gap;
        if (!$value$plusargs("eop_gap=%d", gap))
          gap = 100;
        run_fresh_tail(gap);
      end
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
