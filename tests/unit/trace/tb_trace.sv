// Trace unit testbench: triggers, pre-trigger depth, change-only storage, gate, read back
`timescale 1ns / 1ps

module tb_trace;
  import tm_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [7:0][127:0] groups;
  logic [EV_W-1:0]   events = '0;
  rb_req_t           rb_req = '0;
  rb_rsp_t           rb_rsp;
  mem_ctl_t          mem_ctl = {8'hFF, 3'b000};
  mem_stat_t         mem_stat;

  tm_trace dut (.*);

  int errors = 0;
  int unsigned cycle = 0;
  int slow_step = 7;

  task automatic fail(input string msg);
    errors++;
    $display("%0t ERROR: %s", $time, msg);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // Every group carries the cycle number, so each stored sample tells when it was taken.
  // Group 5 changes only every slow_step cycles.
  always @(posedge clk) cycle <= cycle + 1;
  always_comb begin
    for (int g = 0; g < 8; g++)
      groups[g] = {32'(g), cycle, ~cycle, 32'hA5A5_0000 | 32'(g)};
    groups[5] = {32'd5, cycle / slow_step * slow_step, 32'h0, 32'hA5A5_0005};
  end

  // ---------------------------------------------------------------------------------------
  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n = 0;
    @(posedge clk);
    #1;
    rb_req = '{valid: 1'b1, we: we, addr: addr, wdata: wdata};
    @(posedge clk);
    #1;
    rb_req = '0;
    while (!rb_rsp.ack) begin
      @(posedge clk);
      #1;
      n++;
      if (n > 32) begin fail($sformatf("register %03x not acknowledged", addr)); return; end
    end
    rdata = rb_rsp.rdata;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic wait_done(input int limit);
    logic [31:0] status;
    int n = 0;
    do begin
      repeat (50) @(posedge clk);
      reg_read(12'h004, status);
      n++;
    end while ((status[2] || status[1:0] != 2'd3) && n < limit);
    if (n >= limit) fail($sformatf("capture not complete, status %08x", status));
  endtask

  // read the whole capture, oldest first
  logic [143:0] words [2048];
  task automatic read_capture();
    logic [31:0] first, value;
    logic [143:0] w;
    reg_read(12'h024, first);
    reg_write(12'h00C, first);
    for (int i = 0; i < 2048; i++) begin
      for (int k = 0; k < 5; k++) begin
        reg_read(12'(12'h010 + 4 * k), value);
        w[32 * k +: 32] = value;
      end
      words[i] = w;
    end
  endtask

  function automatic int unsigned word_cycle(input logic [143:0] w);
    return w[95:64];
  endfunction

  // ---------------------------------------------------------------------------------------
  int gate_cycles = 0;
  always @(posedge clk) if (dut.cap_en) gate_cycles++;

  initial begin
    logic [31:0]  value, status;
    int unsigned  trig_cycle;
    int           pre;

    #95;
    rst_n = 1'b1;

    $display("%0t test: registers", $time);
    reg_read(12'h008, value);
    if (value != 32'd1024) fail("PRETRIG reset value");
    reg_read(12'h004, status);
    if (status[2:0] != 3'b011) fail($sformatf("STATUS after reset %08x", status));
    for (int k = 0; k < 4; k++) begin
      reg_write(12'(12'h040 + 4 * k), 32'h1111_1111 * (k + 1));
      reg_read(12'(12'h040 + 4 * k), value);
      if (value != 32'h1111_1111 * (k + 1)) fail("VALUE read back");
    end
    repeat (20) @(posedge clk);
    if (gate_cycles != 0) fail("capture gate open while not armed");

    $display("%0t test: value trigger on group 3 with 100 samples before it", $time);
    trig_cycle = cycle + 3000;
    pre = 100;
    reg_write(12'h040, 32'h0);
    reg_write(12'h044, 32'h0);
    reg_write(12'h048, trig_cycle);
    reg_write(12'h04C, 32'h0);
    reg_write(12'h050, 32'h0);
    reg_write(12'h054, 32'h0);
    reg_write(12'h058, 32'hFFFF_FFFF);
    reg_write(12'h05C, 32'h0);
    reg_write(12'h008, pre);
    reg_write(12'h000, 32'h0000_0131);
    wait_done(400);
    read_capture();
    reg_read(12'h004, status);
    for (int i = 0; i < 2048; i++) begin
      if (word_cycle(words[i]) != trig_cycle - pre + i)
        begin fail($sformatf("sample %0d taken at cycle %0d, expected %0d", i, word_cycle(words[i]), trig_cycle - pre + i)); break; end
      if (words[i][143:128] != 16'd1) begin fail($sformatf("sample %0d delta %0d", i, words[i][143:128])); break; end
      if (words[i][127:96] != 32'd3) begin fail("wrong group stored"); break; end
    end
    begin
      logic [31:0] first;
      reg_read(12'h024, first);
      if (status[26:16] != 11'(first + pre)) fail("trigger address is not first + pre");
    end

    $display("%0t test: event trigger, no pre-trigger samples", $time);
    reg_write(12'h008, 32'd0);
    reg_write(12'h064, 32'h0000_2000);      // event 45
    reg_write(12'h000, 32'h0000_0211);      // group 1, event trigger, arm
    repeat (500) @(posedge clk);
    #1;
    trig_cycle = cycle;
    events[45] = 1'b1;
    @(posedge clk);
    #1;
    events[45] = 1'b0;
    wait_done(400);
    read_capture();
    if (word_cycle(words[0]) != trig_cycle) fail($sformatf("event trigger sample at cycle %0d, expected %0d", word_cycle(words[0]), trig_cycle));
    if (words[0][127:96] != 32'd1) fail("event capture group");

    $display("%0t test: trigger that is true at once waits for the pre-trigger samples", $time);
    reg_write(12'h058, 32'h0);
    reg_write(12'h008, 32'd500);
    reg_write(12'h000, 32'h0000_0101);      // group 0, value trigger with an empty mask, arm
    wait_done(400);
    read_capture();
    reg_read(12'h004, status);
    begin
      logic [31:0] first;
      reg_read(12'h024, first);
      if (status[26:16] != 11'(first + 500)) fail("trigger taken before 500 samples were stored");
    end
    if (word_cycle(words[500]) != word_cycle(words[0]) + 500) fail("pre-trigger samples missing");
    if (words[0][143:128] != 16'd0) fail("first sample after arming has a non-zero delta");

    $display("%0t test: only changed samples, with time deltas", $time);
    reg_write(12'h008, 32'd10);
    reg_write(12'h000, 32'h0000_1151);      // group 5, change only, value trigger, arm
    wait_done(2000);
    read_capture();
    // the trigger sample (index 10) is stored even though nothing changed
    for (int i = 1; i < 2048; i++) begin
      automatic int prev = i == 11 ? 9 : i - 1;
      if (i == 10) begin
        if (word_cycle(words[10]) != word_cycle(words[9])) fail("trigger sample in change-only mode");
        continue;
      end
      if (word_cycle(words[i]) != word_cycle(words[prev]) + slow_step)
        begin fail($sformatf("change-only sample %0d at cycle %0d", i, word_cycle(words[i]))); break; end
      // the first sample is the one current at arming, so only later deltas are a full step
      if (i > 1 && i != 11 && words[i][143:128] != 16'(slow_step))
        begin fail($sformatf("change-only delta %0d at %0d", words[i][143:128], i)); break; end
    end

    $display("%0t test: forced trigger, stop, and the gate", $time);
    reg_write(12'h000, 32'h0000_0021);      // group 2, no trigger source, arm
    repeat (3000) @(posedge clk);
    reg_read(12'h004, status);
    if (status[2:0] != 3'b101) fail($sformatf("armed capture without trigger: status %08x", status));
    reg_write(12'h000, 32'h0000_0024);      // force
    wait_done(400);
    reg_write(12'h000, 32'h0000_0021);      // arm again, then stop
    repeat (100) @(posedge clk);
    reg_write(12'h000, 32'h0000_0022);
    reg_read(12'h004, status);
    if (status[2]) fail("stop did not disarm");
    gate_cycles = 0;
    repeat (100) @(posedge clk);
    if (gate_cycles != 0) fail("capture gate open after stop");

    $display("%0t test: arm and forced trigger in one write", $time);
    reg_write(12'h008, 32'd50);
    reg_write(12'h000, 32'h0000_0025);      // group 2, no trigger source, arm and force
    wait_done(400);
    reg_read(12'h004, status);
    begin
      logic [31:0] first;
      reg_read(12'h024, first);
      if (status[26:16] != 11'(first + 50)) fail("forced trigger with the arm not taken after the pre-trigger samples");
    end
    read_capture();
    for (int i = 1; i < 2048; i++)
      if (word_cycle(words[i]) != word_cycle(words[i - 1]) + 1) begin fail("capture armed with a forced trigger not consecutive"); break; end
    if (words[0][127:96] != 32'd2) fail("capture armed with a forced trigger, wrong group");
    // a later arm alone must not reuse that force
    reg_write(12'h000, 32'h0000_0021);
    repeat (3000) @(posedge clk);
    reg_read(12'h004, status);
    if (status[2:0] != 3'b101) fail($sformatf("arm after a forced arm triggered by itself: status %08x", status));
    reg_write(12'h000, 32'h0000_0022);

    $display("%0t test: error injection into the trace RAM", $time);
    @(posedge clk);
    #1;
    mem_ctl = {MEM_TR_RAM, 3'b100};
    @(posedge clk);
    #1;
    mem_ctl = {MEM_TR_RAM, 3'b000};
    reg_write(12'h008, 32'd0);
    reg_write(12'h000, 32'h0000_0131);      // group 3, value trigger with an empty mask, arm
    wait_done(400);
    read_capture();
    for (int i = 1; i < 2048; i++)
      if (word_cycle(words[i]) != word_cycle(words[i - 1]) + 1) begin fail("corrected capture differs"); break; end
    if (mem_stat.sbe_count == 0) fail("injected error not counted");

    $display("%0t test: error injection into the upper half of the trace RAM", $time);
    @(posedge clk);
    #1;
    mem_ctl = {MEM_TR_RAM + 8'd1, 3'b100};
    @(posedge clk);
    #1;
    mem_ctl = {MEM_TR_RAM + 8'd1, 3'b000};
    if (mem_stat.sbe_count != 0) fail("upper half shows the lower half's errors");
    reg_write(12'h000, 32'h0000_0131);
    wait_done(400);
    read_capture();
    for (int i = 1; i < 2048; i++)
      if (word_cycle(words[i]) != word_cycle(words[i - 1]) + 1 || words[i][143:128] != 16'd1)
        begin fail("corrected capture of the upper half differs"); break; end
    if (mem_stat.sbe_count != 1) fail($sformatf("upper half counted %0d errors, expected 1", mem_stat.sbe_count));

    if (errors == 0) $display("PASS tb_trace");
    else $display("FAIL tb_trace: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_trace: global timeout");
  end

endmodule
