// Age scan unit testbench: random stamps, restamps and set members against a reference model
`timescale 1ns / 1ps

module tb_age_scan;

  import tm_pkg::*;

  localparam int N    = 16;
  localparam int NSET = 4;
  localparam int IW   = $clog2(N);
  localparam int SATURATE = 2 ** (AGE_W - 1);   // 128 steps

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  logic [AGE_W-1:0]           stamp = '0;
  logic [N-1:0]               restamp = '0;
  logic [IW-1:0]              visit = '0;
  logic [AGE_W-1:0]           visit_since = '0;
  logic [NSET-1:0]            visit_member = '0;
  logic [NSET-1:0]            found;
  logic [NSET-1:0][IW-1:0]    oldest;
  logic [NSET-1:0][AGE_W-1:0] oldest_wait;

  tm_age_scan #(.N(N), .NSET(NSET)) dut (.*);

  int unsigned seed;
  int          sweeps;
  int          errors = 0;
  longint      cycle = 0;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int urand(input int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // caller state: each queue's since register and the stamp count it was taken at
  int          stamp_count = 0;
  logic [AGE_W-1:0] since [N];
  int          since_count [N];

  // Reference wait of queue q in this cycle, from the true number of steps since its stamp
  // rather than the 8-bit difference, so a wait past 256 steps is known to be saturated.
  function automatic int ref_wait(input int q);
    int steps;
    if (restamp[q])
      return 0;
    steps = stamp_count - since_count[q];
    return (steps >= SATURATE) ? 2 ** AGE_W - 1 : steps;
  endfunction

  // members of each set in the sweep under way, in visit order
  int          member_q [NSET][$];
  int          member_wait [NSET][$];
  int          member_unstamped [NSET][$];   // its wait had it not been restamped
  bit          member_stamped [NSET][$];

  // published results expected, valid once a sweep has ended
  bit          expect_valid = 1'b0;
  bit          expect_found [NSET];
  int          expect_oldest [NSET];
  int          expect_wait [NSET];

  // coverage
  int          n_sweeps = 0;
  int          n_checked = 0;
  int          n_empty = 0;
  int          n_single = 0;
  int          n_ties = 0;
  int          n_zero_ties = 0;
  int          n_restamp_visit = 0;
  int          n_restamp_decisive = 0;
  int          n_saturated = 0;
  int          n_saturated_wrapped = 0;
  int          n_wrapped_oldest = 0;
  int          n_unsaturated = 0;
  bit          was_saturated [N];

  // stimulus settings, drawn again every few dozen sweeps
  int          step_mode;         // 0 every AGE_TICK cycles, 1 one cycle in four, 2 every cycle, 3 frozen
  int          step_phase;
  int          restamp_pm;        // per mille, each queue each cycle
  int          at_visit_pct;      // restamp the visited queue in its visit cycle
  int          member_pct [NSET];
  bit   [N-1:0] sleeper;          // never restamped at random

  task automatic draw_settings();
    int choices_pm [4] = '{0, 2, 20, 200};
    int choices_member [6] = '{0, 6, 20, 50, 90, 100};
    step_mode    = urand(4);
    step_phase   = urand(AGE_TICK);
    restamp_pm   = choices_pm[urand(4)];
    at_visit_pct = (urand(3) == 0) ? 0 : 5 + urand(40);
    for (int s = 0; s < NSET; s++)
      member_pct[s] = choices_member[urand(6)];
    sleeper = '0;
    for (int k = urand(5); k > 0; k--)
      sleeper[urand(N)] = 1'b1;
  endtask

  // expected results of the sweep just ended: the largest wait, ties to the lower queue
  task automatic close_sweep();
    for (int s = 0; s < NSET; s++) begin
      int best;
      int count;
      best  = -1;
      count = 0;
      foreach (member_q[s][i])
        if (member_wait[s][i] > best)
          best = member_wait[s][i];
      expect_found[s]  = member_q[s].size() != 0;
      expect_oldest[s] = N;
      expect_wait[s]   = expect_found[s] ? best : 0;
      foreach (member_q[s][i])
        if (member_wait[s][i] == best) begin
          count++;
          if (member_q[s][i] < expect_oldest[s])
            expect_oldest[s] = member_q[s][i];
        end

      // how often each rule decided the result
      if (!expect_found[s])
        n_empty++;
      else if (member_q[s].size() == 1)
        n_single++;
      if (count > 1) begin
        n_ties++;
        if (best == 0)
          n_zero_ties++;
      end
      if (best == 2 ** AGE_W - 1) begin
        n_saturated++;
        if ((stamp_count - since_count[expect_oldest[s]]) >= 2 ** AGE_W)
          n_wrapped_oldest++;
      end
      foreach (member_q[s][i])
        if (member_stamped[s][i] && (member_unstamped[s][i] > best))
          n_restamp_decisive++;

      member_q[s].delete();
      member_wait[s].delete();
      member_unstamped[s].delete();
      member_stamped[s].delete();
    end
    expect_valid = 1'b1;
    n_sweeps++;
  endtask

  task automatic check_outputs();
    if (!expect_valid) begin
      if (found != '0)
        fail($sformatf("found %b before the first sweep ended", found));
      return;
    end
    for (int s = 0; s < NSET; s++) begin
      if (found[s] != expect_found[s])
        fail($sformatf("set %0d: found %0d, expected %0d", s, found[s], expect_found[s]));
      else if (expect_found[s] && (int'(oldest[s]) != expect_oldest[s]))
        fail($sformatf("set %0d: oldest queue %0d with wait %0d, expected queue %0d with wait %0d",
                       s, oldest[s], oldest_wait[s], expect_oldest[s], expect_wait[s]));
      if (int'(oldest_wait[s]) != expect_wait[s])
        fail($sformatf("set %0d: oldest_wait %0d, expected %0d (queue %0d, found %0d)",
                       s, oldest_wait[s], expect_wait[s], expect_oldest[s], expect_found[s]));
    end
    n_checked++;
  endtask

  // One cycle: check what the last edge published, then drive the inputs for the next edge
  // and apply them to the reference as that edge will.
  task automatic step_cycle();
    int q;
    @(negedge clk);
    check_outputs();

    // stamp of this cycle
    case (step_mode)
      0: if ((cycle % AGE_TICK) == step_phase) stamp_count++;
      1: if (urand(4) == 0) stamp_count++;
      2: stamp_count++;
      default: ;
    endcase
    stamp = AGE_W'(stamp_count);

    // restamps, the visited queue sometimes in its own visit cycle
    q = int'(cycle % N);
    for (int r = 0; r < N; r++)
      restamp[r] = !sleeper[r] && (urand(1000) < restamp_pm);
    if (!sleeper[q] && (urand(100) < at_visit_pct))
      restamp[q] = 1'b1;

    visit        = IW'(q);
    visit_since  = since[q];
    for (int s = 0; s < NSET; s++)
      visit_member[s] = urand(100) < member_pct[s];

    // reference
    begin
      int wait_now;
      int steps;
      steps    = stamp_count - since_count[q];
      wait_now = ref_wait(q);
      for (int s = 0; s < NSET; s++)
        if (visit_member[s]) begin
          member_q[s].push_back(q);
          member_wait[s].push_back(wait_now);
          member_unstamped[s].push_back((steps >= SATURATE) ? 2 ** AGE_W - 1 : steps);
          member_stamped[s].push_back(restamp[q]);
        end
      if (visit_member != '0) begin
        if (restamp[q])
          n_restamp_visit++;
        else if ((steps >= 2 ** AGE_W) && ((steps % 2 ** AGE_W) < SATURATE))
          n_saturated_wrapped++;
        if (!restamp[q] && was_saturated[q] && (wait_now < SATURATE))
          n_unsaturated++;
      end
      was_saturated[q] = (wait_now == 2 ** AGE_W - 1);
    end
    for (int r = 0; r < N; r++)
      if (restamp[r]) begin
        since[r]       = stamp;
        since_count[r] = stamp_count;
      end
    if (q == N - 1)
      close_sweep();
    cycle++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sweeps=%d", sweeps))
      sweeps = 6000;
    void'($urandom(seed));
    for (int q = 0; q < N; q++) begin
      since[q]         = '0;
      since_count[q]   = 0;
      was_saturated[q] = 1'b0;
    end
    draw_settings();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_outputs();

    // A few hundred cycles with no restamps and the stamp stepping every cycle first, so that
    // every queue waits past 256 steps before the random sweeps.
    step_mode  = 2;
    restamp_pm = 0;
    at_visit_pct = 0;
    sleeper    = '1;
    for (int s = 0; s < NSET; s++)
      member_pct[s] = 50;
    repeat (20 * N) step_cycle();

    while (n_sweeps < sweeps) begin
      if ((n_sweeps % 40) == 0 && (cycle % N) == 0)
        draw_settings();
      step_cycle();
    end
    @(negedge clk);
    check_outputs();

    $display("%0d sweeps, outputs checked in %0d cycles", n_sweeps, n_checked);
    $display("published: %0d empty sets, %0d with one member, %0d ties (%0d at wait 0), %0d at wait 255 (%0d from a queue past 256 steps)",
             n_empty, n_single, n_ties, n_zero_ties, n_saturated, n_wrapped_oldest);
    $display("members restamped at their visit %0d (%0d would have been the oldest), saturated past 256 steps with a low 8-bit wait %0d, back from 255 after a restamp %0d",
             n_restamp_visit, n_restamp_decisive, n_saturated_wrapped, n_unsaturated);
    if (n_sweeps < sweeps)
      fail("too few sweeps");
    if ((n_empty < 100) || (n_single < 100) || (n_ties < 100) || (n_zero_ties < 20)
        || (n_saturated < 100) || (n_wrapped_oldest < 20) || (n_restamp_decisive < 50)
        || (n_saturated_wrapped < 100) || (n_unsaturated < 50))
      fail("a case was not reached often enough");
    if (errors == 0)
      $display("PASS age_scan seed %0d", seed);
    else
      $display("FAIL age_scan seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
