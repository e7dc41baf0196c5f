// Egress scheduler shaping testbench
`timescale 1ns / 1ps

module tb_shape;

  import tm_pkg::*;

  localparam int PORT = 2;

  localparam logic [7:0] A_MODE    = 8'h00;
  localparam logic [7:0] A_STATUS  = 8'h04;
  localparam logic [7:0] A_SHAPE   = 8'h08;
  localparam logic [7:0] A_QUANTUM = 8'h40;
  localparam logic [7:0] A_DEFICIT = 8'h60;
  localparam logic [7:0] A_LEVEL   = 8'h80;
  localparam logic [7:0] A_RATE    = 8'hA0;

  // bucket arithmetic of the specification
  localparam int REFILL_PHASE  = 0;        // n[4:0] of a refill request
  localparam int REFILL_SETTLE = 12;       // level written within this many cycles of the request
  localparam int LEVEL_MIN     = -131072;
  localparam int SWEEP_CYCLES  = 32;       // state RAM swept in cycles 0 to 31 after a reset

  // A class is granted this many cycles after its level reaches 0 or more, on a port with
  // room: the decision and its handshake, behind at most one charge or turn change.
  localparam int GRANT_WAIT    = 16;

  function automatic int cap_bytes(input int b);
    return (b == 0) ? 0 : (b + 1) * 2048;
  endfunction

  function automatic bit round_due(input int round, input int e);
    return (round % (1 << e)) == 0;
  endfunction

  function automatic int refilled(input int lvl, input int round, input int m, input int e, input int b);
    if (round_due(round, e) && (lvl < cap_bytes(b)))
      return lvl + m;
    return lvl;
  endfunction

  function automatic int charged(input int lvl, input int len);
    return (lvl - len < LEVEL_MIN) ? lvl : lvl - len;
  endfunction

  function automatic real rate_mbps(input int m, input int e);
    return real'(m) * 1.5625 / real'(1 << e);
  endfunction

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

  // release 1.0 scheduler on the same inputs, compared cycle by cycle in the test off and held
  // in reset in the others
  bit        r10_on = 1'b0;
  logic      r10_deq_valid;
  logic [2:0] r10_deq_cls;
  rb_rsp_t   r10_rb_rsp;
  mem_stat_t r10_mem_stat;

  tm_egress_sched_r10 #(.PORT(PORT)) r10 (
    .clk       (clk),
    .rst_n     (rst_n && r10_on),
    .pkt_avail (pkt_avail),
    .pkt_len   (pkt_len),
    .deq_valid (r10_deq_valid),
    .deq_ready (deq_ready),
    .deq_cls   (r10_deq_cls),
    .rb_req    (rb_req),
    .rb_rsp    (r10_rb_rsp),
    .mem_ctl   ('0),
    .mem_stat  (r10_mem_stat)
  );

  string  test;
  int     seed;
  int     errors = 0;

  // cycles since the reset ended, so the scheduler's slot counter n is its low 15 bits
  longint cycle = 0;

  always @(posedge clk)
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  bit trace = 1'b0;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, msg);
  endfunction

  // a string-typed choice, since a choice between two literals pads the shorter one
  function automatic string choose(input bit which, input string first, input string second);
    return which ? first : second;
  endfunction

  function automatic int urand(input int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // ------------------------------------------------------------------ reference model

  typedef struct packed {
    logic [2:0]              cur;
    logic                    active;
    logic [NCLASS-1:0][17:0] deficit;
    logic [NCLASS-1:0]       resume;
  } drr_t;

  function automatic string drr_text(input drr_t s);
    string t;
    t = $sformatf("turn %0d%s, deficits", s.cur, choose(s.active, "", " (none)"));
    for (int c = 0; c < NCLASS; c++)
      t = {t, $sformatf(" %0d%s", s.deficit[c], choose(s.resume[c], "r", ""))};
    return t;
  endfunction

  int              ref_quantum [NCLASS];
  bit [NCLASS-1:0] ref_strict;
  bit [NCLASS-1:0] ref_shaped;
  int              ref_mantissa [NCLASS];
  int              ref_exponent [NCLASS];
  int              ref_burst [NCLASS];
  drr_t            drr;

  // DRR states that the orders of events allowed so far can give, drr the first of them
  drr_t            drr_states [$];

  // Bucket levels and held flags. The flag follows the sign of every level that a refill, a
  // charge or a write leaves, and a reset clears it while the level is kept. Charges and
  // refills apply in the order of their requests, a charge first in a tie, as the port model
  // calls them.
  int     level [NCLASS];
  bit     held [NCLASS];

  // SHAPE before its last write, which a decision that started during the access may still use
  bit [NCLASS-1:0] shaped_before;
  longint          shape_unsure_until = -1;

  bit     prev_held [NCLASS];
  longint unsure_until [NCLASS];

  // last refill and charge of each class, to redo them in the other order
  longint last_refill [NCLASS];
  int     before_refill [NCLASS];
  int     refill_mantissa [NCLASS];
  int     refill_exponent [NCLASS];
  int     refill_burst [NCLASS];
  int     refill_round [NCLASS];
  longint last_charge [NCLASS];
  int     before_charge [NCLASS];
  int     charge_len [NCLASS];

  longint credit [NCLASS];
  longint refills [NCLASS];

  function automatic bit eligible_now(input int c);
    return !ref_shaped[c] || !held[c];
  endfunction

  function automatic int after_rr(input bit [NCLASS-1:0] v, input int after);
    for (int i = after + 1; i < NCLASS; i++)
      if (v[i])
        return i;
    for (int i = 0; i < NCLASS; i++)
      if (v[i])
        return i;
    return -1;
  endfunction

  // what a core reset leaves: the sweep sets every level and rate to 0
  function automatic void ref_reset();
    model_serial++;
    for (int c = 0; c < NCLASS; c++) begin
      ref_quantum[c]  = 1536;
      ref_mantissa[c] = 0;
      ref_exponent[c] = 0;
      ref_burst[c]    = 0;
      level[c]        = 0;
      held[c]         = 1'b0;
      prev_held[c]    = 1'b0;
      unsure_until[c] = -1;
      last_refill[c]  = -100;
      last_charge[c]  = -100;
    end
    ref_strict = '0;
    ref_shaped = '0;
    shape_unsure_until = -1;
    drr        = '0;
    drr_states.delete();
    drr_states.push_back(drr);
  endfunction

  function automatic void ref_power_up();
    for (int c = 0; c < NCLASS; c++) begin
      credit[c]  = 0;
      refills[c] = 0;
    end
    ref_reset();
  endfunction

  typedef int flips_t [NCLASS];

  // Strict classes by highest number, then DRR over the candidates. Class c is a candidate
  // as in old_set for the first flip[c] steps of the decision and as in new_set after them,
  // since refills and writes may land between the turn changes of one decision.
  function automatic int decide(input bit [NCLASS-1:0] avail, input int len [NCLASS],
                                input bit [NCLASS-1:0] old_set, input bit [NCLASS-1:0] new_set,
                                input flips_t flip, inout drr_t s);
    for (int step = 0; step < 400; step++) begin
      bit [NCLASS-1:0] eligible;
      bit [NCLASS-1:0] candidates;
      bit [NCLASS-1:0] drr_ready;
      int              next;
      for (int c = 0; c < NCLASS; c++)
        eligible[c] = (step >= flip[c]) ? new_set[c] : old_set[c];
      candidates = avail & eligible;
      for (int c = NCLASS - 1; c >= 0; c--)
        if (candidates[c] && ref_strict[c])
          return c;
      drr_ready = candidates & ~ref_strict;
      if (s.active && drr_ready[s.cur] && (int'(s.deficit[s.cur]) >= len[s.cur])) begin
        s.deficit[s.cur] = s.deficit[s.cur] - 18'(len[s.cur]);
        return int'(s.cur);
      end
      if (drr_ready == '0)
        return -1;

      // turn change
      if (s.active) begin
        if (!avail[s.cur] || ref_strict[s.cur]) begin
          s.deficit[s.cur] = '0;
          s.resume[s.cur]  = 1'b0;
        end else begin
          s.resume[s.cur] = !eligible[s.cur] && (int'(s.deficit[s.cur]) >= len[s.cur]);
        end
      end
      next = after_rr(drr_ready, int'(s.cur));
      if (s.resume[next])
        s.resume[next] = 1'b0;
      else
        s.deficit[next] = s.deficit[next] + 18'(ref_quantum[next]);
      s.cur    = 3'(next);
      s.active = 1'b1;
    end
    return -2;
  endfunction

  // Candidates now, and as they may have been before the last refills or writes. A decision
  // that started while a refill was open may have seen either in any of its turn changes.
  longint decision_start = 0;

  // Every change of the reference bumps model_serial, so that the port model can reuse its
  // last answer to grant_due while nothing changes and no refill or write is settling.
  int     model_serial = 0;
  int     due_serial = -1;
  bit     due_answer;
  longint unsure_horizon = -1;

  function automatic void eligibility(output bit [NCLASS-1:0] elig_now, output bit [NCLASS-1:0] elig_before);
    for (int c = 0; c < NCLASS; c++) begin
      bit shaped_then;
      bit held_then;
      elig_now[c]    = eligible_now(c);
      shaped_then    = (decision_start <= shape_unsure_until) ? shaped_before[c] : ref_shaped[c];
      held_then      = (decision_start <= unsure_until[c]) ? prev_held[c] : held[c];
      elig_before[c] = !shaped_then || !held_then;
    end
  endfunction

  // true if the scheduler must offer a class whichever way the open timing goes
  function automatic bit grant_due(input bit [NCLASS-1:0] avail, input int len [NCLASS]);
    bit [NCLASS-1:0] e_now, e_before;
    flips_t          at_once;
    drr_t            s;
    if ((due_serial == model_serial) && (cycle > unsure_horizon))
      return due_answer;
    due_serial = model_serial;
    due_answer = 1'b0;
    eligibility(e_now, e_before);
    for (int c = 0; c < NCLASS; c++)
      at_once[c] = 0;
    s = drr;
    if (decide(avail, len, e_now, e_now, at_once, s) < 0)
      return 1'b0;
    s = drr;
    if (decide(avail, len, e_before, e_before, at_once, s) < 0)
      return 1'b0;
    due_answer = 1'b1;
    return 1'b1;
  endfunction

  // when the flag of class c changed, for the order of the flips in a decision
  function automatic longint change_time(input int c);
    return (decision_start <= unsure_until[c]) ? unsure_until[c] : shape_unsure_until;
  endfunction

  // Checks a grant against every allowed order of events, and keeps the reference states of
  // those that give the same class.
  function automatic bit check_grant(input int got, input bit [NCLASS-1:0] avail, input int len [NCLASS]);
    bit [NCLASS-1:0] e_now, e_before, changing;
    flips_t          hypotheses [$];
    int              order [$];
    int              idx [$];
    int              steps;
    drr_t            result [$];
    int              first;
    string           tried;

    eligibility(e_now, e_before);
    changing = e_before ^ e_now;

    // The classes whose flags changed lately flip, in the order of their changes, each
    // between two turn changes of the decision. A turn change takes 6 cycles at least, the
    // idle cycle included, so the decision has made at most steps of them, and step j starts
    // no earlier than 6j cycles into the decision. A flag that changed by cycle t is thus
    // seen from step (t - start) / 6 on, and one that changed before the grant's own
    // decision is seen by it.
    for (int c = 0; c < NCLASS; c++)
      if (changing[c])
        order.push_back(c);
    order.sort() with (change_time(item));
    steps = int'((cycle - decision_start) / 6) + 1;
    if (steps > 40)
      steps = 40;
    foreach (order[i])
      idx.push_back(0);
    forever begin
      flips_t f;
      int     i;
      bit     fits;
      fits = 1'b1;
      for (int c = 0; c < NCLASS; c++)
        f[c] = 0;
      foreach (order[j]) begin
        longint seen_from;
        f[order[j]] = (idx[j] >= steps) ? 1000 : idx[j];
        seen_from   = (change_time(order[j]) + 1 - decision_start + 5) / 6;
        if ((f[order[j]] == 1000) ? (change_time(order[j]) < cycle - 2) : (longint'(f[order[j]]) > seen_from))
          fits = 1'b0;
      end
      if (fits)
        hypotheses.push_back(f);
      i = order.size() - 1;
      while ((i >= 0) && (idx[i] == steps))
        i--;
      if (i < 0)
        break;
      idx[i]++;
      for (int j = i + 1; j < order.size(); j++)
        idx[j] = idx[i];
      if (hypotheses.size() > 50000) begin
        fail($sformatf("reference: more than 50,000 orders of %0d flag changes in one decision", order.size()));
        return 1'b0;
      end
    end

    first = -1;
    for (int h = 0; h < hypotheses.size(); h++) begin
      foreach (drr_states[i]) begin
        drr_t s;
        int   pick;
        bit   known;
        s    = drr_states[i];
        pick = decide(avail, len, e_before, e_now, hypotheses[h], s);
        if ((h < 12) && (i == 0))
          tried = {tried, $sformatf(" %0d", pick)};
        if (pick == got) begin
          if (first < 0)
            first = h;
          known = 1'b0;
          foreach (result[j])
            if (result[j] == s)
              known = 1'b1;
          if (!known && (result.size() >= 512))
            fail("reference: more than 512 DRR states fit the grants since the last readback");
          else if (!known)
            result.push_back(s);
        end
      end
    end

    if (first < 0) begin
      fail($sformatf("class %0d offered, reference %s (avail %b, candidates %b, levels %0d %0d %0d %0d %0d %0d %0d %0d, %s)",
                     got, tried, avail, e_now & avail, level[0], level[1], level[2], level[3], level[4], level[5], level[6],
                     level[7], drr_text(drr)));
      $display("  strict %b, shaped %b, lengths %0d %0d %0d %0d %0d %0d %0d %0d, decision from cycle %0d, %0d DRR states open",
               ref_strict, ref_shaped, len[0], len[1], len[2], len[3], len[4], len[5], len[6], len[7], decision_start,
               drr_states.size());
      for (int c = 0; c < NCLASS; c++)
        if (ref_shaped[c])
          $display("  class %0d: held %0d, refill %0d from %0d, charge %0d of %0d from %0d, unsure until %0d, M %0d E %0d B %0d",
                   c, held[c], last_refill[c], before_refill[c], last_charge[c], charge_len[c], before_charge[c],
                   unsure_until[c], ref_mantissa[c], ref_exponent[c], ref_burst[c]);
      return 1'b0;
    end
    if (trace)
      $display("grant %0d at cycle %0d, avail %b, candidates %b, hypothesis %0d, %0d states, %s", got, cycle, avail,
               e_now & avail, first, result.size(), drr_text(result[0]));
    drr_states = result;
    drr        = result[0];
    return 1'b1;
  endfunction

  // charge at the handshake, in cycle hs
  function automatic void charge(input int c, input int len, input longint hs);
    model_serial++;
    before_charge[c] = level[c];
    charge_len[c]    = len;
    last_charge[c]   = hs;
    prev_held[c]     = held[c];
    level[c]         = charged(level[c], len);
    held[c]          = level[c] < 0;
    // the next decision waits for the charge
    unsure_until[c] = -1;
  endfunction

  // refill request in cycle r
  function automatic void refill(input longint r);
    int k;
    int round;
    int old_level;
    k     = int'((r >> 5) & 7);
    round = int'((r >> 8) & 127);
    if (!ref_shaped[k])
      return;
    model_serial++;
    old_level          = level[k];
    before_refill[k]   = old_level;
    refill_mantissa[k] = ref_mantissa[k];
    refill_exponent[k] = ref_exponent[k];
    refill_burst[k]    = ref_burst[k];
    refill_round[k]    = round;
    last_refill[k]     = r;
    prev_held[k]       = held[k];
    level[k]           = refilled(old_level, round, ref_mantissa[k], ref_exponent[k], ref_burst[k]);
    held[k]            = level[k] < 0;
    if (level[k] != old_level) begin
      credit[k] += level[k] - old_level;
      refills[k]++;
    end
    unsure_until[k] = r + REFILL_SETTLE + 1;
    if (unsure_until[k] > unsure_horizon)
      unsure_horizon = unsure_until[k];
  endfunction

  // ------------------------------------------------------------------ port model

  int     backlog [NCLASS][$];
  int     busy_left = 0;
  int     class_len [NCLASS];     // 0 for the random mix
  int     class_max [NCLASS];     // largest random length
  bit     class_full [NCLASS];    // kept at two packets or more
  int     class_pct [NCLASS];     // arrival chance at each dequeue
  bit     line_pace = 1'b0;       // busy for the frame's time on a 1 Gb/s line
  bit     always_ready = 1'b0;    // deq_ready kept high, the next packet shown at once
  bit     ready_after_reset = 1'b0; // deq_ready from the first cycle after a reset
  bit     pause_next = 1'b0;      // the next grant holds the port for pause_cycles
  int     pause_cycles = 10000;
  int     strict_burst_period = 0; // class 7 gets strict_burst_frames frames every so many cycles
  int     strict_burst_frames = 10;
  bit     hold_port = 1'b0;
  int     show_class = -1;        // print this class's level at each of its grants
  longint bytes [NCLASS];
  int     grants [NCLASS];
  int     deqs = 0;
  int     offer_wait = 0;
  int     max_offer_wait = 0;
  int     offer_limit = 150;
  bit     checking = 1'b1;

  // grant log: cycle and class
  longint log_cycle [$];
  int     log_class [$];

  // grants of the class under measurement, kept whole
  int     meas_class = -1;
  longint meas_cycle [$];
  int     meas_len [$];

  function automatic int pick_len(input int c);
    int r;
    if (class_len[c] != 0)
      return class_len[c];
    r = urand(100);
    if (r < 40)
      return 64 + urand(8);
    if ((r < 70) || (class_max[c] < 1518))
      return 64 + urand(class_max[c] - 63);
    return 1518 + urand(5);
  endfunction

  function automatic void arrivals();
    for (int c = 0; c < NCLASS; c++)
      if ((class_full[c] && (backlog[c].size() < 2)) || (urand(100) < class_pct[c]))
        backlog[c].push_back(pick_len(c));
  endfunction

  function automatic void present();
    model_serial++;
    for (int c = 0; c < NCLASS; c++) begin
      pkt_avail[c] = backlog[c].size() != 0;
      pkt_len[c]   = pkt_avail[c] ? LEN_W'(backlog[c][0]) : LEN_W'(urand(2048));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_ready <= 1'b0;
      busy_left = ready_after_reset ? 0 : SWEEP_CYCLES + 8;
      offer_wait = 0;
    end else begin
      int len [NCLASS];
      for (int c = 0; c < NCLASS; c++)
        len[c] = int'(pkt_len[c]);

      if (deq_valid && deq_ready) begin
        int g;
        g = int'(deq_cls);
        if (!pkt_avail[g])
          fail($sformatf("class %0d dequeued without a packet", g));
        else begin
          if (checking)
            void'(check_grant(g, pkt_avail, len));
          if (ref_shaped[g])
            charge(g, len[g], cycle);
          if (show_class == g)
            $display("  class %0d frame of %0d bytes at cycle %0d, level %0d", g, len[g], cycle, level[g]);
          bytes[g] += backlog[g][0];
          grants[g]++;
          if (g == meas_class) begin
            meas_cycle.push_back(cycle);
            meas_len.push_back(backlog[g][0]);
          end
          log_cycle.push_back(cycle);
          log_class.push_back(g);
          if (log_cycle.size() > 4000) begin
            void'(log_cycle.pop_front());
            void'(log_class.pop_front());
          end
          void'(backlog[g].pop_front());
        end
        deqs++;
        offer_wait = 0;
        if (always_ready && !hold_port) begin
          arrivals();
          present();
          decision_start = cycle + 1;
        end else begin
          deq_ready <= 1'b0;
          busy_left = line_pace ? ((len[g] + 20) * 2 + 4) / 5 - 2 : 2 + urand(12);
          if (pause_next) begin
            busy_left  = pause_cycles;
            pause_next = 1'b0;
          end
          if (busy_left < 1)
            busy_left = 1;
          pkt_avail[g] = 1'b0;
        end
      end else if (!deq_ready) begin
        if (hold_port) begin
          // held for a register access
        end else if (busy_left > 0) begin
          busy_left--;
          if (busy_left == 0)
            arrivals();
        end else begin
          present();
          deq_ready <= 1'b1;
          decision_start = cycle + 1;
        end
      end else begin
        // pkt_avail rises while deq_ready is high only from empty. With no packet there is no
        // decision to wait for, so a hold may lower deq_ready.
        if ((pkt_avail == '0) && hold_port) begin
          if (deq_valid)
            fail("deq_valid without a packet");
          deq_ready <= 1'b0;
        end else if (pkt_avail == '0) begin
          arrivals();
          present();
          decision_start = cycle + 1;
        end else if (checking && grant_due(pkt_avail, len)) begin
          offer_wait++;
          if (offer_wait > max_offer_wait)
            max_offer_wait = offer_wait;
          if (offer_wait == offer_limit + 1)
            fail($sformatf("no class offered for %0d cycles while one is a candidate with a packet (avail %b)",
                           offer_limit, pkt_avail));
        end else begin
          offer_wait = 0;
        end
      end

      if ((strict_burst_period != 0) && ((cycle % strict_burst_period) == 0))
        for (int i = 0; i < strict_burst_frames; i++)
          backlog[7].push_back(1518);

      // class 0's request of cycle 0 falls in the reset sweep and is not made
      if (((cycle & 31) == REFILL_PHASE) && (cycle >= 32))
        refill(cycle);
    end
  end

  // ------------------------------------------------------------------ register access

  int     ack_cycles;
  longint req_cycle;
  longint ack_cycle;
  bit     ack_check = 1'b1;

  function automatic bit ram_register(input logic [7:0] addr);
    return (addr >= A_QUANTUM) && (addr < A_RATE + 8'd32);
  endfunction

  // the reference takes a write in the cycle of its request
  function automatic void ref_write(input logic [7:0] addr, input logic [31:0] data);
    int c;
    model_serial++;
    c = int'(addr[4:2]);
    if (addr == A_MODE)
      ref_strict = data[7:0];
    else if (addr == A_SHAPE) begin
      shaped_before      = ref_shaped;
      shape_unsure_until = cycle + 2;
      if (shape_unsure_until > unsure_horizon)
        unsure_horizon = shape_unsure_until;
      ref_shaped         = data[7:0];
    end else if ((addr >= A_QUANTUM) && (addr < A_DEFICIT))
      ref_quantum[c] = int'(data[15:0]);
    else if ((addr >= A_LEVEL) && (addr < A_RATE)) begin
      // a decision under way may still use the flag from before the write
      prev_held[c]    = held[c];
      level[c]        = int'(signed'(data[17:0]));
      held[c]         = level[c] < 0;
      unsure_until[c] = cycle + 11;
      if (unsure_until[c] > unsure_horizon)
        unsure_horizon = unsure_until[c];
    end else if ((addr >= A_RATE) && (addr < A_RATE + 8'd32)) begin
      ref_mantissa[c] = int'(data[9:0]);
      ref_exponent[c] = int'(data[12:10]);
      ref_burst[c]    = int'(data[17:13]);
    end
  endfunction

  // One process makes every register access, so that its body is built once. A task hands
  // it the request and waits for the answer.
  bit          agent_request = 1'b0;
  bit          agent_now = 1'b0;
  bit          agent_answer = 1'b0;
  bit          agent_we;
  logic [7:0]  agent_addr;
  logic [31:0] agent_wdata;
  logic [31:0] agent_rdata;

  // request in the cycle after the next falling edge
  initial forever begin
    int n;
    wait (agent_request);
    if (!agent_now)
      @(negedge clk);
    rb_req.valid = 1'b1;
    rb_req.we    = agent_we;
    rb_req.addr  = {2'(PORT), 2'b00, agent_addr};
    rb_req.wdata = agent_wdata;
    req_cycle    = cycle;
    if (agent_we)
      ref_write(agent_addr, agent_wdata);
    @(negedge clk);
    rb_req.valid = 1'b0;
    n = 1;
    while (!rb_rsp.ack) begin
      @(negedge clk);
      n++;
      if (n > 40) begin
        fail($sformatf("register 0x%02h not acknowledged within 40 cycles", agent_addr));
        break;
      end
    end
    ack_cycles  = n;
    ack_cycle   = cycle;
    agent_rdata = rb_rsp.rdata;
    if (ack_check && rst_n) begin
      if (ram_register(agent_addr) && (req_cycle >= SWEEP_CYCLES) && (n > 10))
        fail($sformatf("register 0x%02h acknowledged %0d cycles after its request, more than 10", agent_addr, n));
      if (ram_register(agent_addr) && (req_cycle < SWEEP_CYCLES) && (n > SWEEP_CYCLES + 10))
        fail($sformatf("register 0x%02h requested in cycle %0d after reset acknowledged after %0d cycles, more than %0d",
                       agent_addr, req_cycle, n, SWEEP_CYCLES + 10));
      if (ram_register(agent_addr) && (req_cycle < SWEEP_CYCLES) && (cycle <= SWEEP_CYCLES))
        fail($sformatf("register 0x%02h requested in cycle %0d after reset acknowledged in cycle %0d, within the sweep",
                       agent_addr, req_cycle, cycle));
      if (!ram_register(agent_addr) && (n != 2))
        fail($sformatf("register 0x%02h acknowledged %0d cycles after its request, not 2", agent_addr, n));
    end
    @(posedge clk);
    #1;
    if (rb_rsp != '0)
      fail("register response not zero after its acknowledge");
    agent_answer = 1'b1;
    wait (!agent_request);
    agent_answer = 1'b0;
  end

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    agent_we      = we;
    agent_addr    = addr;
    agent_wdata   = wdata;
    agent_request = 1'b1;
    wait (agent_answer);
    rdata         = agent_rdata;
    agent_request = 1'b0;
    wait (!agent_answer);
  endtask

  // a write requested in the current cycle, called at a falling edge
  task automatic write_now(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] v;
    agent_now = 1'b1;
    reg_access(1'b1, addr, data, v);
    agent_now = 1'b0;
  endtask

  // an access requested in cycle r, which must not have passed
  task automatic access_at(input bit we, input logic [7:0] addr, input logic [31:0] data, input longint r,
                           output logic [31:0] v);
    @(negedge clk);
    if (cycle > r)
      fail($sformatf("access to 0x%02h meant for cycle %0d comes in cycle %0d", addr, r, cycle));
    while (cycle < r)
      @(negedge clk);
    agent_now = 1'b1;
    reg_access(we, addr, data, v);
    agent_now = 1'b0;
  endtask

  // waits for a falling edge in the cycle of a handshake of class c
  task automatic wait_handshake(input int c);
    longint stop_at;
    stop_at = cycle + 2000000;
    do
      @(negedge clk);
    while (!(deq_valid && deq_ready && (int'(deq_cls) == c)) && (cycle < stop_at));
    if (cycle >= stop_at)
      fail($sformatf("no handshake of class %0d in 2,000,000 cycles", c));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] v;
    reg_access(1'b1, addr, data, v);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] v);
    reg_access(1'b0, addr, '0, v);
  endtask

  function automatic logic [31:0] rate_word(input int m, input int e, input int b);
    return 32'((b << 13) | (e << 10) | m);
  endfunction

  task automatic set_rate(input int c, input int m, input int e, input int b);
    write_reg(A_RATE + 8'(4 * c), rate_word(m, e, b));
  endtask

  task automatic set_level(input int c, input int lvl);
    write_reg(A_LEVEL + 8'(4 * c), 32'(lvl) & 32'h3FFFF);
  endtask

  // From a falling edge, waits n cycles in one delay and ends just before the falling edge
  // n cycles on, so that a following @(negedge clk) finds that edge. A wait per cycle would
  // cost most of the run time of the long tests.
  task automatic skip_cycles(input longint n);
    if (n > 0)
      #(20.0 * real'(n) - 5.0);
  endtask

  // waits for a falling edge after which the next access is requested in a cycle with
  // cycle mod 256 = offset
  task automatic align(input int offset);
    longint d;
    @(negedge clk);
    d = (longint'(offset) - (cycle + 1) + 256 * 4) % 256;
    if (d > 3)
      skip_cycles(d - 2);
    while (((cycle + 1) % 256) != longint'(offset))
      @(negedge clk);
  endtask

  // refill request offset of class c within its 256-cycle round
  function automatic int refill_offset(input int c);
    return 32 * c + REFILL_PHASE;
  endfunction

  // true if an access of class c requested in cycle 'at' could meet its refill
  function automatic bit near_refill(input int c, input longint at);
    int d;
    d = int'((at - longint'(refill_offset(c)) + 256 * 4) % 256);
    return (d <= REFILL_SETTLE + 2) || (d >= 256 - 12);
  endfunction

  task automatic clear_of_refill(input int c);
    @(negedge clk);
    while (near_refill(c, cycle + 1))
      @(negedge clk);
  endtask

  // compares a LEVEL value with the reference
  function automatic void compare_level(input int c, input logic [31:0] v, input string where);
    int got;
    model_serial++;
    got = int'(signed'(v[17:0]));
    if (v[31:18] != '0)
      fail($sformatf("%s: LEVEL %0d bits 31 to 18 read 0x%0h", where, c, v[31:18]));
    if (got != level[c])
      fail($sformatf("%s: LEVEL %0d reads %0d, reference %0d", where, c, got, level[c]));
  endfunction

  // reads LEVEL of class c away from its refill
  task automatic check_level(input int c, input string where);
    logic [31:0] v;
    clear_of_refill(c);
    read_reg(A_LEVEL + 8'(4 * c), v);
    compare_level(c, v, where);
  endtask

  // A DEFICIT readback keeps the DRR states that agree with it.
  task automatic check_deficit(input int c, input string where);
    logic [31:0] v;
    logic [31:0] want;
    drr_t        kept [$];
    read_reg(A_DEFICIT + 8'(4 * c), v);
    foreach (drr_states[i])
      if (v == {14'b0, drr_states[i].resume[c], drr_states[i].deficit[c][16:0]})
        kept.push_back(drr_states[i]);
    if (kept.size() == 0) begin
      want = {14'b0, drr.resume[c], drr.deficit[c][16:0]};
      fail($sformatf("%s: DEFICIT %0d reads 0x%05h, reference 0x%05h%s", where, c, v, want,
                     (drr_states.size() > 1) ? $sformatf(" (%0d states open)", drr_states.size()) : ""));
    end else begin
      drr_states = kept;
      drr        = kept[0];
      model_serial++;
    end
  endtask

  // SHAPE is taken within its two-cycle access, so it is written away from refill requests
  task automatic write_shape(input logic [7:0] shape);
    @(negedge clk);
    while ((((cycle + 1 - REFILL_PHASE) & 31) >= 28) || (((cycle + 1 - REFILL_PHASE) & 31) <= 4))
      @(negedge clk);
    write_reg(A_SHAPE, 32'(shape));
  endtask

  task automatic set_quantum(input int c, input int q);
    write_reg(A_QUANTUM + 8'(4 * c), 32'(q));
  endtask

  // Configuration is changed while the port is held busy, so that no decision is under way,
  // and 12 cycles after the last grant, so that its charge is made.
  task automatic hold();
    longint stop_at;
    hold_port = 1'b1;
    @(posedge clk);
    stop_at = cycle + 200000;
    while (deq_ready && (cycle < stop_at))
      @(posedge clk);
    if (deq_ready)
      fail("no dequeue in 200,000 cycles while waiting to hold the port");
    repeat (12) @(posedge clk);
  endtask

  task automatic release_hold();
    hold_port = 1'b0;
  endtask

  task automatic run_cycles(input longint n);
    longint stop_at;
    stop_at = cycle + n;
    if (n > 8) begin
      @(negedge clk);
      skip_cycles(stop_at - cycle - 3);
    end
    while (cycle < stop_at)
      @(posedge clk);
  endtask

  // gives up after 2,000,000 cycles without a dequeue
  task automatic run_deqs(input int n);
    int     stop_at;
    int     last;
    longint since;
    stop_at = deqs + n;
    last    = deqs;
    since   = cycle;
    while (deqs < stop_at) begin
      @(posedge clk);
      if (deqs != last) begin
        last  = deqs;
        since = cycle;
      end else if (cycle - since > 2000000) begin
        fail($sformatf("no dequeue for 2,000,000 cycles, %0d of %0d done", n - (stop_at - deqs), n));
        break;
      end
    end
  endtask

  task automatic traffic_off();
    for (int c = 0; c < NCLASS; c++) begin
      class_full[c] = 1'b0;
      class_pct[c]  = 0;
      class_len[c]  = 0;
      class_max[c]  = 1522;
      backlog[c].delete();
    end
    line_pace    = 1'b0;
    always_ready = 1'b0;
    pause_next   = 1'b0;
    strict_burst_period = 0;
  endtask

  task automatic clear_counts();
    for (int c = 0; c < NCLASS; c++) begin
      bytes[c]  = 0;
      grants[c] = 0;
    end
  endtask

  // core reset while the port is held, so that no grant or charge is open across it
  task automatic do_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ref_reset();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic readback_all(input string where);
    for (int c = 0; c < NCLASS; c++) begin
      check_level(c, where);
      check_deficit(c, where);
    end
  endtask

  // frames of class c back to back from the first one in the log
  function automatic int run_length(input int c);
    int run;
    int first;
    run   = 0;
    first = -1;
    foreach (log_class[i])
      if (log_class[i] == c) begin
        first = i;
        break;
      end
    for (int i = first; (first >= 0) && (i < log_class.size()) && (log_class[i] == c); i++)
      run++;
    return run;
  endfunction

  // ------------------------------------------------------------------ measurements

  function automatic bit granted_since(input int c, input longint since);
    for (int i = log_cycle.size() - 1; (i >= 0) && (log_cycle[i] >= since); i--)
      if (log_class[i] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // LEVEL of class c and the bytes it has sent, read 200 cycles after a credited refill, when
  // the frames that the refill allowed have left. The read is made again a round later if a
  // grant of the class came close to it.
  task automatic steady_level(input int c, input int e, input string where, output int lvl, output longint sent,
                              output longint at);
    logic [31:0] v;
    for (int tries = 0; tries < 8; tries++) begin
      int g;
      do
        align((refill_offset(c) + 200) % 256);
      while ((((cycle + 1) >> 8) % (1 << e)) != 0);
      g    = grants[c];
      sent = bytes[c];
      read_reg(A_LEVEL + 8'(4 * c), v);
      at   = cycle;
      lvl  = int'(signed'(v[17:0]));
      if ((grants[c] == g) && !granted_since(c, req_cycle - 10)) begin
        compare_level(c, v, where);
        return;
      end
    end
    fail($sformatf("%s: no steady LEVEL of class %0d in eight tries", where, c));
  endtask

  // Bounds of the Rates and Burst sections over the logged grants of one class, in bytes per
  // cycle r: every closed interval between two grants holds at most cap + 2M + r x T plus one
  // frame, and with lower set every open interval holds at least r x T - M - r x w less one
  // frame, for a class granted within w cycles of its level reaching 0 or more.
  function automatic void check_bounds(input string name, input int m, input int e, input int cap, input int frame,
                                       input int w, input bit lower);
    real    r;
    real    sum;
    real    low_start;
    real    high_start;
    real    worst_high;
    real    worst_low;
    int     n;
    n = meas_cycle.size();
    if (n < 2) begin
      fail($sformatf("%s: %0d grants logged, too few for the bounds", name, n));
      return;
    end
    r          = real'(m) / real'(256 * (1 << e));
    sum        = 0.0;
    low_start  = 1.0e30;
    high_start = -1.0e30;
    worst_high = -1.0e30;
    worst_low  = 1.0e30;
    for (int j = 0; j < n; j++) begin
      real t;
      t = real'(meas_cycle[j]);
      // closed [t_i, t_j]: bytes of grants i to j
      if (sum - r * t < low_start)
        low_start = sum - r * t;
      if (sum + real'(meas_len[j]) - r * t - low_start > worst_high)
        worst_high = sum + real'(meas_len[j]) - r * t - low_start;
      // open (t_i, t_j): bytes of grants i + 1 to j - 1
      if ((j > 0) && (sum - r * t - high_start < worst_low))
        worst_low = sum - r * t - high_start;
      sum = sum + real'(meas_len[j]);
      if (sum - r * t > high_start)
        high_start = sum - r * t;
    end
    $display("%s: over the %0d grants, most above the rate %0.1f bytes (bound %0d), most below it %0.1f bytes (bound %0.1f%s)",
             name, n, worst_high, cap + 2 * m + frame, -worst_low, real'(m) + r * real'(w) + real'(frame),
             choose(lower, "", ", not checked"));
    if (worst_high > real'(cap + 2 * m + frame))
      fail($sformatf("%s: %0.1f bytes above the rate over an interval, more than cap + 2M plus one frame, %0d", name,
                     worst_high, cap + 2 * m + frame));
    if (lower && (-worst_low > real'(m) + r * real'(w) + real'(frame)))
      fail($sformatf("%s: %0.1f bytes below the rate over an interval, more than M + r x w plus one frame, %0.1f", name,
                     -worst_low, real'(m) + r * real'(w) + real'(frame)));
  endfunction

  // Long-run rate of shaped class c, on a port that is always ready or on a paced line. The
  // window runs from just after one credited refill of the class to just after another, and
  // LEVEL is read at both ends, so the bytes sent plus the change of level must equal the
  // credits exactly. The window is long enough that the change of level, below M plus one
  // frame, is under half of 1% of the credits, and holds at least min_frames frames.
  task automatic measure_rate(input string name, input int c, input bit strict, input int m, input int e, input int b,
                              input int len, input bit busy, input bit pace, input int min_frames, input real wanted);
    int          l0, l1;
    int          g0;
    int          periods;
    longint      b0, t0, t1, sent, credits, adds, first_bytes;
    real         set_mbps, got_mbps, err, grant_mbps, grant_err;
    string       kind;
    string       port;

    hold();
    traffic_off();
    always_ready  = !pace;
    line_pace     = pace;
    class_full[c] = 1'b1;
    class_len[c]  = len;
    if (busy)
      for (int k = 0; k < NCLASS; k++)
        if (k != c) begin
          class_full[k] = 1'b1;
          class_len[k]  = 64 + 200 * k;
        end
    write_shape(8'h0);
    write_reg(A_MODE, strict ? 32'(1 << c) : 32'h0);
    for (int k = 0; k < NCLASS; k++)
      set_quantum(k, (!strict && (k == c)) ? 60000 : 1536);
    clear_of_refill(c);
    set_rate(c, m, e, b);
    clear_of_refill(c);
    set_level(c, 0);
    write_shape(8'(1 << c));
    release_hold();
    run_cycles(256 * 2 * (1 << e));

    periods = (200 * (m + len) + m - 1) / m + 1;
    if (periods * m < min_frames * len)
      periods = (min_frames * len + m - 1) / m + 1;

    steady_level(c, e, {name, " window start"}, l0, b0, t0);
    g0 = grants[c];
    meas_cycle.delete();
    meas_len.delete();
    meas_class = c;
    run_cycles(longint'(periods) * 256 * (1 << e) - 300);
    steady_level(c, e, {name, " window end"}, l1, sent, t1);
    meas_class = -1;
    sent = sent - b0;

    adds = 0;
    for (longint r = t0; r <= t1; r++)
      if (((r & 31) == REFILL_PHASE) && (((r >> 5) & 7) == c) && round_due(int'((r >> 8) & 127), e))
        adds++;
    credits  = adds * m;
    set_mbps = rate_mbps(m, e);
    got_mbps = real'(sent) * 8.0 / (real'(t1 - t0) * 20.0e-3);
    err      = got_mbps / set_mbps - 1.0;

    // from the first grant to the last, the frames before the last one
    first_bytes = 0;
    for (int i = 0; i + 1 < meas_len.size(); i++)
      first_bytes += meas_len[i];
    grant_mbps = (meas_cycle.size() < 2) ? 0.0 :
                 real'(first_bytes) * 8.0 / (real'(meas_cycle[$] - meas_cycle[0]) * 20.0e-3);
    grant_err  = grant_mbps / set_mbps - 1.0;

    kind = strict ? "strict" : "DRR";
    port = pace ? "on a paced 1 Gb/s line" : "port always ready";
    $display("%s: class %0d %s E %0d M %0d B %0d, %0d-byte frames, %s: set %0.4f Mb/s (wanted %0.3f), measured %0.4f Mb/s (%0.3f%%) over %0.3f ms, %0d frames, %0d bytes, level %0d to %0d, %0d refills",
             name, c, kind, e, m, b, len, port,
             set_mbps, wanted, got_mbps, 100.0 * err, real'(t1 - t0) * 20.0e-6, grants[c] - g0, sent, l0, l1, adds);
    $display("%s: from the first grant to the last %0.4f Mb/s (%0.3f%%)", name, grant_mbps, 100.0 * grant_err);
    if (sent + longint'(l1 - l0) != credits)
      fail($sformatf("%s: %0d bytes sent and level change %0d, against %0d bytes of credit", name, sent, l1 - l0, credits));
    if ((err > 0.01) || (err < -0.01))
      fail($sformatf("%s: measured %0.4f Mb/s, more than 1%% from the set %0.4f Mb/s", name, got_mbps, set_mbps));
    if ((grant_err > 0.01) || (grant_err < -0.01))
      fail($sformatf("%s: %0.4f Mb/s from the first grant to the last, more than 1%% from the set %0.4f Mb/s", name,
                     grant_mbps, set_mbps));
    if (grants[c] - g0 < min_frames)
      fail($sformatf("%s: %0d frames in the window, fewer than %0d", name, grants[c] - g0, min_frames));
    if (wanted > 0.0) begin
      real set_err;
      set_err = set_mbps / wanted - 1.0;
      if ((set_err > 0.01) || (set_err < -0.01))
        fail($sformatf("%s: setting E %0d M %0d is %0.4f Mb/s, more than 1%% from %0.3f Mb/s", name, e, m, set_mbps, wanted));
    end
    check_bounds(name, m, e, cap_bytes(b), len, GRANT_WAIT, strict || !busy);
    hold();
    traffic_off();
    write_shape(8'h0);
    release_hold();
  endtask

  // Outcome of a LEVEL or RATE write that takes the RAM in cycle w against a refill or charge
  // whose request is in cycle r. The operation starts in cycle r + d for one d from 0 to 2,
  // the same in every trial, and start_ok keeps the values of d that fit so far. The operation
  // uses the written word if it starts in or after cycle w, and a write that comes while it
  // runs waits for its end.
  function automatic void settle_start(input string what, inout int start_ok [3], input longint r, input longint w,
                                       input int got, input int op_first, input int write_first);
    for (int d = 0; d < 3; d++)
      if (start_ok[d] != 0) begin
        longint s;
        s = r + d;
        if (w <= s)
          start_ok[d] = (got == write_first) ? 1 : 0;
        else if (w >= s + 5)
          start_ok[d] = (got == op_first) ? 1 : 0;
        else
          start_ok[d] = 0;
      end
    if ((start_ok[0] == 0) && (start_ok[1] == 0) && (start_ok[2] == 0))
      fail($sformatf("%s: request in cycle %0d, write took the RAM in cycle %0d, level %0d: no start of the operation in cycles %0d to %0d gives it (op first %0d, write first %0d)",
                     what, r, w, got, r, r + 2, op_first, write_first));
  endfunction

  // Every start of the operation that fits the outcomes must have had a write in its own
  // start cycle and one while it ran, or the requests did not meet as the test means them to.
  function automatic void check_meetings(input string what, input int start_ok [3], input int offsets [$]);
    for (int d = 0; d < 3; d++)
      if (start_ok[d] != 0) begin
        int same;
        int during;
        same   = 0;
        during = 0;
        foreach (offsets[i])
          if (offsets[i] == d)
            same++;
          else if (offsets[i] > d)
            during++;
        $display("%s starts %0d cycles after its request: %0d writes took the RAM in that cycle, %0d while it ran",
                 what, d, same, during);
        if ((same == 0) || (during == 0))
          fail($sformatf("no write met the %s in its start cycle and while it ran, for a start %0d cycles after its request",
                         what, d));
      end
  endfunction

  // the level that refills of M from lvl settle at with burst setting b
  function automatic int top_level(input int lvl, input int m, input int b);
    int next;
    for (int i = 0; i < 200000; i++) begin
      next = refilled(lvl, 0, m, 0, b);
      if (next == lvl)
        return lvl;
      lvl = next;
    end
    return lvl;
  endfunction

  // Fills class c's bucket with M = 1,023 up to its burst, stops the refills with M = 0, and
  // lets a backlog of 1,518-byte frames go to a port that is always ready. The frames leave
  // back to back while the level is 0 or more.
  task automatic full_burst(input int c, input int b);
    int top;
    int want;
    hold();
    traffic_off();
    write_reg(A_MODE, 32'(1 << c));
    clear_of_refill(c);
    set_rate(c, 1023, 0, b);
    clear_of_refill(c);
    set_level(c, -5000);
    write_shape(8'(1 << c));
    run_cycles(256 * ((cap_bytes(b) + 5000) / 1023 + 4));
    top = top_level(-5000, 1023, b);
    check_level(c, $sformatf("B = %0d after filling", b));
    $display("burst: B = %0d, class %0d filled from -5,000 in steps of 1,023 to %0d", b, c, level[c]);
    if ((top < cap_bytes(b)) || (top >= cap_bytes(b) + 1023))
      fail($sformatf("B = %0d: the refill rule leaves %0d, not from the cap to the cap plus M - 1", b, top));
    if (level[c] != top)
      fail($sformatf("B = %0d: level %0d after filling, the refill rule gives %0d", b, level[c], top));
    clear_of_refill(c);
    set_rate(c, 0, 0, b);
    class_full[c] = 1'b1;
    class_len[c]  = 1518;
    always_ready  = 1'b1;
    log_cycle.delete();
    log_class.delete();
    clear_counts();
    release_hold();
    run_cycles(2000);
    want = top / 1518 + 1;
    $display("burst: B = %0d, %0d frames of 1,518 bytes from level %0d, %0d expected", b, grants[c], top, want);
    if (grants[c] != want)
      fail($sformatf("B = %0d: %0d frames of 1,518 bytes left from level %0d, expected %0d", b, grants[c], top, want));
    check_level(c, $sformatf("B = %0d after the burst", b));
    if (level[c] != top - want * 1518)
      fail($sformatf("B = %0d: level %0d after the burst, expected %0d", b, level[c], top - want * 1518));
    // refills again, so that the frames still offered leave and the port can be held
    class_full[c] = 1'b0;
    clear_of_refill(c);
    set_rate(c, 1023, 0, b);
    hold();
    traffic_off();
    write_shape(8'h0);
    release_hold();
  endtask

  // the configuration and levels of one round of the mix test
  task automatic random_config(input bit small_quanta);
    logic [7:0] shape;
    write_reg(A_MODE, 32'(8'(urand(256)) & 8'(urand(256))));
    for (int c = 0; c < NCLASS; c++)
      set_quantum(c, small_quanta ? 64 + urand(900) : 1522 + urand(3000));
    shape = 8'(urand(256));
    for (int c = 0; c < NCLASS; c++) begin
      clear_of_refill(c);
      set_rate(c, 16 + urand(1008), urand(3), urand(4));
      if (urand(2) == 1) begin
        clear_of_refill(c);
        set_level(c, urand(3600) - 1522);
      end
    end
    write_shape(shape);
  endtask

  // ------------------------------------------------------------------ off test

  // With SHAPE at 0 the scheduler must match release 1.0 in every cycle.
  bit lockstep = 1'b0;
  int lockstep_cycles = 0;

  always @(negedge clk)
    if (lockstep && rst_n && (cycle >= SWEEP_CYCLES)) begin
      lockstep_cycles++;
      if ((deq_valid !== r10_deq_valid) || (deq_valid && (deq_cls !== r10_deq_cls)))
        fail($sformatf("off: deq_valid %0d class %0d, release 1.0 deq_valid %0d class %0d", deq_valid, deq_cls,
                       r10_deq_valid, r10_deq_cls));
      if (rb_rsp !== r10_rb_rsp)
        fail($sformatf("off: register response ack %0d data 0x%08h, release 1.0 ack %0d data 0x%08h", rb_rsp.ack,
                       rb_rsp.rdata, r10_rb_rsp.ack, r10_rb_rsp.rdata));
    end

  // ------------------------------------------------------------------ tests

    // long-run rate at the settings of the rate table, on a port that is always ready
  task automatic test_rate();
    real base_mbps;
    real shaped_mbps;
    longint b0, t0;

    measure_rate("100 Mb/s", 7, 1'b1, 64, 0, 0, 1518, 1'b1, 1'b0, 100, 100.0);
    measure_rate("990 Mb/s", 7, 1'b1, 634, 0, 0, 1518, 1'b1, 1'b0, 100, 990.0);
    measure_rate("990 Mb/s, 64-byte frames", 5, 1'b1, 634, 0, 0, 64, 1'b0, 1'b0, 100, 990.0);
    measure_rate("100 Mb/s, paced", 6, 1'b1, 64, 0, 0, 1518, 1'b0, 1'b1, 100, 100.0);
    measure_rate("10 Mb/s", 3, 1'b1, 102, 4, 0, 64, 1'b1, 1'b0, 100, 10.0);
    measure_rate("33 Mb/s", 6, 1'b1, 84, 2, 0, 64, 1'b1, 1'b0, 100, 33.0);
    measure_rate("76.19 Mb/s", 0, 1'b1, 98, 1, 0, 64, 1'b1, 1'b0, 100, 76.19);
    measure_rate("155 Mb/s", 2, 1'b1, 99, 0, 0, 1518, 1'b1, 1'b0, 100, 155.0);
    measure_rate("333 Mb/s", 4, 1'b1, 213, 0, 0, 1518, 1'b1, 1'b0, 100, 333.0);
    measure_rate("333 Mb/s, DRR", 1, 1'b0, 213, 0, 0, 1518, 1'b1, 1'b0, 100, 333.0);
    measure_rate("1 Gb/s, 64-byte frames", 4, 1'b1, 640, 0, 0, 64, 1'b0, 1'b0, 100, 1000.0);

    // At 1 Gb/s and 990 Mb/s on a paced line the line is the limit, 987 Mb/s of 1,518-byte
    // frames, so the shaped class keeps what the line gives it unshaped.
    hold();
    traffic_off();
    class_full[3] = 1'b1;
    class_len[3]  = 1518;
    line_pace     = 1'b1;
    write_reg(A_MODE, 32'h0);
    write_shape(8'h0);
    release_hold();
    run_cycles(2000);
    b0 = bytes[3];
    t0 = cycle;
    run_cycles(200000);
    base_mbps = real'(bytes[3] - b0) * 8.0 / (real'(cycle - t0) * 20.0e-3);
    for (int i = 0; i < 2; i++) begin
      hold();
      clear_of_refill(3);
      set_rate(3, (i == 0) ? 634 : 640, 0, 4);
      clear_of_refill(3);
      set_level(3, 0);
      write_shape(8'h08);
      release_hold();
      run_cycles(2000);
      b0 = bytes[3];
      t0 = cycle;
      run_cycles(200000);
      shaped_mbps = real'(bytes[3] - b0) * 8.0 / (real'(cycle - t0) * 20.0e-3);
      $display("line rate: class 3 alone, 1,518-byte frames on a paced 1 Gb/s line, %0.2f Mb/s unshaped, %0.2f Mb/s shaped to %0d Mb/s",
               base_mbps, shaped_mbps, (i == 0) ? 990 : 1000);
      if (shaped_mbps < base_mbps * 0.99)
        fail($sformatf("shaped to %0d Mb/s the class carries %0.2f Mb/s of %0.2f on the line",
                       (i == 0) ? 990 : 1000, shaped_mbps, base_mbps));
    end
  endtask

    // 1 Mb/s, the bottom of the range: about 6 million cycles
  task automatic test_rate_low();
    measure_rate("1 Mb/s", 7, 1'b1, 82, 7, 0, 64, 1'b0, 1'b0, 100, 1.0);
  endtask

    // refill requests in the slot of their class, credit only in rounds that are multiples
    // of 2^E, and the grant that a refill allows
  task automatic test_refill();
    logic [31:0] v0;
    int          was_level;
    longint      r;

    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++) begin
      clear_of_refill(c);
      set_rate(c, 10 * (c + 1), (c == 5) ? 2 : 0, 31);
      clear_of_refill(c);
      set_level(c, -50000 + c);
    end
    write_shape(8'hFF);

    // a read three cycles before the request gives the old level, one 13 cycles after it
    // the new level
    for (int i = 0; i < 24; i++) begin
      int c;
      c = i % NCLASS;
      r = ((cycle + 20 + 255 - refill_offset(c)) / 256) * 256 + refill_offset(c);
      @(negedge clk);
      while (cycle < r - 5)
        @(negedge clk);
      was_level = level[c];
      access_at(1'b0, A_LEVEL + 8'(4 * c), '0, r - 3, v0);
      if (int'(signed'(v0[17:0])) != was_level)
        fail($sformatf("class %0d: LEVEL read in cycle %0d, before its refill request in cycle %0d, gives %0d, expected %0d",
                       c, r - 3, r, int'(signed'(v0[17:0])), was_level));
      access_at(1'b0, A_LEVEL + 8'(4 * c), '0, r + REFILL_SETTLE + 1, v0);
      compare_level(c, v0, $sformatf("13 cycles after the refill request of class %0d", c));
      if ((c != 5) && (level[c] != was_level + 10 * (c + 1)))
        fail($sformatf("class %0d: level %0d after a refill from %0d, expected M = %0d more", c, level[c], was_level,
                       10 * (c + 1)));
    end

    // E = 2: credit in every fourth round only
    was_level = level[5];
    for (int i = 0; i < 16; i++) begin
      int was;
      was = level[5];
      align((refill_offset(5) + 40) % 256);
      read_reg(A_LEVEL + 8'(4 * 5), v0);
      compare_level(5, v0, "E = 2");
      if ((((cycle >> 8) % 4) == 0) != (level[5] != was))
        fail($sformatf("class 5, E = 2: level %0d to %0d in round %0d", was, level[5], (cycle >> 8) & 127));
    end
    $display("refill: class 5 with E = 2 and M = 60 went from %0d to %0d in 16 rounds", was_level, level[5]);
    if (level[5] - was_level != 4 * 60)
      fail($sformatf("class 5, E = 2: %0d bytes credited in 16 rounds, expected 240", level[5] - was_level));

  endtask

    // M = 1 and E = 7, the slowest setting, and M = 4 at E = 0: one frame after two refills
    // from -2M, 5 to 14 cycles after the request of the refill that allows it
  task automatic test_lowest();
    longint t0;

    hold();
    for (int i = 0; i < 2; i++) begin
      int m;
      int e;
      m = (i == 0) ? 1 : 4;
      e = (i == 0) ? 7 : 0;
      write_shape(8'h0);
      traffic_off();
      write_reg(A_MODE, 32'h80);
      clear_of_refill(7);
      set_rate(7, m, e, 0);
      clear_of_refill(7);
      set_level(7, -2 * m);
      write_shape(8'h80);
      backlog[7].push_back(64);
      clear_counts();
      log_cycle.delete();
      log_class.delete();
      t0 = cycle;
      release_hold();
      run_cycles(3 * 256 * (1 << e));
      hold();
      if (grants[7] != 1)
        fail($sformatf("class 7 with M = %0d, E = %0d sent %0d frames from %0d after three periods, expected 1", m, e,
                       grants[7], -2 * m));
      else begin
        longint d;
        int     credited;
        d = (log_cycle[0] - refill_offset(7)) % 256;
        credited = 0;
        for (longint r = t0; r < log_cycle[0]; r++)
          if (((r % 256) == refill_offset(7)) && round_due(int'((r >> 8) & 127), e))
            credited++;
        $display("lowest: M = %0d, E = %0d, from level %0d, the frame left %0d cycles after the request of credited refill %0d",
                 m, e, -2 * m, d, credited);
        if ((d < 5) || (d > REFILL_SETTLE + 2) || !round_due(int'((log_cycle[0] >> 8) & 127), e))
          fail($sformatf("class 7 frame at cycle %0d, not 5 to %0d cycles after a credited refill request", log_cycle[0],
                         REFILL_SETTLE + 2));
        if (credited != 2)
          fail($sformatf("class 7 frame after %0d credited refills from %0d, expected 2", credited, -2 * m));
      end
      check_level(7, "after the frame");
    end
  endtask

    // B = 0 at 100 Mb/s: the level stays below M, and one frame leaves, long or short
  task automatic test_burst_min();
    int idle_level;

    for (int i = 0; i < 2; i++) begin
      hold();
      traffic_off();
      write_reg(A_MODE, 32'h20);
      clear_of_refill(5);
      set_rate(5, 64, 0, 0);
      clear_of_refill(5);
      set_level(5, -1000);
      write_shape(8'h20);
      run_cycles(40 * 256);
      for (int k = 0; k < 6; k++) begin
        check_level(5, "B = 0 while idle");
        if ((level[5] < 0) || (level[5] >= 64))
          fail($sformatf("B = 0, M = 64: idle level %0d, not from 0 to 63", level[5]));
        run_cycles(100 + urand(300));
      end
      class_full[5] = 1'b1;
      class_len[5]  = (i == 0) ? 1518 : 64;
      always_ready  = 1'b1;
      clear_counts();
      align((refill_offset(5) + 20) % 256);
      idle_level = level[5];
      release_hold();
      run_cycles(200);
      $display("burst_min: from level %0d, %0d frames of %0d bytes before the class is held", idle_level, grants[5],
               class_len[5]);
      if (grants[5] != 1)
        fail($sformatf("B = 0: %0d frames of %0d bytes left from an idle bucket, expected 1", grants[5], class_len[5]));
      hold();
      check_level(5, "B = 0 after the frame");
    end
  endtask

    // the port held for 200 us after a grant, as a paused port is, with B = 0 and B = 31:
    // the grants keep the burst bound
  task automatic test_pause();
    for (int i = 0; i < 2; i++) begin
      int b;
      b = (i == 0) ? 0 : 31;
      hold();
      traffic_off();
      write_reg(A_MODE, 32'h08);
      clear_of_refill(3);
      set_rate(3, 64, 0, b);
      clear_of_refill(3);
      set_level(3, cap_bytes(b));
      write_shape(8'h08);
      run_cycles(10 * 256);
      class_full[3] = 1'b1;
      class_len[3]  = 1518;
      class_full[0] = 1'b1;
      line_pace     = 1'b1;
      meas_cycle.delete();
      meas_len.delete();
      meas_class   = 3;
      pause_cycles = 10000;
      pause_next   = 1'b1;
      clear_counts();
      release_hold();
      run_cycles(200000);
      meas_class = -1;
      $display("pause: B = %0d, %0d frames of class 3 in 4 ms after a pause of 200 us", b, grants[3]);
      check_bounds($sformatf("pause, B = %0d", b), 64, 0, cap_bytes(b), 1518, GRANT_WAIT, 1'b0);
      hold();
      check_level(3, "after the pause");
    end
  endtask

    // credit lost at the cap while strict bursts hold the class back, on a port with room
  task automatic test_cap_loss();
    for (int i = 0; i < 2; i++) begin
      int     b;
      longint b0, t0;
      real    mbps;
      b = (i == 0) ? 1 : 4;
      hold();
      traffic_off();
      write_reg(A_MODE, 32'h80);
      clear_of_refill(2);
      set_rate(2, 384, 0, b);
      clear_of_refill(2);
      set_level(2, 0);
      write_shape(8'h04);
      class_full[2] = 1'b1;
      class_len[2]  = 1518;
      line_pace     = 1'b1;
      strict_burst_period = 50000;
      strict_burst_frames = 10;
      release_hold();
      run_cycles(100000);
      while ((cycle % 50000) != 0)
        @(posedge clk);
      b0 = bytes[2];
      t0 = cycle;
      run_cycles(20 * 50000);
      mbps = real'(bytes[2] - b0) * 8.0 / (real'(cycle - t0) * 20.0e-3);
      $display("cap_loss: class 2 at 600 Mb/s with B = %0d (cap %0d) behind ten 1,518-byte frames of class 7 every ms: %0.2f Mb/s (%0.2f%%), class 7 %0d frames",
               b, cap_bytes(b), mbps, 100.0 * (mbps / 600.0 - 1.0), grants[7]);
      if ((i == 0) && (mbps > 600.0 * 0.98))
        fail($sformatf("B = 1: class 2 got %0.2f Mb/s, it must lose credit at its cap", mbps));
      if ((i == 1) && ((mbps < 600.0 * 0.99) || (mbps > 600.0 * 1.01)))
        fail($sformatf("B = 4: class 2 got %0.2f Mb/s, not within 1%% of 600", mbps));
      hold();
      check_level(2, "cap_loss");
    end
  endtask

    // a frame longer than the credit leaves as soon as the level is 0 or more
  task automatic test_big_packet();
    hold();
    traffic_off();
    for (int c = 0; c < 7; c++)
      class_full[c] = 1'b1;
    class_full[7] = 1'b1;
    class_len[7]  = 1518;
    write_reg(A_MODE, 32'h80);
    clear_of_refill(7);
    set_rate(7, 64, 0, 0);
    clear_of_refill(7);
    set_level(7, 0);
    write_shape(8'h80);
    log_cycle.delete();
    log_class.delete();
    clear_counts();
    release_hold();
    run_cycles(100);
    if (grants[7] != 1)
      fail($sformatf("class 7 at level 0 with B = 0 sent %0d frames of 1,518 bytes in 100 cycles, expected 1", grants[7]));
    run_cycles(200 * 256);
    $display("big_packet: %0d frames of 1,518 bytes in 200 rounds at 64 bytes a round", grants[7]);
    if ((grants[7] < 8) || (grants[7] > 10))
      fail($sformatf("class 7 sent %0d frames in 200 rounds, expected about 200 x 64 / 1,518", grants[7]));
    hold();
    check_level(7, "B = 0");
    clear_of_refill(7);
    set_rate(7, 64, 0, 1);
    clear_of_refill(7);
    set_level(7, 100);
    clear_counts();
    release_hold();
    run_cycles(100);
    if (grants[7] != 1)
      fail("class 7 with 100 bytes of credit did not send its 1,518-byte frame");
    hold();
    check_level(7, "after the frame on 100 bytes of credit");
    if ((level[7] > -1418 + 64) || (level[7] < -1418))
      fail($sformatf("class 7 level %0d after a 1,518-byte frame on 100 bytes", level[7]));

    // the smallest rate step and burst with the longest frame: M = 4, E = 0, B = 0 from
    // -1,522, so 381 refills to pay the debt
    traffic_off();
    class_full[7] = 1'b1;
    class_len[7]  = 1522;
    class_full[0] = 1'b1;
    clear_of_refill(7);
    set_rate(7, 4, 0, 0);
    clear_of_refill(7);
    set_level(7, -1522);
    clear_counts();
    log_cycle.delete();
    log_class.delete();
    release_hold();
    run_cycles(2 * 381 * 256 + 1000);
    hold();
    $display("big_packet: M = 4, B = 0, %0d frames of 1,522 bytes from -1,522 in %0d rounds", grants[7], (2 * 381 * 256 + 1000) / 256);
    if (grants[7] != 2)
      fail($sformatf("class 7 with M = 4 and B = 0 sent %0d frames of 1,522 bytes from -1,522 in 763 rounds, expected 2",
                     grants[7]));
    check_level(7, "1,522-byte frames at M = 4");
  endtask

    // the smallest and the largest cap, and the class 6 example on a paced line with the
    // bound of every interval
  task automatic test_burst();
    full_burst(6, 0);
    full_burst(2, 31);

    hold();
    traffic_off();
    for (int c = 0; c < 6; c++)
      class_full[c] = 1'b1;
    write_reg(A_MODE, 32'h40);
    clear_of_refill(6);
    set_rate(6, 128, 0, 1);
    clear_of_refill(6);
    set_level(6, 0);
    write_shape(8'h40);
    line_pace = 1'b1;
    release_hold();
    run_cycles(40 * 256);
    hold();
    check_level(6, "after 40 idle rounds");
    if (level[6] != 4096)
      fail($sformatf("class 6 idle level %0d, expected the burst of 4,096", level[6]));
    class_full[6] = 1'b1;
    class_len[6]  = 1518;
    log_cycle.delete();
    log_class.delete();
    clear_counts();
    meas_cycle.delete();
    meas_len.delete();
    meas_class = 6;
    show_class = 6;
    release_hold();
    run_cycles(400 * 256);
    show_class = -1;
    meas_class = -1;
    check_bounds("burst, class 6 at 200 Mb/s with B = 1", 128, 0, cap_bytes(1), 1518, GRANT_WAIT, 1'b0);
    $display("burst: on the paced line, %0d frames of class 6 back to back, %0d in 40 rounds", run_length(6), grants[6]);
    if (run_length(6) != 4)
      fail($sformatf("class 6 sent %0d frames back to back on the line from 4,096, expected 4", run_length(6)));
    hold();
    check_level(6, "after the paced burst");
  endtask

    // held classes pass the port to the strict and DRR classes below them, and the DRR
    // classes share it by their quanta
  task automatic test_held();
    longint total;

    hold();
    traffic_off();
    for (int c = 0; c < 5; c++)
      class_full[c] = 1'b1;
    class_full[5] = 1'b1;
    class_full[7] = 1'b1;
    class_len[5]  = 64;
    write_reg(A_MODE, 32'hA0);
    for (int c = 0; c < 4; c++)
      set_quantum(c, 1000 * (c + 1));
    set_quantum(4, 4000);
    clear_of_refill(4);
    set_rate(4, 64, 0, 1);
    clear_of_refill(5);
    set_rate(5, 16, 0, 0);
    clear_of_refill(7);
    set_rate(7, 128, 0, 1);
    clear_of_refill(4);
    set_level(4, 0);
    clear_of_refill(5);
    set_level(5, 0);
    clear_of_refill(7);
    set_level(7, 0);
    write_shape(8'hB0);
    release_hold();
    run_cycles(4 * 256);
    clear_counts();
    run_deqs(20000);
    hold();
    total = 0;
    for (int c = 0; c < 4; c++)
      total += bytes[c];
    for (int c = 0; c < 4; c++) begin
      real share;
      real want;
      share = real'(bytes[c]) / real'(total);
      want  = real'(c + 1) / 10.0;
      $display("class %0d: %0d bytes, share %0.4f of the unshaped DRR classes, quantum share %0.4f", c, bytes[c], share, want);
      if ((share < want * 0.97) || (share > want * 1.03))
        fail($sformatf("class %0d share %0.4f, expected %0.4f", c, share, want));
    end
    $display("class 4 (DRR, 100 Mb/s): %0d bytes, class 5 (strict, 25 Mb/s): %0d, class 7 (strict, 200 Mb/s): %0d, in %0d cycles",
             bytes[4], bytes[5], bytes[7], cycle);
    for (int c = 4; c < 8; c++)
      if ((c != 6) && (bytes[c] == 0))
        fail($sformatf("shaped class %0d sent nothing", c));
    readback_all("held");
  endtask

    // the DRR example: class 0 shaped, resumes its turn without a new quantum
  task automatic test_drr_example();
    logic [31:0] v;
    int     stops;
    int     want [6];
    longint seen;

    want = '{32'h20000 | 2000, 32'h20000 | 1000, 0, 32'h20000 | 2000, 32'h20000 | 1000, 0};
    hold();
    traffic_off();
    class_full[0] = 1'b1;
    class_full[1] = 1'b1;
    class_len[0]  = 1000;
    class_len[1]  = 1000;
    set_quantum(0, 3000);
    set_quantum(1, 3000);
    clear_of_refill(0);
    set_rate(0, 64, 0, 0);
    clear_of_refill(0);
    set_level(0, 0);
    write_shape(8'h01);
    log_cycle.delete();
    log_class.delete();
    release_hold();
    stops = 0;
    seen  = 0;
    while (stops < 6) begin
      // a grant of class 1 right after one of class 0 ends the class 0 turn
      @(posedge clk);
      if ((log_class.size() >= 2) && (log_cycle[$] != seen) && (log_class[$] == 1) && (log_class[$ - 1] == 0)) begin
        seen = log_cycle[$];
        hold();
        read_reg(A_DEFICIT, v);
        $display("drr_example: class 0 stopped, DEFICIT 0x%05h, level %0d", v, level[0]);
        if (v != 32'(want[stops]))
          fail($sformatf("class 0 stop %0d: DEFICIT 0x%05h, expected 0x%05h", stops, v, want[stops]));
        check_deficit(0, "drr_example");
        read_reg(A_STATUS, v);
        if (v[3] && (v[2:0] != 3'd1))
          fail($sformatf("STATUS gives class %0d the turn, class 1 has it", v[2:0]));
        release_hold();
        stops++;
      end
      if (cycle > 400000) begin
        fail("class 0 did not stop six times in 400,000 cycles");
        break;
      end
    end
    $display("drr_example: %0d frames of class 0, %0d of class 1", grants[0], grants[1]);
  endtask

  // a charge and a refill of one class requested close together
  task automatic test_order();
    int same_cycle;

    // A charge and a refill of one class requested in one cycle run charge first, and
    // otherwise in the order of their requests. With B = 0 and the level at 0 the order
    // shows: charge first gives 0 again, refill first -64.
    hold();
    traffic_off();
    write_reg(A_MODE, 32'h80);
    clear_of_refill(7);
    set_rate(7, 64, 0, 0);
    write_shape(8'h80);
    same_cycle = 0;
    for (int x = -3; x <= 2; x++) begin
      longint r;
      clear_of_refill(7);
      set_level(7, 0);
      backlog[7].push_back(64);
      log_cycle.delete();
      log_class.delete();
      r = ((cycle + 300) / 256) * 256 + refill_offset(7);
      // deq_ready rises in cycle r + x - 1, the decision follows, the handshake after it
      @(negedge clk);
      while (cycle < r + x - 2)
        @(negedge clk);
      busy_left = 0;
      hold_port = 1'b0;
      @(negedge clk);
      hold_port = 1'b1;
      run_cycles(40);
      check_level(7, "charge and refill close together");
      if (log_cycle.size() != 1)
        fail($sformatf("%0d grants of class 7, expected 1", log_cycle.size()));
      else begin
        $display("order: handshake %0d cycles from the refill request, level %0d", log_cycle[0] - r, level[7]);
        if (log_cycle[0] == r)
          same_cycle++;
      end
    end
    if (same_cycle == 0)
      fail("no handshake fell in the cycle of the refill request");
    backlog[7].delete();
  endtask

  // strict and DRR classes, shaped and unshaped, random configuration and traffic
  task automatic test_mix();
    for (int round = 0; round < 12; round++) begin
      bit short_quanta;
      short_quanta = (round % 4) == 3;
      hold();
      traffic_off();
      for (int c = 0; c < NCLASS; c++) begin
        class_pct[c]  = urand(30);
        class_full[c] = urand(3) == 0;
      end
      always_ready = (round % 3) == 2;
      offer_limit = short_quanta ? 3000 : 150;
      random_config(short_quanta);
      release_hold();
      for (int i = 0; i < 5; i++) begin
        run_deqs(400);
        hold();
        readback_all($sformatf("mix round %0d", round));
        release_hold();
      end
    end
  endtask

    // shaping off: every decision and register answer in the same cycle as release 1.0
  task automatic test_off();
    logic [31:0] v;
    logic [31:0] want;

    for (int round = 0; round < 12; round++) begin
      if (round == 9) begin
        // LEVEL and RATE are new registers, so they are written with the comparison off
        hold();
        lockstep = 1'b0;
        for (int c = 0; c < NCLASS; c++) begin
          set_rate(c, 1 + 100 * c, c % 8, 3 * c);
          set_level(c, (c % 2 == 0) ? -1000 - c : 500 + c);
        end
        read_reg(A_SHAPE, v);
        if (v != '0)
          fail($sformatf("SHAPE reads 0x%08h with shaping off", v));
        repeat (4) @(posedge clk);
        lockstep = 1'b1;
        release_hold();
      end
      if (round == 8) begin
        // Reset in mid-traffic, and accesses in the first cycles after it. Release 1.0
        // sweeps 16 words and the scheduler 32, so the answers are compared from the next
        // cycle on, with the port held until then.
        run_cycles(urand(300));
        @(negedge clk);
        lockstep  = 1'b0;
        hold_port = 1'b1;
        rst_n     = 1'b0;
        ref_reset();
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        access_at(1'b1, A_QUANTUM + 8'd8, 32'd700, 0, v);
        access_at(1'b0, A_DEFICIT + 8'd8, '0, cycle + 1, v);
        access_at(1'b1, A_SHAPE, 32'h0, cycle + 1, v);
        run_cycles(4);
        lockstep = 1'b1;
      end
      hold();
      write_reg(A_MODE, 32'(8'(urand(256)) & 8'(urand(256))));
      for (int c = 0; c < NCLASS; c++) begin
        set_quantum(c, 64 + urand(4000));
        class_pct[c] = 5 + urand(15);
      end
      write_reg(A_SHAPE, 32'h0);
      offer_limit = 2000;
      release_hold();
      for (int i = 0; i < 10; i++) begin
        run_deqs(200);
        case (urand(5))
          0: read_reg(A_DEFICIT + 8'(4 * urand(8)), v);
          1: read_reg(A_QUANTUM + 8'(4 * urand(8)), v);
          2: read_reg(A_STATUS, v);
          3: read_reg(A_SHAPE, v);
          default: set_quantum(urand(8), 64 + urand(4000));
        endcase
      end
    end
    hold();
    lockstep = 1'b0;
    for (int c = 0; c < NCLASS; c++) begin
      check_level(c, "shaping off");
      if (level[c] != ((c % 2 == 0) ? -1000 - c : 500 + c))
        fail($sformatf("level of unshaped class %0d changed to %0d", c, level[c]));
      read_reg(A_RATE + 8'(4 * c), v);
      want = rate_word(1 + 100 * c, c % 8, 3 * c);
      if (v != want)
        fail($sformatf("RATE %0d reads 0x%05h, written 0x%05h", c, v, want));
    end
    $display("off: %0d dequeues, %0d cycles compared with release 1.0", deqs, lockstep_cycles);
    if (lockstep_cycles < 100000)
      fail($sformatf("only %0d cycles compared with release 1.0", lockstep_cycles));
  endtask

    // RATE and LEVEL written under traffic and against a refill, SHAPE around a refill
  task automatic test_writes();
    int     k;
    int     start_ok [3];
    int     offsets [$];
    longint r;

    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;
    write_reg(A_MODE, 32'h81);
    clear_of_refill(7);
    set_rate(7, 200, 0, 1);
    clear_of_refill(0);
    set_rate(0, 100, 1, 0);
    clear_of_refill(3);
    set_rate(3, 300, 0, 2);
    write_shape(8'h89);
    release_hold();

    // rate and burst written under traffic, used from the next refill
    for (int i = 0; i < 60; i++) begin
      run_cycles(200 + urand(3000));
      k = (i % 3 == 0) ? 7 : ((i % 3 == 1) ? 0 : 3);
      clear_of_refill(k);
      set_rate(k, 1 + urand(1023), urand(4), urand(3));
      if (i % 10 == 9) begin
        hold();
        readback_all($sformatf("rate write %0d", i));
        release_hold();
      end
    end

    // A new E: credit from the first refill after the write, in rounds that are
    // multiples of the new 2^E only
    hold();
    traffic_off();
    write_shape(8'h08);
    clear_of_refill(3);
    set_rate(3, 50, 0, 31);
    clear_of_refill(3);
    set_level(3, -60000);
    run_cycles(1000);
    clear_of_refill(3);
    set_rate(3, 50, 3, 31);
    for (int i = 0; i < 24; i++) begin
      int was;
      was = level[3];
      align((refill_offset(3) + 40) % 256);
      check_level(3, "after a change of E");
      if ((((cycle >> 8) % 8) == 0) != (level[3] != was))
        fail($sformatf("class 3 with E now 3: level %0d to %0d in round %0d", was, level[3], (cycle >> 8) & 127));
    end

    // LEVEL and RATE written in cycles -4 to 8 from the refill request of class 3. The
    // refill starts in one fixed cycle, and each outcome must fit that cycle.
    start_ok = '{1, 1, 1};
    offsets.delete();
    for (int pass = 0; pass < 2; pass++)
      for (int d = -4; d <= 8; d++) begin
        int          w_level;
        int          got;
        longint      w;
        logic [31:0] v0;
        r = ((cycle + 400) / 256) * 256 + refill_offset(3);
        @(negedge clk);
        while (cycle + 1 < r - 150)
          @(negedge clk);
        set_rate(3, 100, 0, 31);
        set_level(3, -5000);
        w_level = -3000 - 10 * (d + 4);
        if (pass == 0)
          access_at(1'b1, A_LEVEL + 8'(4 * 3), 32'(w_level) & 32'h3FFFF, r + d, v0);
        else
          access_at(1'b1, A_RATE + 8'(4 * 3), rate_word(7, 0, 31), r + d, v0);
        // a write is acknowledged in the cycle after it takes the RAM
        w = ack_cycle - 1;
        access_at(1'b0, A_LEVEL + 8'(4 * 3), '0, r + 30, v0);
        got = int'(signed'(v0[17:0]));
        $display("writes: %s requested %0d cycles from the refill request, took the RAM %0d cycles from it, level %0d",
                 choose(pass == 0, "LEVEL", "RATE"), d, w - r, got);
        if (pass == 0)
          settle_start("LEVEL write against a refill", start_ok, r, w, got, w_level, w_level + 100);
        else
          settle_start("RATE write against a refill", start_ok, r, w, got, -5000 + 100, -5000 + 7);
        offsets.push_back(int'(w - r));
        level[3]       = got;
        held[3]        = got < 0;
        model_serial++;
      end
    check_meetings("refill", start_ok, offsets);
    clear_of_refill(3);
    set_rate(3, 100, 0, 31);

    // SHAPE cleared after the refill request: the refill is made. SHAPE set after the
    // request: no refill in that round.
    write_shape(8'h08);
    clear_of_refill(3);
    set_level(3, -2000);
    align(refill_offset(3) + 1);
    write_reg(A_SHAPE, 32'h00);
    run_cycles(30);
    check_level(3, "SHAPE cleared after the refill request");
    if (level[3] != -1900)
      fail($sformatf("SHAPE cleared after a refill request: level %0d, expected -1,900", level[3]));
    align(refill_offset(3) + 1);
    write_reg(A_SHAPE, 32'h08);
    run_cycles(30);
    check_level(3, "SHAPE set after the refill request");
    if (level[3] != -1900)
      fail($sformatf("SHAPE set after a refill request: level %0d, expected -1,900", level[3]));
    align(refill_offset(3) - 4);
    write_reg(A_SHAPE, 32'h00);
    run_cycles(30);
    check_level(3, "SHAPE cleared was_level the refill request");
    if (level[3] != -1900)
      fail($sformatf("SHAPE cleared 4 cycles was_level a refill request: level %0d, expected -1,900 without that refill", level[3]));

    // B lowered from 31 to 0 with a full bucket: the level stays, and the class sends what
    // it holds, unless LEVEL is written after the RATE write
    for (int i = 0; i < 2; i++) begin
      int top;
      int want;
      hold();
      traffic_off();
      write_reg(A_MODE, 32'h10);
      clear_of_refill(4);
      set_rate(4, 1023, 0, 31);
      clear_of_refill(4);
      set_level(4, 60000);
      write_shape(8'h10);
      run_cycles(20 * 256);
      top = top_level(60000, 1023, 31);
      check_level(4, "full at B = 31");
      clear_of_refill(4);
      set_rate(4, 64, 0, 0);
      if (i == 1) begin
        clear_of_refill(4);
        set_level(4, 0);
      end
      want = (i == 0) ? top / 1518 + 1 : 1;
      class_full[4] = 1'b1;
      class_len[4]  = 1518;
      always_ready  = 1'b1;
      clear_counts();
      align((refill_offset(4) + 20) % 256);
      release_hold();
      run_cycles(800);
      $display("writes: B lowered from 31 to 0 at level %0d%s: %0d frames back to back, %0d expected", top,
               choose(i == 1, " and LEVEL written 0", ""), grants[4], want);
      if (grants[4] != want)
        fail($sformatf("B lowered from 31 to 0%s: %0d frames, expected %0d", choose(i == 1, " and LEVEL written 0", ""),
                       grants[4], want));
      hold();
      check_level(4, "after B was lowered");
    end
    traffic_off();
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;

    // an unshaped class with a negative level still sends, and is held once shaped
    write_shape(8'h00);
    clear_of_refill(3);
    set_level(3, -700);
    write_reg(A_MODE, 32'h08);
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;
    clear_counts();
    release_hold();
    run_deqs(20);
    hold();
    if (grants[3] < 15)
      fail($sformatf("unshaped strict class 3 with level -700 sent %0d of 20 frames", grants[3]));
    check_level(3, "unshaped class");
    clear_of_refill(3);
    set_rate(3, 0, 0, 0);
    write_shape(8'h08);
    clear_counts();
    release_hold();
    run_deqs(200);
    hold();
    if (grants[3] != 0)
      fail($sformatf("class 3 shaped at level -700 with M = 0 sent %0d frames", grants[3]));
    // clearing SHAPE lets it send again and leaves the level
    write_shape(8'h00);
    clear_counts();
    release_hold();
    run_deqs(20);
    hold();
    if (grants[3] < 15)
      fail($sformatf("class 3 unshaped again sent %0d of 20 frames", grants[3]));
    check_level(3, "SHAPE cleared");
    if (level[3] != -700)
      fail($sformatf("class 3 level %0d after sending unshaped, expected -700", level[3]));
    readback_all("writes");
    hold();
    release_hold();
  endtask

    // grants and charges that meet register writes
  task automatic test_collide();
    logic [31:0] v;
    int level_at;
    int sent;
    int start_ok [3];
    int offsets [$];

    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;
    class_len[7] = 100;
    write_reg(A_MODE, 32'h80);
    clear_of_refill(7);
    set_rate(7, 0, 0, 0);
    clear_of_refill(7);
    set_level(7, 20000);
    write_shape(8'h80);
    release_hold();

    // LEVEL written in the cycle of a handshake of its class: the charge applies to it
    wait_handshake(7);
    sent = grants[7];
    write_now(A_LEVEL + 8'(4 * 7), 32'd5000);
    hold();
    sent = grants[7] - sent;
    check_level(7, "LEVEL written at the handshake");
    if (level[7] != 5000 - 100 * sent)
      fail($sformatf("LEVEL written at a handshake: level %0d after %0d frames, expected %0d", level[7], sent,
                     5000 - 100 * sent));

    // LEVEL written near the bottom at a handshake: the charge would wrap the level, so it
    // is not written back and the written level stays
    clear_of_refill(7);
    set_level(7, 20000);
    release_hold();
    wait_handshake(7);
    write_now(A_LEVEL + 8'(4 * 7), 32'h20048);
    hold();
    check_level(7, "LEVEL -131,000 written at the handshake");
    if (level[7] != -131000)
      fail($sformatf("LEVEL -131,000 written at a handshake: level %0d, the charge must not be written back", level[7]));

    // LEVEL written 0 to 6 cycles after a handshake, with the port held from it, so that
    // exactly one charge meets the write
    start_ok = '{1, 1, 1};
    for (int d = 0; d <= 6; d++) begin
      int          w_level;
      int          got;
      longint      h;
      longint      w;
      logic [31:0] v0;
      clear_of_refill(7);
      set_level(7, 20000);
      release_hold();
      // a refill of the class close to the handshake would delay the charge
      do
        wait_handshake(7);
      while (near_refill(7, cycle));
      hold_port = 1'b1;
      h = cycle;
      w_level = 8000 + 10 * d;
      if (d == 0)
        write_now(A_LEVEL + 8'(4 * 7), 32'(w_level));
      else
        access_at(1'b1, A_LEVEL + 8'(4 * 7), 32'(w_level), h + d, v0);
      w = ack_cycle - 1;
      hold();
      clear_of_refill(7);
      read_reg(A_LEVEL + 8'(4 * 7), v0);
      got = int'(signed'(v0[17:0]));
      $display("collide: LEVEL requested %0d cycles after a handshake took the RAM %0d cycles after it, level %0d", d,
               w - h, got);
      settle_start("LEVEL write against a charge", start_ok, h, w, got, w_level, w_level - 100);
      offsets.push_back(int'(w - h));
      level[7] = got;
      held[7]  = got < 0;
      model_serial++;
    end
    check_meetings("charge", start_ok, offsets);

    // SHAPE cleared in the cycle after a handshake: that grant is still charged, and the
    // class, now below 0, sends from the next decision
    clear_of_refill(7);
    set_level(7, 50);
    clear_counts();
    release_hold();
    wait_handshake(7);
    level_at = level[7];
    access_at(1'b1, A_SHAPE, 32'h0, cycle + 1, v);
    run_deqs(30);
    hold();
    check_level(7, "SHAPE cleared after the handshake");
    if (level[7] != level_at - 100)
      fail($sformatf("SHAPE cleared after a handshake: level %0d, expected %0d from one charge", level[7], level_at - 100));
    if (grants[7] < 20)
      fail($sformatf("class 7 unshaped at level %0d sent %0d of 30 frames", level[7], grants[7]));

    // LEVEL written while the turn changes of a decision run: the decision takes either
    // flag, and the level is the written one
    traffic_off();
    for (int c = 1; c <= 3; c++) begin
      class_full[c] = 1'b1;
      class_len[c]  = 1000;
      set_quantum(c, 1000);
    end
    write_reg(A_MODE, 32'h0);
    clear_of_refill(2);
    set_rate(2, 0, 0, 0);
    clear_of_refill(2);
    set_level(2, -1);
    write_shape(8'h04);
    release_hold();
    run_deqs(20);
    if (grants[2] != 0)
      fail("class 2 below 0 with M = 0 was sent");
    for (int i = 0; i < 8; i++) begin
      wait_handshake(1);
      repeat (urand(16)) @(negedge clk);
      write_now(A_LEVEL + 8'(4 * 2), (i % 2 == 0) ? 32'd0 : 32'h3FFFF);
      run_deqs(6);
    end

    // SHAPE set in the cycle in which the turn change to its class starts: the turn ends
    // with that class, which is then held and passes the turn on, keeping its deficit of
    // 1,000 with the resume flag
    hold();
    write_shape(8'h00);
    clear_of_refill(2);
    set_level(2, -1);
    release_hold();
    run_deqs(12);
    for (int i = 0; i < 3; i++) begin
      int sent;
      wait_handshake(1);
      hold_port = 1'b1;
      repeat (20) @(negedge clk);
      arrivals();
      busy_left = 0;
      hold_port = 1'b0;
      // deq_ready is high from the next cycle, in which class 1 passes the turn to class 2
      @(negedge clk);
      sent = grants[2];
      write_now(A_SHAPE, 32'h04);
      hold();
      read_reg(A_DEFICIT + 8'(4 * 2), v);
      $display("collide: SHAPE set as the turn passed to class 2: DEFICIT 2 reads 0x%05h, %0d frames of class 2 since",
               v, grants[2] - sent);
      if (v != (32'h20000 | 32'd1000))
        fail($sformatf("SHAPE set during the turn change to class 2: DEFICIT 2 reads 0x%05h, expected 0x%05h", v,
                       32'h20000 | 32'd1000));
      if (grants[2] != sent)
        fail("class 2, shaped at level -1 during the turn change to it, was sent");
      check_deficit(2, "SHAPE set during the turn change");
      write_shape(8'h00);
      release_hold();
      run_deqs(12);
    end
    hold();
    readback_all("collide");
  endtask

    // reset values, readback of every field, unlisted addresses, acknowledge timing
  task automatic test_regs();
    logic [31:0] v;
    logic [31:0] want;

    read_reg(A_SHAPE, v);
    if (v != '0)
      fail($sformatf("SHAPE reads 0x%08h after reset", v));
    read_reg(A_MODE, v);
    if (v != '0)
      fail($sformatf("MODE reads 0x%08h after reset", v));
    read_reg(A_STATUS, v);
    if (v != 32'h10)
      fail($sformatf("STATUS reads 0x%08h after reset, expected the state RAM initialised and no turn", v));
    write_reg(A_SHAPE, 32'hFFFF_FF5A);
    read_reg(A_SHAPE, v);
    if (v != 32'h5A)
      fail($sformatf("SHAPE reads 0x%08h after 0xffffff5a", v));
    write_reg(A_SHAPE, 32'hFFFF_FFA5);
    read_reg(A_SHAPE, v);
    if (v != 32'hA5)
      fail($sformatf("SHAPE reads 0x%08h after 0xffffffa5", v));
    write_reg(A_SHAPE, 32'h0);

    // each field alone, then distinct values per class so that an aliased address shows
    for (int c = 0; c < NCLASS; c++)
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        write_reg(A_RATE + 8'(4 * c), 32'h1 << bit_index);
        read_reg(A_RATE + 8'(4 * c), v);
        if (v != (32'h1 << bit_index))
          fail($sformatf("RATE %0d reads 0x%08h after 0x%05h", c, v, 32'h1 << bit_index));
        write_reg(A_LEVEL + 8'(4 * c), 32'h1 << bit_index);
        read_reg(A_LEVEL + 8'(4 * c), v);
        if (v != (32'h1 << bit_index))
          fail($sformatf("LEVEL %0d reads 0x%08h after 0x%05h", c, v, 32'h1 << bit_index));
      end
    for (int c = 0; c < NCLASS; c++) begin
      write_reg(A_LEVEL + 8'(4 * c), 32'hFFFC_0000 | 32'(18'h20000 + 18'(c * 4097)));
      write_reg(A_RATE + 8'(4 * c), 32'hFFFC_0000 | 32'(18'h3FFFF - 18'(c * 9001)));
    end
    for (int c = 0; c < NCLASS; c++) begin
      read_reg(A_LEVEL + 8'(4 * c), v);
      want = 32'(18'h20000 + 18'(c * 4097));
      if (v != want)
        fail($sformatf("LEVEL %0d reads 0x%08h, written 0x%05h", c, v, want));
      read_reg(A_RATE + 8'(4 * c), v);
      want = 32'(18'h3FFFF - 18'(c * 9001));
      if (v != want)
        fail($sformatf("RATE %0d reads 0x%08h, written 0x%05h", c, v, want));
      read_reg(A_QUANTUM + 8'(4 * c), v);
      if (v != 32'd1536)
        fail($sformatf("QUANTUM %0d reads %0d after LEVEL and RATE writes", c, v));
      read_reg(A_DEFICIT + 8'(4 * c), v);
      if (v != '0)
        fail($sformatf("DEFICIT %0d reads 0x%08h after LEVEL and RATE writes", c, v));
    end
    // M, E and B at their largest and smallest, as the rate field gives them
    for (int c = 0; c < NCLASS; c++) begin
      write_reg(A_RATE + 8'(4 * c), rate_word(1023, 0, 0));
      read_reg(A_RATE + 8'(4 * c), v);
      if (v != rate_word(1023, 0, 0))
        fail($sformatf("RATE %0d with M = 1,023 reads 0x%05h", c, v));
      write_reg(A_RATE + 8'(4 * c), rate_word(0, 7, 31));
      read_reg(A_RATE + 8'(4 * c), v);
      if (v != rate_word(0, 7, 31))
        fail($sformatf("RATE %0d with E = 7 and B = 31 reads 0x%05h", c, v));
    end
    read_reg(A_LEVEL, v);
    if (v != 32'h20000)
      fail("LEVEL 0 of -131,072 does not read 0x20000 with bits 31 to 18 clear");

    // addresses that are not listed, and DEFICIT, which is read only
    for (int a = 8'h0C; a < 8'h40; a += 4) begin
      write_reg(8'(a), 32'hFFFF_FFFF);
      read_reg(8'(a), v);
      if (v != '0)
        fail($sformatf("unlisted register 0x%02h reads 0x%08h after a write", a, v));
    end
    for (int a = 8'hC0; a < 9'h100; a += 4) begin
      write_reg(8'(a), 32'hFFFF_FFFF);
      read_reg(8'(a), v);
      if (v != '0)
        fail($sformatf("unlisted register 0x%02h reads 0x%08h after a write", a, v));
    end
    write_reg(A_DEFICIT + 8'd12, 32'h1234);
    read_reg(A_DEFICIT + 8'd12, v);
    if (v != '0)
      fail($sformatf("DEFICIT 3 reads 0x%08h after a write, it is read only", v));
    read_reg(A_SHAPE, v);
    if (v != '0)
      fail($sformatf("SHAPE reads 0x%08h after writes to unlisted addresses", v));

    // every register again under shaped traffic, acknowledged within 10 cycles
    for (int c = 0; c < NCLASS; c++) begin
      write_reg(A_LEVEL + 8'(4 * c), 32'd0);
      write_reg(A_RATE + 8'(4 * c), rate_word(200 + c, c % 3, 1));
    end
    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;
    write_reg(A_MODE, 32'hC0);
    write_shape(8'hF5);
    release_hold();
    for (int i = 0; i < 300; i++) begin
      int c;
      c = urand(8);
      run_cycles(urand(100));
      case (urand(6))
        0: read_reg(A_LEVEL + 8'(4 * c), v);
        1: read_reg(A_RATE + 8'(4 * c), v);
        2: read_reg(A_QUANTUM + 8'(4 * c), v);
        3: read_reg(A_DEFICIT + 8'(4 * c), v);
        4: read_reg(A_SHAPE, v);
        default: begin
          clear_of_refill(c);
          set_rate(c, 200 + urand(800), urand(3), urand(4));
        end
      endcase
    end
    hold();
    readback_all("regs under traffic");
    for (int c = 0; c < NCLASS; c++) begin
      read_reg(A_RATE + 8'(4 * c), v);
      if (v != rate_word(ref_mantissa[c], ref_exponent[c], ref_burst[c]))
        fail($sformatf("RATE %0d reads 0x%05h, last written 0x%05h", c, v,
                       rate_word(ref_mantissa[c], ref_exponent[c], ref_burst[c])));
    end
    read_reg(A_SHAPE, v);
    if (v != 32'hF5)
      fail($sformatf("SHAPE reads 0x%08h, written 0xf5", v));
    release_hold();
  endtask

  // reset in mid-traffic with shaping on, accesses in the first cycle after it, and resets
  // that cut LEVEL and RATE writes short
  task automatic test_reset();
    logic [31:0] v;
    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++) begin
      class_full[c] = 1'b1;
      class_len[c]  = 64 + 100 * c;
      set_quantum(c, 500 + 300 * c);
    end
    write_reg(A_MODE, 32'hC1);
    for (int c = 0; c < NCLASS; c++) begin
      clear_of_refill(c);
      set_rate(c, 50 + 60 * c, c % 2, c);
      clear_of_refill(c);
      set_level(c, 300 * c - 1000);
    end
    write_shape(8'hFF);
    release_hold();

    for (int i = 0; i < 6; i++) begin
      longint first_grant;
      run_deqs(200 + urand(300));
      run_cycles(urand(40));
      // the port is ready from the first cycle after the reset, so that a decision made
      // during the sweep would show
      @(negedge clk);
      ready_after_reset = 1'b1;
      rst_n = 1'b0;
      ref_reset();
      log_cycle.delete();
      log_class.delete();
      repeat (2 + urand(3)) @(posedge clk);
      #1 rst_n = 1'b1;

      case (i % 3)
        0: begin
          access_at(1'b0, A_LEVEL + 8'd20, '0, 0, v);
          compare_level(5, v, "read in the first cycle after reset");
        end
        1: access_at(1'b1, A_QUANTUM + 8'd8, 32'd1536, 0, v);
        default: begin
          // STATUS is answered during the sweep and shows the state RAM not yet initialised
          access_at(1'b0, A_STATUS, '0, 0, v);
          if (v[4] != 1'b0)
            fail($sformatf("STATUS read in cycle 0 after reset gives 0x%08h, the state RAM initialised", v));
          access_at(1'b0, A_RATE + 8'd12, '0, cycle + 1, v);
        end
      endcase
      $display("reset %0d: access in cycle 0 after reset acknowledged after %0d cycles", i, ack_cycles);
      if ((i % 3 == 2) && (v != '0))
        fail($sformatf("RATE 3 read in the first cycle after reset gives 0x%05h", v));
      hold();
      ready_after_reset = 1'b0;
      first_grant = (log_cycle.size() != 0) ? log_cycle[0] : -1;
      $display("reset %0d: first grant after reset in cycle %0d", i, first_grant);
      if ((first_grant >= 0) && (first_grant <= SWEEP_CYCLES))
        fail($sformatf("grant in cycle %0d after reset, during the sweep of cycles 0 to %0d", first_grant,
                       SWEEP_CYCLES - 1));
      read_reg(A_SHAPE, v);
      if (v != '0)
        fail($sformatf("SHAPE reads 0x%08h after reset", v));
      read_reg(A_MODE, v);
      if (v != '0)
        fail($sformatf("MODE reads 0x%08h after reset", v));
      read_reg(A_STATUS, v);
      if (v[4] != 1'b1)
        fail($sformatf("STATUS reads 0x%08h after reset, the state RAM not initialised", v));
      for (int c = 0; c < NCLASS; c++) begin
        check_level(c, "after reset");
        read_reg(A_RATE + 8'(4 * c), v);
        if (v != '0)
          fail($sformatf("RATE %0d reads 0x%05h after reset, expected 0", c, v));
        read_reg(A_QUANTUM + 8'(4 * c), v);
        if (v != 32'd1536)
          fail($sformatf("QUANTUM %0d reads %0d after reset", c, v));
        check_deficit(c, "after reset");
      end

      // shaped again with rates and levels written
      for (int c = 0; c < NCLASS; c++) begin
        set_quantum(c, 500 + 300 * c);
        clear_of_refill(c);
        set_rate(c, 50 + 60 * c, c % 2, c);
        clear_of_refill(c);
        set_level(c, 300 * c - 1000 - 100 * i);
      end
      write_reg(A_MODE, 32'hC1);
      write_shape(8'hFF);
      clear_counts();
      release_hold();
    end
    run_deqs(500);
    hold();
    readback_all("after the resets");

    // shaped again after a reset with only its RATE written, the class starts from an empty
    // bucket: one 1,518-byte frame from level 0, then held at -1,518
    traffic_off();
    write_shape(8'h00);
    clear_of_refill(3);
    set_level(3, -1000);
    do_reset();
    run_cycles(40);
    write_reg(A_MODE, 32'h08);
    set_rate(3, 64, 0, 0);
    class_full[3] = 1'b1;
    class_len[3]  = 1518;
    clear_counts();
    align((refill_offset(3) + 20) % 256);
    write_reg(A_SHAPE, 32'h08);
    release_hold();
    run_cycles(150);
    $display("reset: class 3 shaped again with only RATE written sent %0d frames", grants[3]);
    if (grants[3] != 1)
      fail($sformatf("class 3 shaped again from an empty bucket sent %0d frames, expected 1", grants[3]));
    check_level(3, "shaped again after a reset");
    if (level[3] != -1518)
      fail($sformatf("class 3 level %0d after its frame, expected -1,518", level[3]));
    hold();

    // a reset asserted 1 to 4 cycles after a LEVEL or a RATE write request: the sweep leaves 0
    traffic_off();
    for (int k = 0; k < 8; k++) begin
      logic [7:0] addr;
      addr = (k < 4) ? A_LEVEL + 8'd24 : A_RATE + 8'd24;
      clear_of_refill(6);
      write_reg(addr, 32'h1_2345);
      @(negedge clk);
      rb_req.valid = 1'b1;
      rb_req.we    = 1'b1;
      rb_req.addr  = {2'(PORT), 2'b00, addr};
      rb_req.wdata = 32'h2_5432;
      @(negedge clk);
      rb_req.valid = 1'b0;
      repeat (k % 4) @(negedge clk);
      rst_n = 1'b0;
      ref_reset();
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      run_cycles(40);
      read_reg(addr, v);
      $display("reset: asserted %0d cycles after a %s write request, the register reads 0x%05h", k % 4 + 1,
               choose(k < 4, "LEVEL", "RATE"), v);
      if (v != '0)
        fail($sformatf("%s 6 reads 0x%05h after a reset %0d cycles after its write request, expected 0",
                       choose(k < 4, "LEVEL", "RATE"), v, k % 4 + 1));
    end
  endtask

    // single-bit errors in the state RAM under shaped traffic are corrected
  task automatic test_ecc();
    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++) begin
      class_full[c] = urand(2) == 1;
      class_pct[c]  = 20;
    end
    write_reg(A_MODE, 32'hC0);
    for (int c = 0; c < NCLASS; c++) begin
      clear_of_refill(c);
      set_rate(c, 100 + 100 * c, 0, 1);
      clear_of_refill(c);
      set_level(c, 0);
    end
    write_shape(8'hD7);
    release_hold();
    for (int i = 0; i < 60; i++) begin
      run_deqs(50);
      @(negedge clk);
      mem_ctl.sel        = MEM_SC_STATE0 + 8'(PORT);
      mem_ctl.inj_single = 1'b1;
      @(negedge clk);
      mem_ctl.inj_single = 1'b0;
      if (i % 10 == 9) begin
        hold();
        readback_all($sformatf("ecc %0d", i));
        release_hold();
      end
    end
    hold();
    @(negedge clk);
    mem_ctl.sel = MEM_SC_STATE0 + 8'(PORT);
    #1;
    $display("ecc: %0d corrected, %0d uncorrectable, after 60 single-bit injections", mem_stat.sbe_count,
             mem_stat.dbe_count);
    if (mem_stat.sbe_count == 0)
      fail("no corrected state RAM error counted after 60 injections");
    if (mem_stat.dbe_count != 0)
      fail("uncorrectable state RAM errors counted after single-bit injections");
    release_hold();
  endtask

    // double-bit errors in a LEVEL and a RATE word: counted, the word used as read, and the
    // level rewritten with good check bits by the next operation that changes it
  task automatic test_ecc_double();
    logic [31:0] v;
    logic [15:0] count;

    hold();
    traffic_off();
    for (int c = 0; c < NCLASS; c++)
      class_full[c] = 1'b1;
    write_reg(A_MODE, 32'h08);
    clear_of_refill(3);
    set_rate(3, 200, 0, 1);
    mem_ctl.sel = MEM_SC_STATE0 + 8'(PORT);

    // nothing else writes the state RAM while the port is held with shaping off, so the
    // next write is the LEVEL write
    @(negedge clk);
    mem_ctl.inj_double = 1'b1;
    @(negedge clk);
    mem_ctl.inj_double = 1'b0;
    set_level(3, 1000);
    read_reg(A_LEVEL + 8'(4 * 3), v);
    #1;
    $display("ecc_double: LEVEL 3 written 1000 reads %0d, %0d uncorrectable, last address %0d",
             v, mem_stat.dbe_count, mem_stat.last_addr);
    if (v != 32'(1000 ^ 3))
      fail($sformatf("LEVEL 3 with a double-bit error reads %0d, expected the stored word %0d", v, 1000 ^ 3));
    if ((mem_stat.dbe_count != 1) || (mem_stat.last_addr != 16'd14))
      fail($sformatf("double-bit error: count %0d, address %0d, expected 1 and 14", mem_stat.dbe_count, mem_stat.last_addr));
    level[3] = 1000 ^ 3;
    model_serial++;

    write_shape(8'h08);
    release_hold();
    run_cycles(4000);
    hold();
    check_level(3, "after a double-bit error");
    count = mem_stat.dbe_count;
    check_level(3, "read again");
    #1;
    if (mem_stat.dbe_count != count)
      fail("the LEVEL word still has its double-bit error after the bucket rewrote it");

    // a RATE word written with a double-bit error gives M with bits 0 and 1 flipped
    write_shape(8'h00);
    @(negedge clk);
    mem_ctl.inj_double = 1'b1;
    @(negedge clk);
    mem_ctl.inj_double = 1'b0;
    clear_of_refill(5);
    set_rate(5, 64, 0, 31);
    ref_mantissa[5] = 64 ^ 3;
    model_serial++;
    clear_of_refill(5);
    set_level(5, -10000);
    write_shape(8'h28);
    release_hold();
    run_cycles(2000);
    hold();
    check_level(5, "refills with a double-bit error in RATE");
    #1;
    $display("ecc_double: class 5 level %0d after refills of M = %0d, %0d uncorrectable", level[5], 64 ^ 3,
             mem_stat.dbe_count);
    if (mem_stat.dbe_count <= count)
      fail("the RATE word's double-bit error was not counted");
    release_hold();
    run_deqs(200);
  endtask

  // Each test runs in its own process, which keeps the generated code of one test apart from
  // the others.
  event go;
  bit   done = 1'b0;
  bit   known = 1'b0;

  initial begin
    @(go);
    if (test == "rate") begin
      known = 1'b1;
      test_rate();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "rate_low") begin
      known = 1'b1;
      test_rate_low();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "refill") begin
      known = 1'b1;
      test_refill();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "lowest") begin
      known = 1'b1;
      test_lowest();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "burst_min") begin
      known = 1'b1;
      test_burst_min();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "pause") begin
      known = 1'b1;
      test_pause();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "cap_loss") begin
      known = 1'b1;
      test_cap_loss();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "big_packet") begin
      known = 1'b1;
      test_big_packet();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "burst") begin
      known = 1'b1;
      test_burst();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "held") begin
      known = 1'b1;
      test_held();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "drr_example") begin
      known = 1'b1;
      test_drr_example();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "order") begin
      known = 1'b1;
      test_order();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "mix") begin
      known = 1'b1;
      test_mix();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "off") begin
      known = 1'b1;
      test_off();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "writes") begin
      known = 1'b1;
      test_writes();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "collide") begin
      known = 1'b1;
      test_collide();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "regs") begin
      known = 1'b1;
      test_regs();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "reset") begin
      known = 1'b1;
      test_reset();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "ecc") begin
      known = 1'b1;
      test_ecc();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    if (test == "ecc_double") begin
      known = 1'b1;
      test_ecc_double();
      done = 1'b1;
    end
  end

  initial begin
    @(go);
    #1;
    if (!known)
      $fatal(1, "unknown test %s", test);
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "mix";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    lockstep = test == "off";
    r10_on   = lockstep;

    ref_power_up();
    traffic_off();
    clear_counts();
    rb_req    = '0;
    mem_ctl   = '0;
    pkt_avail = '0;
    pkt_len   = '0;
    rst_n     = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (40) @(posedge clk);

    known = 1'b0;
    -> go;
    wait (done);

    $display("%s: %0d dequeues, longest wait for an offer while one was due %0d cycles", test, deqs, max_offer_wait);
    if (errors == 0)
      $display("PASS %s seed %0d", test, seed);
    else
      $display("FAIL %s seed %0d: %0d errors", test, seed, errors);
    $finish;
  end

endmodule
