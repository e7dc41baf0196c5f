// Age scan: finds the oldest member of each of several queue sets by visiting one queue a
// cycle, so a sweep of N queues takes N cycles, one stamp step when N is AGE_TICK. The
// results of a sweep are published at its end and hold through the next sweep. A wait that
// reaches half the stamp range reads as the largest wait until the queue is stamped again, so
// a queue that waits long never wraps round to look young.
module tm_age_scan
  import tm_pkg::*;
#(
  parameter int N    = 16,
  parameter int NSET = 4,
  localparam int IW  = $clog2(N)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [AGE_W-1:0]            stamp,
  input  logic [N-1:0]                restamp,       // queue takes a new stamp this cycle
  input  logic [IW-1:0]               visit,         // 0 to N-1 in turn, one a cycle
  input  logic [AGE_W-1:0]            visit_since,   // stamp of the visited queue
  input  logic [NSET-1:0]             visit_member,  // the visited queue in each set
  output logic [NSET-1:0]             found,         // the set had a member in the last sweep
  output logic [NSET-1:0][IW-1:0]     oldest,
  output logic [NSET-1:0][AGE_W-1:0]  oldest_wait    // 0 for an empty set
);

  logic [N-1:0]     held;
  logic [AGE_W-1:0] elapsed;
  logic             over;
  logic [AGE_W-1:0] wait_now;
  logic             last;

  // A queue stamped in the cycle of its visit counts as not waiting.
  assign elapsed  = stamp - visit_since;
  assign over     = held[visit] || elapsed[AGE_W-1];
  assign wait_now = restamp[visit] ? '0 : (over ? '1 : elapsed);
  assign last     = visit == IW'(N - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int q = 0; q < N; q++)
        if (restamp[q])
          held[q] <= 1'b0;
        else if ((visit == IW'(q)) && elapsed[AGE_W-1])
          held[q] <= 1'b1;
    end
  end

  // running oldest of each set, equal waits to the first visited
  logic [NSET-1:0]            run_found;
  logic [NSET-1:0][IW-1:0]    run_index;
  logic [NSET-1:0][AGE_W-1:0] run_wait;
  logic [NSET-1:0]            take;

  always_comb begin
    for (int s = 0; s < NSET; s++)
      take[s] = visit_member[s] && (!run_found[s] || (wait_now > run_wait[s]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_found   <= '0;
      run_index   <= '0;
      run_wait    <= '0;
      found       <= '0;
      oldest      <= '0;
      oldest_wait <= '0;
    end else begin
      for (int s = 0; s < NSET; s++) begin
        if (last) begin
          found[s]       <= run_found[s] || visit_member[s];
          oldest[s]      <= take[s] ? visit : run_index[s];
          oldest_wait[s] <= take[s] ? wait_now : run_wait[s];
          run_found[s]   <= 1'b0;
          run_wait[s]    <= '0;
        end else if (take[s]) begin
          run_found[s] <= 1'b1;
          run_index[s] <= visit;
          run_wait[s]  <= wait_now;
        end
      end
    end
  end

endmodule
