// Four-state run of the trace unit: no unknown output after reset, then one capture
`timescale 1ns / 1ps

module tb_trace_x;
  import tm_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [7:0][127:0] groups = '0;
  logic [EV_W-1:0]   events = '0;
  rb_req_t           rb_req = '0;
  rb_rsp_t           rb_rsp;
  mem_ctl_t          mem_ctl = {8'hFF, 3'b000};
  mem_stat_t         mem_stat;

  tm_trace dut (.*);

  integer errors = 0;
  logic [31:0] status;

  always @(posedge clk) groups[0] <= groups[0] + 1'b1;

  always @(posedge clk)
    if (rst_n && ^{rb_rsp.ack, dut.armed, dut.cap_en, dut.phase} === 1'bx) begin
      errors = errors + 1;
      $display("%0t ERROR: unknown control state %b %b %b %b", $time, rb_rsp.ack, dut.armed, dut.cap_en, dut.phase);
    end

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge clk);
    #1 rb_req = {1'b1, we, addr, wdata};
    @(posedge clk);
    #1 rb_req = '0;
    while (!rb_rsp.ack) @(posedge clk);
    status = rb_rsp.rdata;
  endtask

  initial begin
    #95 rst_n = 1'b1;
    #200;
    access(1'b1, 12'h008, 32'd16);
    access(1'b1, 12'h000, 32'h0000_0101);
    #60000;
    access(1'b0, 12'h004, 32'h0);
    if (status[2:0] !== 3'b011) begin
      errors = errors + 1;
      $display("ERROR: capture status %08x", status);
    end
    if (errors == 0) $display("PASS tb_trace_x");
    else $display("FAIL tb_trace_x: %0d errors", errors);
    $finish;
  end
endmodule
