// tm_sfifo or tm_packer_fifo against a queue model, on its own clock
`timescale 1ns / 1ps
module tb_fifo_single #(
  parameter bit PACKER   = 1'b0,
  parameter int DEPTH    = 16,
  parameter bit REG_READ = 1'b1,
  parameter int LATENCY  = 2,
  parameter int EPISODES = 48
) (
  output logic done,
  output int   errors
);

  localparam int    WIDTH  = 40;
  localparam int    LW     = PACKER ? $clog2(DEPTH) + 2 : $clog2(DEPTH) + 1;
  localparam string NAME   = PACKER ? "tm_packer_fifo" : "tm_sfifo";
  localparam int    SETTLE = 4;

  typedef enum int {RANDOM, FULL, FILL, DRAIN, IDLE} mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             flush = 1'b0;
  logic             w_valid = 1'b0;
  logic             w_ready;
  logic [WIDTH-1:0] w_data = '0;
  logic             r_valid;
  logic             r_ready = 1'b0;
  logic [WIDTH-1:0] r_data;
  logic [LW-1:0]    level;

  if (PACKER) begin : g_packer
    tm_packer_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .REG_READ(REG_READ)) u_fifo (
      .clk     (clk),
      .rst_n   (rst_n),
      .flush   (flush),
      .w_valid (w_valid),
      .w_ready (w_ready),
      .w_data  (w_data),
      .r_valid (r_valid),
      .r_ready (r_ready),
      .r_data  (r_data),
      .level   (level)
    );
  end else begin : g_sfifo
    tm_sfifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .REG_READ(REG_READ)) u_fifo (
      .clk     (clk),
      .rst_n   (rst_n),
      .w_valid (w_valid),
      .w_ready (w_ready),
      .w_data  (w_data),
      .r_valid (r_valid),
      .r_ready (r_ready),
      .r_data  (r_data),
      .level   (level)
    );
  end

  // model
  typedef struct {
    logic [WIDTH-1:0] data;
    int               cycle;
  } entry_t;

  entry_t model[$];

  int    cycle = 0;
  int    pushed = 0;
  int    popped = 0;
  int    dropped = 0;
  int    flushes = 0;
  int    resets = 0;
  int    full_cycles = 0;
  int    full_start = 0;
  int    idle_cycles = 0;
  int    quiet_checks = 0;
  int    stalls_seen = 0;
  bit    flushed = 1'b0;
  bit    rate_check = 1'b0;
  mode_t mode = IDLE;
  int    write_percent = 50;
  int    read_percent = 50;
  int    flush_per_mille = 0;
  int    next_sequence = 0;

  `include "tb_fifo_kinds.svh"

  // the first three errors of each kind are shown
  task automatic fail(input string what);
    string kind = kind_of(what);
    errors++;
    kinds[kind]++;
    if (kinds[kind] <= 3)
      $display("ERROR %s DEPTH=%0d REG_READ=%0d cycle %0d: %s", NAME, DEPTH, REG_READ, cycle, what);
  endtask

  function automatic logic [WIDTH-1:0] fresh_word();
    next_sequence++;
    return {24'(next_sequence), 16'($urandom)};
  endfunction

  // a reset empties the model whenever it is asserted
  always @(negedge rst_n) begin
    dropped += model.size();
    model.delete();
  end

  // checks at each edge, then the next inputs
  always @(posedge clk) begin
    int  content;
    bit  push;
    bit  pop;

    cycle++;
    content = model.size();
    push = 1'b0;
    pop  = 1'b0;
    if (!rst_n) begin
      if (r_valid)
        fail("r_valid high in reset");
      if (level != '0)
        fail($sformatf("level %0d in reset", level));
    end else begin
      push = w_valid && w_ready && !flush;
      pop  = r_valid && r_ready;

      // head of the queue
      if (r_valid) begin
        if (content == 0)
          fail("r_valid high with nothing written");
        else if (r_data !== model[0].data)
          fail($sformatf("r_data %h, expected %h written in cycle %0d", r_data, model[0].data,
                         model[0].cycle));
      end else if ((content > 0) && (cycle - model[0].cycle >= LATENCY)) begin
        fail($sformatf("r_valid low, %0d entries waiting, the oldest written in cycle %0d",
                       content, model[0].cycle));
      end

      // write side count and ready
      if (int'(level) < content)
        fail($sformatf("level %0d below the content %0d", level, content));
      if (!REG_READ && (int'(level) != content))
        fail($sformatf("level %0d, content %0d", level, content));
      if (!flush && !w_ready) begin
        stalls_seen++;
        if (content < DEPTH)
          fail($sformatf("w_ready low with %0d entries", content));
        if (int'(level) < DEPTH)
          fail($sformatf("w_ready low at level %0d", level));
      end

      // a flush leaves nothing behind
      if (flushed && (r_valid || (level != '0)))
        fail($sformatf("r_valid %0b level %0d in the cycle after a flush", r_valid, level));

      // both sides move every cycle at full rate
      if (rate_check && (mode == FULL) && (cycle - full_start >= SETTLE)) begin
        full_cycles++;
        if (!w_ready)
          fail("w_ready low at full rate");
        if (!r_valid)
          fail("r_valid low at full rate");
      end

      // an idle FIFO shows its exact content
      if (mode == IDLE)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles == 6) begin
        quiet_checks++;
        if (int'(level) != content)
          fail($sformatf("idle level %0d, content %0d", level, content));
      end

      if (pop) begin
        void'(model.pop_front());
        popped++;
      end
      if (push) begin
        model.push_back('{data: w_data, cycle: cycle});
        pushed++;
      end
      if (flush) begin
        flushes++;
        dropped += model.size();
        model.delete();
      end
      flushed = flush;
    end

    // next inputs, a write is held until it is taken
    if (push || !w_valid) begin
      w_data <= fresh_word();
      case (mode)
        RANDOM:     w_valid <= ($urandom_range(99, 0) < write_percent);
        FULL, FILL: w_valid <= 1'b1;
        default:    w_valid <= 1'b0;
      endcase
    end else if (mode == IDLE || mode == DRAIN) begin
      w_valid <= 1'b0;
    end
    case (mode)
      RANDOM:  r_ready <= ($urandom_range(99, 0) < read_percent);
      FULL:    r_ready <= 1'b1;
      DRAIN:   r_ready <= ($urandom_range(3, 0) != 0);
      default: r_ready <= 1'b0;
    endcase
    flush <= PACKER && (mode == RANDOM) && ($urandom_range(999, 0) < flush_per_mille);
  end

  // sequence, stepped on falling edges
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    mode = DRAIN;
    for (int limit = 0; model.size() != 0; limit++) begin
      if (limit == 50 * DEPTH) begin
        fail($sformatf("%0d entries never read", model.size()));
        break;
      end
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic fill(input int target);
    int limit;
    mode = FILL;
    limit = 0;
    while ((model.size() < target) && (limit < DEPTH + 8)) begin
      @(negedge clk);
      limit++;
    end
  endtask

  task automatic full_rate(input int start_fill, input int length);
    if (start_fill == 0)
      drain();
    else
      fill(start_fill);
    mode       = FULL;
    rate_check = 1'b1;
    full_start = cycle + 1;
    wait_cycles(length);
    rate_check = 1'b0;
  endtask

  task automatic random_traffic(input int length);
    mode            = RANDOM;
    write_percent   = $urandom_range(100, 10);
    read_percent    = $urandom_range(100, 10);
    flush_per_mille = PACKER ? $urandom_range(20, 0) : 0;
    wait_cycles(length);
    flush_per_mille = 0;
  endtask

  // reset at any point of a cycle, released just after an edge, then traffic in the first cycle
  task automatic reset_in_traffic();
    random_traffic($urandom_range(60, 5));
    #($urandom_range(9, 0) + 0.5);
    rst_n = 1'b0;
    resets++;
    wait_cycles($urandom_range(3, 1));
    mode = FULL;
    @(posedge clk);
    #1 rst_n = 1'b1;
    wait_cycles(3);
  endtask

  // flush of a FIFO that holds more than its storage, then a write in the next cycle
  task automatic flush_full();
    fill(DEPTH + 4);
    mode = IDLE;
    wait_cycles(3);
    flush = 1'b1;
    mode  = FULL;
    wait_cycles(4);
  endtask

  int fills[7];

  initial begin
    done   = 1'b0;
    errors = 0;
    fills  = '{0, 1, 2, DEPTH / 2, DEPTH - 1, DEPTH, DEPTH + 4};
    wait_cycles(3);
    #1 rst_n = 1'b1;

    for (int episode = 0; episode < EPISODES; episode++) begin
      case (episode % 8)
        0, 4: random_traffic(400);
        1, 6: full_rate(fills[$urandom_range(6, 0)], 150);
        2: begin
          drain();
          mode = IDLE;
          wait_cycles(8);
        end
        3: begin
          fill(fills[$urandom_range(6, 1)]);
          mode = IDLE;
          wait_cycles(8);
        end
        5: reset_in_traffic();
        default: begin
          if (PACKER)
            flush_full();
          else
            full_rate(fills[episode % 7], 60);
        end
      endcase
    end
    drain();
    mode = IDLE;
    wait_cycles(8);

    if (full_cycles < 1000)
      fail($sformatf("only %0d full-rate cycles", full_cycles));
    if (stalls_seen == 0)
      fail("w_ready was never low");
    if (quiet_checks < EPISODES / 8)
      fail($sformatf("only %0d idle checks", quiet_checks));
    if (PACKER && (flushes == 0 || dropped == 0))
      fail("no flush dropped anything");
    if (pushed != popped + dropped)
      fail($sformatf("%0d written, %0d read, %0d dropped", pushed, popped, dropped));
    $display("%s DEPTH=%0d REG_READ=%0d: %0d written, %0d read, %0d dropped, %0d flushes, %0d resets, %0d full-rate cycles, %0d errors",
             NAME, DEPTH, REG_READ, pushed, popped, dropped, flushes, resets, full_cycles, errors);
    show_kinds($sformatf("%s DEPTH=%0d REG_READ=%0d", NAME, DEPTH, REG_READ));
    done = 1'b1;
  end

endmodule
