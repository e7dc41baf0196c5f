// Descriptor manager unit testbench
`timescale 1ns / 1ps

module tb_desc;

  import tm_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // DUT ports
  logic [1:0]                  al_valid;
  logic [1:0]                  al_ready;
  logic [1:0][QID_W-1:0]       al_qid;
  logic [1:0]                  al_rsp_valid;
  logic [1:0][QID_W-1:0]       al_rsp_qid;
  logic [1:0][PTR_W-1:0]       al_rsp_ptr;
  logic [1:0]                  fh_valid;
  logic [1:0]                  fh_ready;
  logic [1:0][PTR_W-1:0]       fh_ptr;
  logic [1:0][10:0]            fh_offset;
  logic [1:0]                  lk_valid;
  logic [1:0]                  lk_ready;
  logic [1:0]                  lk_head;
  logic [1:0][QID_W-1:0]       lk_qid;
  logic [1:0][PTR_W-1:0]       lk_ptr;
  logic [1:0]                  lk_rsp_valid;
  logic [1:0][PTR_W-1:0]       lk_rsp_ptr;
  logic [1:0]                  lk_rsp_fh_valid;
  logic [1:0][10:0]            lk_rsp_fh_offset;
  logic [1:0]                  rl_valid;
  logic [1:0]                  rl_ready;
  logic [1:0][QID_W-1:0]       rl_qid;
  logic [1:0][PTR_W-1:0]       rl_ptr;
  logic                        ready;
  logic [PTR_W:0]              free_segments;
  rb_req_t                     rb_req;
  rb_rsp_t                     rb_rsp;
  mem_ctl_t                    mem_ctl;
  mem_stat_t                   mem_stat;
  logic                        ev_empty;

  tm_desc dut (.*);

  // stimulus, applied at the rising edge from what the falling edge decided
  logic [1:0]                  n_al_valid;
  logic [1:0][QID_W-1:0]       n_al_qid;
  logic [1:0]                  n_fh_valid;
  logic [1:0][PTR_W-1:0]       n_fh_ptr;
  logic [1:0][10:0]            n_fh_offset;
  logic [1:0]                  n_lk_valid;
  logic [1:0]                  n_lk_head;
  logic [1:0][QID_W-1:0]       n_lk_qid;
  logic [1:0][PTR_W-1:0]       n_lk_ptr;
  logic [1:0]                  n_rl_valid;
  logic [1:0][QID_W-1:0]       n_rl_qid;
  logic [1:0][PTR_W-1:0]       n_rl_ptr;
  rb_req_t                     n_rb_req;
  mem_ctl_t                    n_mem_ctl;

  initial begin
    n_al_valid = '0; n_al_qid = '0;
    n_fh_valid = '0; n_fh_ptr = '0; n_fh_offset = '0;
    n_lk_valid = '0; n_lk_head = '0; n_lk_qid = '0; n_lk_ptr = '0;
    n_rl_valid = '0; n_rl_qid = '0; n_rl_ptr = '0;
    n_rb_req = '0;
    n_mem_ctl = '0;
    n_mem_ctl.sel = 8'hFF;
  end

  always @(posedge clk) begin
    al_valid  <= n_al_valid;  al_qid <= n_al_qid;
    fh_valid  <= n_fh_valid;  fh_ptr <= n_fh_ptr;  fh_offset <= n_fh_offset;
    lk_valid  <= n_lk_valid;  lk_head <= n_lk_head; lk_qid <= n_lk_qid; lk_ptr <= n_lk_ptr;
    rl_valid  <= n_rl_valid;  rl_qid <= n_rl_qid;  rl_ptr <= n_rl_ptr;
    rb_req    <= n_rb_req;
    mem_ctl   <= n_mem_ctl;
  end

  // reference, updated in acceptance order
  int unsigned     ref_free[$];
  int unsigned     ref_chain[NQ][$];
  logic [11:0]     ref_fh[NSEG];
  bit              rsp_seen[NSEG];
  int              busy_until[NQ];
  bit              busy_hold[NQ];

  typedef struct { int unsigned q; int unsigned p; } al_exp_t;
  typedef struct { int unsigned p; logic [11:0] fh; } lk_exp_t;
  al_exp_t al_exp[2][$];
  lk_exp_t lk_exp[2][$];

  int cycle;
  int min_free;
  int errors;
  int accepted;
  int expected_release_errors;
  int unsigned last_free_ptr[$];

  // traffic knobs, in percent per idle port and cycle
  int p_alloc;
  int p_release;
  int p_lookup;
  int p_fh;
  int max_chain;
  int fixed_q;          // -1: random queue of the port's side
  bit bad_release;      // next release names a segment that is not the head

  // model-2 cases reached by the run
  int cov_b2b_one;
  int cov_b2b_two;
  int cov_first_pair;
  int cov_rel_alloc;
  int cov_push_empty;
  int cov_push_pop_last;
  int cov_push_pop_read;
  int cov_push_pending;
  int cov_last_ptr;
  int cov_head_bypass;
  int cov_pop_refused;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  function automatic int index_of(input int unsigned q, input int unsigned p);
    foreach (ref_chain[q][i])
      if (ref_chain[q][i] == p)
        return i;
    return -1;
  endfunction

  function automatic bit queue_free(input int unsigned q);
    return !busy_hold[q] && (cycle > busy_until[q]);
  endfunction

  // accepted requests
  task automatic on_accept(input int idx);
    int unsigned port;
    int unsigned q;
    int unsigned p;
    int          j;
    port = idx % 2;
    accepted++;
    case (idx / 2)
      0: begin
        q = al_qid[port];
        if (ref_free.size() == 0) begin
          fail("allocation accepted with an empty reference free list");
        end else begin
          p = ref_free.pop_front();
          ref_chain[q].push_back(p);
          ref_fh[p] = '0;
          rsp_seen[p] = 1'b0;
          al_exp[port].push_back('{q: q, p: p});
        end
      end
      1: begin
        q = rl_qid[port];
        p = rl_ptr[port];
        busy_hold[q] = 1'b0;
        busy_until[q] = cycle + 4;
        if ((ref_chain[q].size() >= 2) && (ref_chain[q][0] == p)) begin
          void'(ref_chain[q].pop_front());
          ref_free.push_back(p);
        end else begin
          expected_release_errors++;
        end
      end
      2: begin
        q = lk_qid[port];
        if (lk_head[port]) begin
          p = ref_chain[q][0];
          lk_exp[port].push_back('{p: p, fh: ref_fh[p]});
        end else begin
          busy_hold[q] = 1'b0;
          busy_until[q] = cycle + 4;
          j = index_of(q, lk_ptr[port]);
          if ((j < 0) || (j + 1 >= ref_chain[q].size())) begin
            fail($sformatf("next lookup of %0d, which has no successor in queue %0d", lk_ptr[port], q));
          end else begin
            p = ref_chain[q][j + 1];
            lk_exp[port].push_back('{p: p, fh: ref_fh[p]});
          end
        end
      end
      default: begin
        ref_fh[fh_ptr[port]] = {1'b1, fh_offset[port]};
      end
    endcase
  endtask

  // responses
  task automatic check_responses();
    al_exp_t a;
    lk_exp_t l;
    for (int i = 0; i < 2; i++) begin
      if (al_rsp_valid[i]) begin
        if (al_exp[i].size() == 0) begin
          fail($sformatf("allocation response on port %0d with none expected", i));
        end else begin
          a = al_exp[i].pop_front();
          assert ((al_rsp_qid[i] == QID_W'(a.q)) && (al_rsp_ptr[i] == PTR_W'(a.p)))
            else fail($sformatf("allocation port %0d: got queue %0d segment %0d, expected queue %0d segment %0d",
                                i, al_rsp_qid[i], al_rsp_ptr[i], a.q, a.p));
          rsp_seen[a.p] = 1'b1;
          last_free_ptr.push_back(a.p);
        end
      end
      if (lk_rsp_valid[i]) begin
        if (lk_exp[i].size() == 0) begin
          fail($sformatf("lookup response on port %0d with none expected", i));
        end else begin
          l = lk_exp[i].pop_front();
          assert ((lk_rsp_ptr[i] == PTR_W'(l.p)) && (lk_rsp_fh_valid[i] == l.fh[11])
                  && (!l.fh[11] || (lk_rsp_fh_offset[i] == l.fh[10:0])))
            else fail($sformatf("lookup port %0d: got %0d fh %0d/%0d, expected %0d fh %0d/%0d", i,
                                lk_rsp_ptr[i], lk_rsp_fh_valid[i], lk_rsp_fh_offset[i], l.p, l.fh[11], l.fh[10:0]));
        end
      end
    end
  endtask

  function automatic int unsigned pick_queue(input int side);
    if (fixed_q >= 0)
      return fixed_q;
    return side * NQ_SIDE + $urandom_range(NQ_SIDE - 1);
  endfunction

  // new requests on idle ports
  task automatic generate_requests();
    int unsigned q;
    for (int s = 0; s < 2; s++) begin
      if (!n_al_valid[s] && ($urandom_range(99) < p_alloc)) begin
        q = pick_queue(s);
        if (q / NQ_SIDE == s && ref_chain[q].size() < max_chain) begin
          n_al_valid[s] = 1'b1;
          n_al_qid[s] = q;
        end
      end

      if (!n_rl_valid[s] && ($urandom_range(99) < p_release)) begin
        q = pick_queue(s);
        if (q / NQ_SIDE == s && ref_chain[q].size() >= 2 && rsp_seen[ref_chain[q][1]] && queue_free(q)) begin
          n_rl_valid[s] = 1'b1;
          n_rl_qid[s] = q;
          n_rl_ptr[s] = bad_release ? ref_chain[q][1] : ref_chain[q][0];
          bad_release = 1'b0;
          busy_hold[q] = 1'b1;
        end
      end

      if (!n_lk_valid[s] && ($urandom_range(99) < p_lookup)) begin
        q = pick_queue(s);
        if (q / NQ_SIDE == s && ref_chain[q].size() >= 1 && rsp_seen[ref_chain[q][0]]) begin
          if (ref_chain[q].size() >= 2 && rsp_seen[ref_chain[q][1]] && queue_free(q) && $urandom_range(1)) begin
            n_lk_valid[s] = 1'b1;
            n_lk_head[s] = 1'b0;
            n_lk_qid[s] = q;
            n_lk_ptr[s] = ref_chain[q][0];
            busy_hold[q] = 1'b1;
          end else begin
            n_lk_valid[s] = 1'b1;
            n_lk_head[s] = 1'b1;
            n_lk_qid[s] = q;
            n_lk_ptr[s] = '0;
          end
        end
      end

      if (!n_fh_valid[s] && ($urandom_range(99) < p_fh)) begin
        q = pick_queue(s);
        if (q / NQ_SIDE == s && ref_chain[q].size() >= 1 && rsp_seen[ref_chain[q][$]]) begin
          n_fh_valid[s] = 1'b1;
          n_fh_ptr[s] = ref_chain[q][$];
          n_fh_offset[s] = $urandom_range(2047);
        end
      end
    end
  endtask

  // cycle: sample at the falling edge, decide the next inputs
  logic [7:0] xfer;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      xfer = {fh_valid & fh_ready, lk_valid & lk_ready, rl_valid & rl_ready, al_valid & al_ready};
      assert ($countones(xfer) <= 1) else fail("more than one request accepted in a cycle");
      assert (ready || (xfer == '0)) else fail("request accepted before the free list was built");

      check_responses();
      for (int i = 0; i < 8; i++)
        if (xfer[i])
          on_accept(i);

      // drop what was accepted
      n_al_valid = n_al_valid & ~xfer[1:0];
      n_rl_valid = n_rl_valid & ~xfer[3:2];
      n_lk_valid = n_lk_valid & ~xfer[5:4];
      n_fh_valid = n_fh_valid & ~xfer[7:6];

      if (ready) begin
        generate_requests();
        if (free_segments < min_free)
          min_free = free_segments;
      end

      // model-2 cases
      if (dut.s3_alloc && dut.s2_valid && dut.s2.op == 3'd0 && dut.s2.q == dut.s3.q && dut.queue_started)
        cov_b2b_one++;
      if (dut.s3_alloc && dut.queue_started && dut.hist2_valid && dut.hist2.q == dut.s3.q
          && !(dut.hist1_valid && dut.hist1.q == dut.s3.q))
        cov_b2b_two++;
      if (dut.s3_alloc && !dut.queue_started && dut.s2_valid && dut.s2.op == 3'd0 && dut.s2.q == dut.s3.q)
        cov_first_pair++;
      if (dut.s3_release && dut.s2_valid && dut.s2.op == 3'd0 && dut.s2.q == dut.s3.q)
        cov_rel_alloc++;
      if (dut.push && dut.fcount == '0)
        cov_push_empty++;
      if (dut.push && dut.pop_last)
        cov_push_pop_last++;
      if (dut.push && dut.pop_read)
        cov_push_pop_read++;
      if (dut.push && dut.rd_age != 2'd0)
        cov_push_pending++;
      if (dut.take && dut.fcount == '0 && dut.pf_count == 2'd1)
        cov_last_ptr++;
      if (dut.s3_valid && dut.s3.op == 3'd3
          && (dut.hist1_valid && dut.hist1.q == dut.s3.q || dut.hist2_valid && dut.hist2.q == dut.s3.q))
        cov_head_bypass++;
      if (dut.pop_refused)
        cov_pop_refused++;
    end
  end

  // helpers for the tests
  task automatic traffic(input int a, input int r, input int l, input int f, input int cycles);
    p_alloc = a; p_release = r; p_lookup = l; p_fh = f;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiesce();
    p_alloc = 0; p_release = 0; p_lookup = 0; p_fh = 0;
    while (n_al_valid != '0 || n_rl_valid != '0 || n_lk_valid != '0 || n_fh_valid != '0)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic check_free_count();
    assert (free_segments == (PTR_W+1)'(ref_free.size()))
      else fail($sformatf("free_segments %0d, reference %0d", free_segments, ref_free.size()));
  endtask

  // Walk every chain with lookups, release all but the tails, then allocate every free
  // segment and check that each of the 16,384 pointers turns up exactly once.
  task automatic check_integrity();
    bit seen[NSEG];
    int unsigned held;
    int total;
    quiesce();
    check_free_count();

    for (int q = 0; q < NQ; q++) begin
      int s;
      s = q / NQ_SIDE;
      if (ref_chain[q].size() == 0)
        continue;
      n_lk_valid[s] = 1'b1; n_lk_head[s] = 1'b1; n_lk_qid[s] = q;
      while (n_lk_valid[s]) @(posedge clk);
      for (int i = 0; i + 1 < ref_chain[q].size(); i++) begin
        n_lk_valid[s] = 1'b1; n_lk_head[s] = 1'b0; n_lk_qid[s] = q; n_lk_ptr[s] = ref_chain[q][i];
        while (n_lk_valid[s]) @(posedge clk);
      end
    end
    quiesce();

    for (int q = 0; q < NQ; q++) begin
      int s;
      s = q / NQ_SIDE;
      while (ref_chain[q].size() >= 2) begin
        n_rl_valid[s] = 1'b1; n_rl_qid[s] = q; n_rl_ptr[s] = ref_chain[q][0];
        while (n_rl_valid[s]) @(posedge clk);
      end
    end
    quiesce();
    check_free_count();

    last_free_ptr.delete();
    held = 0;
    for (int q = 0; q < NQ; q++)
      foreach (ref_chain[q][i]) begin
        if (seen[ref_chain[q][i]])
          fail($sformatf("segment %0d held twice", ref_chain[q][i]));
        seen[ref_chain[q][i]] = 1'b1;
        held++;
      end
    total = ref_free.size();
    for (int k = 0; k < total; k++) begin
      n_al_valid[0] = 1'b1; n_al_qid[0] = 5'd0;
      while (n_al_valid[0]) @(posedge clk);
    end
    quiesce();
    foreach (last_free_ptr[i]) begin
      if (seen[last_free_ptr[i]])
        fail($sformatf("segment %0d allocated while held", last_free_ptr[i]));
      seen[last_free_ptr[i]] = 1'b1;
    end
    for (int p = 0; p < NSEG; p++)
      if (!seen[p])
        fail($sformatf("segment %0d lost", p));
    assert (free_segments == '0) else fail("free list not empty after allocating every segment");
    $display("integrity: %0d segments held in chains, %0d allocated from the free list", held, last_free_ptr.size());
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    n_rb_req = '{valid: 1'b1, we: 1'b0, addr: addr, wdata: '0};
    @(posedge clk);
    #1 n_rb_req = '0;
    while (!rb_rsp.ack) @(negedge clk);
    data = rb_rsp.rdata;
    @(posedge clk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    n_rb_req = '{valid: 1'b1, we: 1'b1, addr: addr, wdata: data};
    @(posedge clk);
    #1 n_rb_req = '0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // tests
  string test;
  int    seed;

  // Requests held from reset are not taken during the build, a lookup-free command is taken in
  // the first ready cycle and an allocation in the second, once the first pointer is prefetched.
  task automatic test_init();
    int ready_cycle;
    int build_cycles;
    n_fh_valid[0] = 1'b1; n_fh_ptr[0] = 14'd5; n_fh_offset[0] = 11'd100;
    n_al_valid[1] = 1'b1; n_al_qid[1] = 5'd17;
    build_cycles = 0;
    while (!ready) begin
      @(negedge clk);
      build_cycles++;
    end
    ready_cycle = cycle;
    assert (build_cycles == NSEG + 1) else fail($sformatf("free list built in %0d cycles", build_cycles));
    assert (fh_valid[0] && fh_ready[0]) else fail("first-header write not taken in the first ready cycle");
    @(negedge clk);
    assert (al_valid[1] && al_ready[1]) else fail("allocation not taken in the second ready cycle");
    repeat (4) @(negedge clk);
    assert (free_segments == (PTR_W+1)'(NSEG - 1)) else fail("free count after one allocation");
    max_chain = 4;
    traffic(60, 30, 30, 30, 2000);
  endtask

  // back-to-back and one-apart allocations of one queue, each burst after an idle gap that
  // fills the prefetch buffer, first on every queue before it has started
  task automatic test_back_to_back();
    max_chain = 64;
    for (int q = 0; q < NQ; q++) begin
      traffic(0, 0, 0, 0, 8);
      fixed_q = q;
      traffic(100, 0, 0, 0, 12);
    end
    for (int round = 0; round < 64; round++) begin
      traffic(0, 0, 0, 0, 8);
      fixed_q = $urandom_range(NQ - 1);
      traffic(100, 0, 0, 0, 30);
      fixed_q = -1;
      traffic(60, 60, 40, 30, 40);
    end
    fixed_q = -1;
    max_chain = 8;
    traffic(70, 60, 40, 30, 3000);
  endtask

  // the free list held at zero to two entries, so pushes and pops meet
  task automatic test_low_free();
    max_chain = 100000;
    p_alloc = 100; p_release = 0; p_lookup = 0; p_fh = 0;
    while (ref_free.size() > 3) @(posedge clk);
    for (int round = 0; round < 400; round++) begin
      fixed_q = (round % 4 == 0) ? $urandom_range(NQ - 1) : -1;
      traffic(100, 100, 20, 20, $urandom_range(3, 12));
      traffic(0, 100, 20, 20, $urandom_range(1, 6));
      traffic(100, 0, 20, 20, $urandom_range(1, 8));
    end
    fixed_q = -1;
  endtask

  // long random run with every command
  task automatic test_random();
    for (int round = 0; round < 20; round++) begin
      max_chain = $urandom_range(2, 12);
      traffic($urandom_range(20, 100), $urandom_range(20, 100), $urandom_range(0, 80),
              $urandom_range(0, 80), 1500);
    end
  endtask

  // registers, a release that does not name the head, and a corrected table error
  task automatic test_regs();
    logic [31:0] data;
    max_chain = 6;
    traffic(80, 40, 40, 40, 1000);
    quiesce();
    reg_read(12'h000, data);
    assert (data == 32'd1) else fail($sformatf("STATUS %h", data));
    reg_read(12'h004, data);
    assert (data == 32'(ref_free.size())) else fail($sformatf("FREE %0d, reference %0d", data, ref_free.size()));
    reg_read(12'h008, data);
    assert (data == 32'(min_free)) else fail($sformatf("FREE_MIN %0d, lowest seen %0d", data, min_free));
    reg_write(12'h008, 32'd0);
    reg_read(12'h008, data);
    assert (data == 32'(ref_free.size())) else fail($sformatf("FREE_MIN after write %0d", data));

    bad_release = 1'b1;
    traffic(0, 100, 0, 0, 50);
    quiesce();
    reg_read(12'h00C, data);
    assert (data == 32'(expected_release_errors) && expected_release_errors == 1)
      else fail($sformatf("RELEASE_ERRORS %0d, expected %0d", data, expected_release_errors));
    reg_write(12'h00C, 32'd0);
    reg_read(12'h00C, data);
    assert (data == 32'd0) else fail("RELEASE_ERRORS not cleared");

    n_mem_ctl.sel = MEM_DS_NEXT;
    n_mem_ctl.inj_single = 1'b1;
    @(posedge clk);
    #1 n_mem_ctl.inj_single = 1'b0;
    traffic(80, 60, 40, 40, 3000);
    quiesce();
    assert (mem_stat.dbe_count == '0) else fail("uncorrectable error counted after a single-bit injection");
    $display("next table corrected errors after injection: %0d", mem_stat.sbe_count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cycle = 0; errors = 0; min_free = NSEG; accepted = 0; expected_release_errors = 0;
    p_alloc = 0; p_release = 0; p_lookup = 0; p_fh = 0;
    max_chain = 4; fixed_q = -1; bad_release = 1'b0;
    for (int p = 0; p < NSEG; p++) begin
      ref_free.push_back(p);
      ref_fh[p] = '0;
      rsp_seen[p] = 1'b0;
    end
    for (int q = 0; q < NQ; q++) begin
      busy_until[q] = 0;
      busy_hold[q] = 1'b0;
    end

    reset_dut();
    if (test != "init")
      while (!ready) @(posedge clk);

    case (test)
      "init":         test_init();
      "back_to_back": test_back_to_back();
      "low_free":     test_low_free();
      "random":       test_random();
      "regs":         test_regs();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    check_integrity();

    $display("cases: b2b_one %0d b2b_two %0d first_pair %0d rel_alloc %0d push_empty %0d push_pop_last %0d push_pop_read %0d push_pending %0d last_ptr %0d head_bypass %0d pop_refused %0d",
             cov_b2b_one, cov_b2b_two, cov_first_pair, cov_rel_alloc, cov_push_empty, cov_push_pop_last,
             cov_push_pop_read, cov_push_pending, cov_last_ptr, cov_head_bypass, cov_pop_refused);
    case (test)
      "back_to_back": if (cov_b2b_one == 0 || cov_b2b_two == 0 || cov_first_pair == 0)
                        fail("back-to-back allocation cases not reached");
      "low_free":     if (cov_push_empty == 0 || cov_push_pop_last == 0 || cov_last_ptr == 0
                          || cov_rel_alloc == 0)
                        fail("low free-list cases not reached");
      "random":       if (cov_push_pop_read == 0 || cov_push_pending == 0 || cov_head_bypass == 0
                          || cov_pop_refused == 0)
                        fail("random run did not reach its collision cases");
      default: ;
    endcase

    if (errors == 0)
      $display("PASS %s: %0d requests accepted in %0d cycles", test, accepted, cycle);
    else
      $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL %s: timeout", test);
    $finish;
  end

endmodule
