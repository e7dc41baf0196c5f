// Egress scheduler unit testbench
`timescale 1ns / 1ps

module tb_sched;

  import tm_pkg::*;

  localparam int PORT = 1;

  logic clk = 1'b0;
  logic rst_n;

  always #10 clk = !clk;

  logic [NCLASS-1:0]            pkt_avail;
  logic [NCLASS-1:0][LEN_W-1:0] pkt_len;
  logic                         deq_valid;
  logic                         deq_ready;
  logic [2:0]                   deq_cls;
  rb_req_t                      rb_req;
  rb_rsp_t                      rb_rsp;
  mem_ctl_t                     mem_ctl;
  mem_stat_t                    mem_stat;

  tm_egress_sched #(.PORT(PORT)) dut (.*);

  string  test;
  int     seed;
  int     errors = 0;
  int     n_deq;
  longint cycle = 0;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, msg);
  endfunction

  function automatic int urand(input int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // ------------------------------------------------------------------ reference model

  int ref_quantum [NCLASS];
  bit ref_strict [NCLASS];
  int ref_deficit [NCLASS];
  int ref_cur = 0;
  bit ref_active = 1'b0;

  function automatic int after_rr(input bit [NCLASS-1:0] v, input int after);
    for (int i = after + 1; i < NCLASS; i++)
      if (v[i])
        return i;
    for (int i = 0; i < NCLASS; i++)
      if (v[i])
        return i;
    return -1;
  endfunction

  // strict classes by highest number, then deficit round robin
  function automatic int ref_pick(input bit [NCLASS-1:0] avail, input int len [NCLASS]);
    bit [NCLASS-1:0] drr;
    for (int c = NCLASS - 1; c >= 0; c--)
      if (avail[c] && ref_strict[c])
        return c;
    for (int c = 0; c < NCLASS; c++)
      drr[c] = avail[c] && !ref_strict[c];
    if (drr == '0)
      return -1;
    for (int turns = 0; turns < 10000; turns++) begin
      if (ref_active && drr[ref_cur] && (ref_deficit[ref_cur] >= len[ref_cur])) begin
        ref_deficit[ref_cur] -= len[ref_cur];
        return ref_cur;
      end
      if (ref_active && !drr[ref_cur])
        ref_deficit[ref_cur] = 0;
      ref_cur = after_rr(drr, ref_cur);
      ref_deficit[ref_cur] += ref_quantum[ref_cur];
      ref_active = 1'b1;
    end
    return -2;
  endfunction

  // ------------------------------------------------------------------ port model

  int     backlog [NCLASS][$];
  int     busy_left = 0;
  int     arrive_pct;
  int     mean_len;
  longint bytes [NCLASS];
  int     deqs = 0;
  int     wait_cycles = 0;
  int     max_wait = 0;
  bit     keep_full;
  bit     hold_port = 1'b0;

  function automatic int pick_len();
    int r;
    r = urand(100);
    if (mean_len != 0)
      return mean_len;
    if (r < 40)
      return 64 + urand(8);
    if (r < 70)
      return 65 + urand(1457);
    return 1518 + urand(5);
  endfunction

  function automatic void present();
    for (int c = 0; c < NCLASS; c++) begin
      pkt_avail[c] = backlog[c].size() != 0;
      pkt_len[c]   = pkt_avail[c] ? LEN_W'(backlog[c][0]) : LEN_W'(urand(2048));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_ready <= 1'b0;
      busy_left = 20;
    end else begin
      cycle <= cycle + 1;
      if (deq_valid && deq_ready) begin
        int len [NCLASS];
        int expect_cls;
        for (int c = 0; c < NCLASS; c++)
          len[c] = int'(pkt_len[c]);
        expect_cls = ref_pick(pkt_avail, len);
        if (!pkt_avail[deq_cls])
          fail($sformatf("class %0d dequeued without a packet", deq_cls));
        else if (int'(deq_cls) != expect_cls)
          fail($sformatf("dequeue %0d: class %0d, reference %0d (avail %b)", deqs, deq_cls, expect_cls, pkt_avail));
        else begin
          bytes[deq_cls] += backlog[deq_cls][0];
          void'(backlog[deq_cls].pop_front());
        end
        deqs++;
        // the port is busy while the frame goes out, and pkt_avail may change meanwhile
        deq_ready <= 1'b0;
        busy_left = 2 + urand(12);
        pkt_avail[deq_cls] = 1'b0;
        wait_cycles = 0;
      end else if (!deq_ready) begin
        if (hold_port) begin
          // held busy for a register readout
        end else if (busy_left > 0) begin
          busy_left--;
          // arrivals once per dequeue, each class with arrive_pct percent
          if (busy_left == 0)
            for (int c = 0; c < NCLASS; c++)
              if ((urand(100) < arrive_pct) || (keep_full && (backlog[c].size() < 2)))
                backlog[c].push_back(pick_len());
        end else begin
          present();
          deq_ready <= 1'b1;
        end
      end else begin
        // pkt_avail only rises while deq_ready is high, and here only from empty
        if (pkt_avail == '0) begin
          for (int c = 0; c < NCLASS; c++)
            if (urand(100) < arrive_pct)
              backlog[c].push_back(pick_len());
          present();
        end else begin
          wait_cycles++;
          if (wait_cycles > max_wait)
            max_wait = wait_cycles;
          // 24 turns of six cycles for each of eight classes cover a quantum of 64
          if (wait_cycles > 2000)
            fail("no dequeue offered for 2,000 cycles with packets present");
        end
      end
    end
  end

  // ------------------------------------------------------------------ register access

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    @(negedge clk);
    rb_req.valid = 1'b1;
    rb_req.we    = we;
    rb_req.addr  = {2'(PORT), 2'b00, addr};
    rb_req.wdata = wdata;
    @(negedge clk);
    rb_req.valid = 1'b0;
    n = 1;
    while (!rb_rsp.ack) begin
      @(negedge clk);
      n++;
      if (n > 32) begin
        fail($sformatf("register 0x%02h not acknowledged within 32 cycles", addr));
        break;
      end
    end
    rdata = rb_rsp.rdata;
    @(posedge clk);
    #1;
    if (rb_rsp != '0)
      fail("register response not zero after its acknowledge");
  endtask

  task automatic set_quantum(input int c, input int q);
    logic [31:0] v;
    reg_access(1'b1, 8'h40 + 8'(4 * c), 32'(q), v);
    ref_quantum[c] = q;
  endtask

  task automatic set_mode(input logic [7:0] mode);
    logic [31:0] v;
    reg_access(1'b1, 8'h00, 32'(mode), v);
    for (int c = 0; c < NCLASS; c++)
      ref_strict[c] = mode[c];
  endtask

  // Configuration is changed only while the port is held busy, so that no decision is under
  // way and the reference sees every change at the same point as the scheduler.
  task automatic hold();
    while (deq_ready)
      @(posedge clk);
    hold_port = 1'b1;
    @(posedge clk);
  endtask

  task automatic release_hold();
    hold_port = 1'b0;
  endtask

  task automatic while_busy();
    hold();
    release_hold();
  endtask

  task automatic check_shares(input int from_deq);
    longint total;
    real    qsum;
    total = 0;
    qsum  = 0.0;
    for (int c = 0; c < NCLASS; c++)
      if (!ref_strict[c]) begin
        total += bytes[c];
        qsum  += real'(ref_quantum[c]);
      end
    for (int c = 0; c < NCLASS; c++)
      if (!ref_strict[c]) begin
        real share;
        real want;
        share = real'(bytes[c]) / real'(total);
        want  = real'(ref_quantum[c]) / qsum;
        $display("class %0d: %0d bytes, share %0.4f, quantum share %0.4f", c, bytes[c], share, want);
        if ((share < want * 0.97) || (share > want * 1.03))
          fail($sformatf("class %0d share %0.4f, expected %0.4f", c, share, want));
      end
  endtask

  initial begin
    logic [31:0] v;
    if (!$value$plusargs("test=%s", test))
      test = "drr";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int c = 0; c < NCLASS; c++) begin
      ref_quantum[c] = 1536;
      ref_strict[c]  = 1'b0;
      ref_deficit[c] = 0;
      bytes[c]       = 0;
    end
    arrive_pct = 20;
    mean_len   = 0;
    keep_full  = 1'b0;
    n_deq      = 20000;
    rb_req     = '0;
    mem_ctl    = '0;
    pkt_avail  = '0;
    pkt_len    = '0;
    rst_n      = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (30) @(posedge clk);

    case (test)
      // all classes backlogged, shares follow the quanta
      "drr": begin
        keep_full = 1'b1;
        hold();
        for (int c = 0; c < NCLASS; c++)
          set_quantum(c, 400 * (c + 1));
        release_hold();
        while (deqs < n_deq)
          @(posedge clk);
        while_busy();
        check_shares(0);
      end

      // quanta below the frame length need several turns
      "small_quantum": begin
        keep_full = 1'b1;
        hold();
        for (int c = 0; c < NCLASS; c++)
          set_quantum(c, 64 + 100 * c);
        release_hold();
        while (deqs < n_deq)
          @(posedge clk);
        while_busy();
        check_shares(0);
      end

      // strict classes 7, 6 and 0 take what they need, the rest share by quanta
      "strict": begin
        hold();
        set_mode(8'b1100_0001);
        arrive_pct = 10;
        for (int c = 0; c < NCLASS; c++)
          set_quantum(c, 1000 + 500 * c);
        release_hold();
        while (deqs < n_deq / 2)
          @(posedge clk);
        keep_full  = 1'b1;
        arrive_pct = 0;
        for (int c = 0; c < NCLASS; c++)
          bytes[c] = 0;
        while (deqs < n_deq)
          @(posedge clk);
        while_busy();
        for (int c = 0; c < NCLASS; c++)
          if (c != 7 && bytes[c] != 0 && ref_strict[c])
            fail($sformatf("strict class %0d sent below a backlogged class 7", c));
      end

      // random modes, quanta and traffic with empty periods, changed in mid run
      "random": begin
        arrive_pct = 10;
        for (int round = 0; round < 10; round++) begin
          hold();
          set_mode(8'(urand(256)) & 8'(urand(256)));
          for (int c = 0; c < NCLASS; c++)
            set_quantum(c, 64 + urand(4000));
          release_hold();
          arrive_pct = 5 + urand(15);
          while (deqs < (round + 1) * n_deq / 10)
            @(posedge clk);
        end
      end

      // registers, deficit readback and error injection in the state RAM
      "regs": begin
        reg_access(1'b0, 8'h00, '0, v);
        if (v != '0)
          fail($sformatf("MODE reads 0x%08h after reset", v));
        for (int c = 0; c < NCLASS; c++) begin
          reg_access(1'b0, 8'h40 + 8'(4 * c), '0, v);
          if (v != 32'd1536)
            fail($sformatf("QUANTUM %0d reads %0d after reset", c, v));
        end
        reg_access(1'b0, 8'h04, '0, v);
        if (v[4] != 1'b1)
          fail("STATUS does not show the state RAM initialised");
        reg_access(1'b0, 8'h80, '0, v);
        if (v != '0)
          fail("unimplemented register does not read 0");
        keep_full = 1'b1;
        hold();
        for (int c = 0; c < NCLASS; c++)
          set_quantum(c, 700 + 90 * c);
        release_hold();
        for (int i = 0; i < 200; i++) begin
          while (deqs < 20 * (i + 1))
            @(posedge clk);
          hold();
          for (int c = 0; c < NCLASS; c++) begin
            reg_access(1'b0, 8'h60 + 8'(4 * c), '0, v);
            if (int'(v) != ref_deficit[c])
              fail($sformatf("DEFICIT %0d reads %0d, reference %0d", c, v, ref_deficit[c]));
          end
          release_hold();
          if ((i % 20) == 5) begin
            @(negedge clk);
            mem_ctl.sel        = MEM_SC_STATE0 + 8'(PORT);
            mem_ctl.inj_single = 1'b1;
            @(negedge clk);
            mem_ctl.inj_single = 1'b0;
          end
        end
        @(negedge clk);
        mem_ctl.sel = MEM_SC_STATE0 + 8'(PORT);
        #1;
        if (mem_stat.sbe_count == 0)
          fail("no corrected state RAM error counted after injection");
        mem_ctl.sel = 8'hFF;
        #1;
        if (mem_stat != '0)
          fail("mem_stat not zero for another memory");
      end

      default: $fatal(1, "unknown test %s", test);
    endcase

    $display("%s: %0d dequeues, longest wait for an offer %0d cycles", test, deqs, max_wait);
    if (errors == 0)
      $display("PASS %s seed %0d", test, seed);
    else
      $display("FAIL %s seed %0d: %0d errors", test, seed, errors);
    $finish;
  end

endmodule
