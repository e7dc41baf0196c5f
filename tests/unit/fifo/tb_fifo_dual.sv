// tm_afifo on two unrelated drifting clocks against a queue model with time stamps
`timescale 1ns / 1ps
module tb_fifo_dual #(
  parameter int DEPTH         = 16,
  parameter bit REG_READ      = 1'b1,
  parameter int READ_LATENCY  = 5,
  parameter int WRITE_LATENCY = 5
) (
  output logic done,
  output int   errors
);

  localparam int WIDTH  = 40;
  localparam int LW     = $clog2(DEPTH) + 1;
  localparam int SETTLE = 8;

  typedef enum int {RANDOM, FULL, FILL, DRAIN, IDLE, BURST} mode_t;

  // clocks, each period wandering by up to 3 percent so the phase keeps drifting
  real  write_period = 8.0;
  real  read_period = 20.3;
  real  write_drift = 1.0;
  real  read_drift = 1.0;
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always #(write_period * write_drift / 2.0) wclk = !wclk;
  always #(read_period * read_drift / 2.0) rclk = !rclk;

  always begin
    #37;
    write_drift += ($urandom_range(20, 0) - 10) * 0.0005;
    read_drift  += ($urandom_range(20, 0) - 10) * 0.0005;
    if (write_drift > 1.03) write_drift = 1.03;
    if (write_drift < 0.97) write_drift = 0.97;
    if (read_drift > 1.03) read_drift = 1.03;
    if (read_drift < 0.97) read_drift = 0.97;
  end

  logic             wrst_n = 1'b0;
  logic             rrst_n = 1'b0;
  logic             w_valid = 1'b0;
  logic             w_ready;
  logic [WIDTH-1:0] w_data = '0;
  logic             r_valid;
  logic             r_ready = 1'b0;
  logic [WIDTH-1:0] r_data;
  logic [LW-1:0]    w_level;
  logic [LW-1:0]    r_level;

  tm_afifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .REG_READ(REG_READ)) u_fifo (
    .wclk    (wclk),
    .wrst_n  (wrst_n),
    .w_valid (w_valid),
    .w_ready (w_ready),
    .w_data  (w_data),
    .rclk    (rclk),
    .rrst_n  (rrst_n),
    .r_valid (r_valid),
    .r_ready (r_ready),
    .r_data  (r_data),
    .w_level (w_level),
    .r_level (r_level)
  );

  // model, every entry with the time of its write
  typedef struct {
    logic [WIDTH-1:0] data;
    realtime          written;
  } entry_t;

  entry_t  model[$];
  realtime pop_times[$];
  realtime write_edges[$];
  realtime read_edges[$];

  int    pushed = 0;
  int    popped = 0;
  int    dropped = 0;
  int    resets = 0;
  int    write_cycle = 0;
  int    read_cycle = 0;
  int    promise = 0;
  bit    popped_last = 1'b0;
  int    full_reads = 0;
  int    full_writes = 0;
  int    bursts = 0;
  int    burst_left = 0;
  int    burst_size = 4;
  int    write_stalls = 0;
  int    quiet_checks = 0;
  bit    quiet = 1'b0;
  bit    write_quiet_done = 1'b0;
  bit    read_quiet_done = 1'b0;
  bit    rate_check = 1'b0;
  int    faster = 0;
  int    write_settle = 0;
  int    read_settle = 0;
  mode_t write_mode = IDLE;
  mode_t read_mode = IDLE;
  int    write_percent = 50;
  int    read_percent = 50;
  int    next_sequence = 0;
  string segment = "";

  // an edge at the very time of the reset may see the outputs from before it
  realtime reset_time = 0.0;

  `include "tb_fifo_kinds.svh"

  // the first three errors of each kind are shown
  task automatic fail(input string what);
    string kind = kind_of(what);
    errors++;
    kinds[kind]++;
    if (kinds[kind] <= 3)
      $display("ERROR tm_afifo DEPTH=%0d REG_READ=%0d %s at %.1f ns (wclk %0d, rclk %0d): %s", DEPTH,
               REG_READ, segment, $realtime, write_cycle, read_cycle, what);
  endtask

  function automatic logic [WIDTH-1:0] fresh_word();
    next_sequence++;
    return {24'(next_sequence), 16'($urandom)};
  endfunction

  // pops strictly before a time, from the recent pop times
  function automatic int pops_before(input realtime limit);
    int count = popped;
    for (int i = pop_times.size() - 1; i >= 0; i--) begin
      if (pop_times[i] < limit)
        break;
      count--;
    end
    return count;
  endfunction

  // entries written strictly before a time
  function automatic int content_before(input realtime limit);
    int count = model.size();
    for (int i = model.size() - 1; i >= 0; i--) begin
      if (model[i].written < limit)
        break;
      count--;
    end
    return count;
  endfunction

  // both resets are asserted together and empty the model
  always @(negedge wrst_n) begin
    dropped += model.size();
    model.delete();
    pop_times.delete();
    pushed = 0;
    popped = 0;
  end

  // write side
  always @(posedge wclk) begin
    realtime now;
    int      content;
    int      seen;
    bit      push;

    now = $realtime;
    write_cycle++;
    push = 1'b0;
    if (!wrst_n) begin
      write_edges.delete();
      if ((w_level != '0) && (now > reset_time))
        fail($sformatf("w_level %0d in reset", w_level));
    end else begin
      write_edges.push_back(now);
      if (write_edges.size() > 8)
        void'(write_edges.pop_front());

      // pops older than the write latency are the most the count may lag
      content = pushed - pops_before(now);
      if (write_edges.size() >= WRITE_LATENCY)
        seen = pushed - pops_before(write_edges[write_edges.size() - WRITE_LATENCY]);
      else
        seen = pushed;

      if (int'(w_level) < content)
        fail($sformatf("w_level %0d below the content %0d", w_level, content));
      if (int'(w_level) > seen)
        fail($sformatf("w_level %0d above %0d, the content less the pops of %0d edges ago",
                       w_level, seen, WRITE_LATENCY - 1));
      if (!w_ready) begin
        write_stalls++;
        if (int'(w_level) < DEPTH)
          fail($sformatf("w_ready low at w_level %0d", w_level));
        if (seen < DEPTH)
          fail($sformatf("w_ready low with %0d entries after the pops of %0d edges ago", seen,
                         WRITE_LATENCY - 1));
      end

      // a faster reader takes every write at full rate
      if (rate_check && (write_mode == FULL) && (faster < 0)) begin
        write_settle++;
        if (write_settle > SETTLE) begin
          full_writes++;
          if (!w_ready)
            fail("w_ready low at full rate with the faster reader");
        end
      end

      if (quiet && !write_quiet_done) begin
        write_quiet_done = 1'b1;
        quiet_checks++;
        if (int'(w_level) != content)
          fail($sformatf("idle w_level %0d, content %0d", w_level, content));
      end

      push = w_valid && w_ready;
      if (push) begin
        model.push_back('{data: w_data, written: now});
        pushed++;
      end
    end

    if (push || !w_valid) begin
      w_data <= fresh_word();
      case (write_mode)
        RANDOM:     w_valid <= ($urandom_range(99, 0) < write_percent);
        FULL, FILL: w_valid <= 1'b1;
        default:    w_valid <= 1'b0;
      endcase
    end else if (write_mode == IDLE || write_mode == DRAIN) begin
      w_valid <= 1'b0;
    end
  end

  // read side
  always @(posedge rclk) begin
    realtime now;
    int      content;
    bit      pop;

    now = $realtime;
    read_cycle++;
    pop = 1'b0;
    if (!rrst_n) begin
      read_edges.delete();
      promise     = 0;
      popped_last = 1'b0;
      burst_left  = 0;
      if (r_valid && (now > reset_time))
        fail("r_valid high in reset");
      if ((r_level != '0) && (now > reset_time))
        fail($sformatf("r_level %0d in reset", r_level));
    end else begin
      read_edges.push_back(now);
      if (read_edges.size() > 8)
        void'(read_edges.pop_front());
      content = content_before(now);

      // head of the queue
      if (r_valid) begin
        if (content == 0)
          fail("r_valid high with nothing written");
        else if (r_data !== model[0].data)
          fail($sformatf("r_data %h, expected %h written at %.1f ns", r_data, model[0].data,
                         model[0].written));
      end else if ((content > 0) && (read_edges.size() >= READ_LATENCY)
                   && (model[0].written < read_edges[read_edges.size() - READ_LATENCY])) begin
        fail($sformatf("r_valid low, %0d entries waiting, the oldest written at %.1f ns", content,
                       model[0].written));
      end

      // r_level entries can be taken back to back from any edge on
      if (int'(r_level) > content)
        fail($sformatf("r_level %0d above the content %0d", r_level, content));
      promise = promise - int'(popped_last);
      if (int'(r_level) > promise)
        promise = int'(r_level);
      if ((promise > 0) && !r_valid)
        fail($sformatf("r_valid low with %0d pops left of an earlier r_level", promise));
      if (!REG_READ && (r_valid != (r_level != '0)))
        fail($sformatf("r_valid %0b at r_level %0d", r_valid, r_level));

      // a faster writer keeps r_valid high at full rate
      if (rate_check && (read_mode == FULL) && (faster > 0)) begin
        read_settle++;
        if (read_settle > SETTLE) begin
          full_reads++;
          if (!r_valid)
            fail("r_valid low at full rate with the faster writer");
        end
      end

      if (quiet && !read_quiet_done) begin
        read_quiet_done = 1'b1;
        quiet_checks++;
        if ((int'(r_level) != content) || (r_valid != (content != 0)))
          fail($sformatf("idle r_level %0d r_valid %0b, content %0d", r_level, r_valid, content));
      end

      pop = r_valid && r_ready;
      if (pop) begin
        void'(model.pop_front());
        popped++;
        pop_times.push_back(now);
        if (pop_times.size() > 256)
          void'(pop_times.pop_front());
      end
      popped_last = pop;

      // a burst reader takes r_level entries without looking at r_valid
      if (read_mode == BURST) begin
        if (burst_left > 0) begin
          burst_left--;
        end else if (int'(r_level) >= burst_size) begin
          burst_left = int'(r_level);
          bursts++;
        end
      end
    end

    case (read_mode)
      RANDOM:  r_ready <= ($urandom_range(99, 0) < read_percent);
      FULL:    r_ready <= 1'b1;
      DRAIN:   r_ready <= ($urandom_range(3, 0) != 0);
      BURST:   r_ready <= (burst_left > 0);
      default: r_ready <= 1'b0;
    endcase
  end

  // r_data is a register of the read clock
  realtime read_edge_time = -1.0;

  always @(posedge rclk)
    read_edge_time = $realtime;

  always @(r_data) begin
    if (REG_READ && rrst_n && ($realtime > 0) && ($realtime != read_edge_time))
      fail($sformatf("r_data changed to %h between read edges", r_data));
  end

  // sequence
  task automatic wait_ns(input real length);
    #(length);
  endtask

  task automatic slow_cycles(input int count);
    real slow;
    slow = (write_period > read_period) ? write_period : read_period;
    #(slow * 1.03 * count);
  endtask

  task automatic drain();
    write_mode = IDLE;
    read_mode  = DRAIN;
    for (int limit = 0; model.size() != 0; limit++) begin
      if (limit == 50 * DEPTH) begin
        fail($sformatf("%0d entries never read", model.size()));
        break;
      end
      @(negedge rclk);
    end
    slow_cycles(2);
  endtask

  task automatic fill(input int target);
    int limit;
    write_mode = FILL;
    read_mode  = IDLE;
    limit      = 0;
    while ((model.size() < target) && (limit < DEPTH + 12)) begin
      @(negedge wclk);
      limit++;
    end
    write_mode = IDLE;
  endtask

  // both sides idle for a while, then each checks its level against the content once
  task automatic settle_and_check();
    write_mode = IDLE;
    read_mode  = IDLE;
    slow_cycles(12);
    write_quiet_done = 1'b0;
    read_quiet_done  = 1'b0;
    quiet            = 1'b1;
    slow_cycles(3);
    quiet = 1'b0;
  endtask

  task automatic full_rate(input int start_fill, input real length);
    if (start_fill == 0)
      drain();
    else
      fill(start_fill);
    write_settle = 0;
    read_settle  = 0;
    rate_check   = 1'b1;
    write_mode   = FULL;
    read_mode    = FULL;
    wait_ns(length);
    rate_check   = 1'b0;
  endtask

  task automatic random_traffic(input real length);
    write_mode    = RANDOM;
    read_mode     = RANDOM;
    write_percent = $urandom_range(100, 10);
    read_percent  = $urandom_range(100, 10);
    wait_ns(length);
  endtask

  task automatic burst_reads(input real length);
    write_mode    = RANDOM;
    read_mode     = BURST;
    write_percent = $urandom_range(100, 30);
    burst_size    = $urandom_range(DEPTH - 1, 1);
    wait_ns(length);
    for (int limit = 0; (burst_left > 0) && (limit < 4 * DEPTH); limit++)
      @(negedge rclk);
    read_mode = IDLE;
  endtask

  // both resets asserted at once at any point, each released just after an edge of its own
  // clock in either order, with traffic on both sides from the first cycle
  task automatic reset_both(input bit in_traffic);
    if (in_traffic)
      random_traffic($urandom_range(400, 20));
    #($urandom_range(97, 1) * 0.1);
    wrst_n     = 1'b0;
    rrst_n     = 1'b0;
    reset_time = $realtime;
    resets++;
    slow_cycles(3);
    write_mode = FULL;
    read_mode  = FULL;
    if ($urandom_range(1, 0)) begin
      @(posedge wclk) #0.2 wrst_n = 1'b1;
      repeat ($urandom_range(3, 0)) @(posedge rclk);
      @(posedge rclk) #0.2 rrst_n = 1'b1;
    end else begin
      @(posedge rclk) #0.2 rrst_n = 1'b1;
      repeat ($urandom_range(3, 0)) @(posedge wclk);
      @(posedge wclk) #0.2 wrst_n = 1'b1;
    end
    slow_cycles(4);
  endtask

  int fills[7];

  task automatic run_segment(input real wper, input real rper, input int episodes);
    write_period = wper;
    read_period  = rper;
    faster       = (wper < rper * 0.95) ? 1 : (rper < wper * 0.95) ? -1 : 0;
    segment      = $sformatf("wclk %.1f ns rclk %.1f ns", wper, rper);
    reset_both(1'b0);
    for (int episode = 0; episode < episodes; episode++) begin
      case (episode % 8)
        0: random_traffic(80.0 * (wper + rper));
        1, 5: full_rate(fills[$urandom_range(6, 0)], 150.0 * (wper > rper ? wper : rper));
        2: begin
          drain();
          settle_and_check();
        end
        3: begin
          fill(fills[$urandom_range(6, 1)]);
          settle_and_check();
        end
        4: burst_reads(120.0 * (wper + rper));
        6: reset_both(1'b1);
        default: full_rate(fills[episode % 7], 60.0 * (wper > rper ? wper : rper));
      endcase
    end
    drain();
    settle_and_check();
  endtask

  initial begin
    done   = 1'b0;
    errors = 0;
    fills  = '{0, 1, 2, DEPTH / 2, DEPTH - 1, DEPTH, DEPTH + 4};

    // faster writer, faster reader, near ratios both ways and equal nominal clocks
    run_segment(8.0, 20.3, 16);
    run_segment(20.3, 8.0, 16);
    run_segment(8.0, 8.9, 16);
    run_segment(9.7, 8.0, 16);
    run_segment(10.0, 10.0, 16);

    if (full_reads < 1000 || full_writes < 1000)
      fail($sformatf("only %0d and %0d full-rate cycles", full_writes, full_reads));
    if (write_stalls == 0)
      fail("w_ready was never low");
    if (bursts < 20)
      fail($sformatf("only %0d bursts", bursts));
    if (quiet_checks < 40)
      fail($sformatf("only %0d idle checks", quiet_checks));
    $display("tm_afifo DEPTH=%0d REG_READ=%0d: %0d resets, %0d full-rate write and %0d read cycles, %0d bursts, %0d dropped, %0d errors",
             DEPTH, REG_READ, resets, full_writes, full_reads, bursts, dropped, errors);
    show_kinds($sformatf("tm_afifo DEPTH=%0d REG_READ=%0d", DEPTH, REG_READ));
    done = 1'b1;
  end

endmodule
