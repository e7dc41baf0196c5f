// Every FIFO at DEPTH 16 and 32, each on its own clocks
`timescale 1ns / 1ps
// A latency counts the clock edges from the one that takes a write into an empty FIFO to the
// first one at which the reader can take the word. Without REG_READ that is 1 for tm_sfifo,
// 2 for tm_packer_fifo (its head is a register) and 4 read edges for tm_afifo. With REG_READ
// the bound is 3 for the single-clock FIFOs, because the block RAM's output register and the
// head register both lie between the write and r_data, and one read edge more for tm_afifo.
// A pop shows in w_level and w_ready of tm_afifo within the same number of write edges.
module tb_fifo_top #(
  parameter bit REG_READ       = 1'b1,
  parameter int SINGLE_LATENCY = REG_READ ? 3 : 1,
  parameter int PACKER_LATENCY = REG_READ ? 3 : 2,
  parameter int DUAL_LATENCY   = REG_READ ? 5 : 4,
  parameter bit RUN_SFIFO      = 1'b1,
  parameter bit RUN_PACKER     = 1'b1,
  parameter bit RUN_AFIFO      = 1'b1
);

  logic [5:0] done;
  int         errors [6];

  // each pair can be left out, so a broken copy of one FIFO builds only its own bench
  if (RUN_SFIFO) begin : g_sfifo
    tb_fifo_single #(.PACKER(1'b0), .DEPTH(16), .REG_READ(REG_READ), .LATENCY(SINGLE_LATENCY))
      u_sfifo_16 (.done(done[0]), .errors(errors[0]));
    tb_fifo_single #(.PACKER(1'b0), .DEPTH(32), .REG_READ(REG_READ), .LATENCY(SINGLE_LATENCY))
      u_sfifo_32 (.done(done[1]), .errors(errors[1]));
  end else begin : g_no_sfifo
    assign done[1:0] = 2'b11;
    initial errors[0:1] = '{0, 0};
  end

  if (RUN_PACKER) begin : g_packer
    tb_fifo_single #(.PACKER(1'b1), .DEPTH(16), .REG_READ(REG_READ), .LATENCY(PACKER_LATENCY))
      u_packer_16 (.done(done[2]), .errors(errors[2]));
    tb_fifo_single #(.PACKER(1'b1), .DEPTH(32), .REG_READ(REG_READ), .LATENCY(PACKER_LATENCY))
      u_packer_32 (.done(done[3]), .errors(errors[3]));
  end else begin : g_no_packer
    assign done[3:2] = 2'b11;
    initial errors[2:3] = '{0, 0};
  end

  if (RUN_AFIFO) begin : g_afifo
    tb_fifo_dual #(.DEPTH(16), .REG_READ(REG_READ), .READ_LATENCY(DUAL_LATENCY),
                   .WRITE_LATENCY(DUAL_LATENCY))
      u_afifo_16 (.done(done[4]), .errors(errors[4]));
    tb_fifo_dual #(.DEPTH(32), .REG_READ(REG_READ), .READ_LATENCY(DUAL_LATENCY),
                   .WRITE_LATENCY(DUAL_LATENCY))
      u_afifo_32 (.done(done[5]), .errors(errors[5]));
  end else begin : g_no_afifo
    assign done[5:4] = 2'b11;
    initial errors[4:5] = '{0, 0};
  end

  initial begin
    int total;
    int seed;

    if (!$value$plusargs("verilator+seed+%d", seed))
      seed = 0;
    #1;
    fork
      wait (&done);
      #5ms;
    join_any
    total = 0;
    for (int i = 0; i < 6; i++)
      total += errors[i];
    if (!(&done)) begin
      $display("ERROR time-out, done %b", done);
      total++;
    end
    if (total == 0)
      $display("PASS REG_READ=%0d seed %0d", REG_READ, seed);
    else
      $display("FAIL REG_READ=%0d seed %0d, %0d errors", REG_READ, seed, total);
    $finish;
  end

endmodule
