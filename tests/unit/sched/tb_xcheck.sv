// Four-state check for Icarus: idle inputs, every output known after reset
`timescale 1ns / 1ps

module tb_xcheck;

  import tm_pkg::*;

  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  logic      deq_valid;
  logic [2:0] deq_cls;
  rb_rsp_t   rb_rsp;
  mem_stat_t mem_stat;
  int        errors = 0;

  always #10 clk = !clk;

  tm_egress_sched #(.PORT(2)) dut (
    .clk (clk), .rst_n (rst_n),
    .pkt_avail ('0), .pkt_len ('0), .deq_valid (deq_valid), .deq_ready (1'b1), .deq_cls (deq_cls),
    .rb_req ('0), .rb_rsp (rb_rsp), .mem_ctl ('0), .mem_stat (mem_stat)
  );

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      // one $isunknown per output, since Icarus misjudges some concatenations
      if ($isunknown(deq_valid) || $isunknown(deq_cls) || $isunknown(rb_rsp) || $isunknown(mem_stat)) begin
        errors++;
        $display("ERROR %0t: unknown output", $time);
      end
    end
    if (errors == 0)
      $display("PASS xcheck");
    else
      $display("FAIL xcheck: %0d cycles with unknown outputs", errors);
    $finish;
  end

endmodule
