// SRAM wrappers: latency, collisions, random traffic, stored-bit flips, injection and counters
`timescale 1ns / 1ps
module tb_sram #(
  parameter int  DEPTH = 64,
  parameter int  WIDTH = 36,
  parameter bit  CODE  = 1'b0,
  parameter real WPER  = 10.0,
  parameter real RPER  = 10.0,
  parameter bit  SPLIT = 1'b0
);
  import tm_pkg::*;
  `include "tb_ref.svh"

  localparam int         AW = $clog2(DEPTH);
  localparam int         R  = (WIDTH <= 1) ? 2 : (WIDTH <= 4) ? 3 : (WIDTH <= 11) ? 4 : (WIDTH <= 26) ? 5 :
                              (WIDTH <= 57) ? 6 : (WIDTH <= 120) ? 7 : (WIDTH <= 247) ? 8 : 9;
  localparam int         SW = CODE ? WIDTH : WIDTH + R + 1;
  localparam logic [7:0] ID = 8'h5A;

  typedef enum logic [1:0] {CLEAN, SINGLE, DOUBLE} err_t;

  int errors = 0;
  int checks = 0;
  int reads_checked = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks
  logic wclk = 1'b0;
  logic rclk;
  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;

  always #(WPER / 2.0) wclk = !wclk;
`ifdef TWO_CLK
  logic rclk_free = 1'b0;
  always #(RPER / 2.0) rclk_free = !rclk_free;
  assign rclk = rclk_free;
`else
  assign rclk = wclk;
`endif

  // DUT
  logic             we = 1'b0;
  logic [AW-1:0]    waddr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic             re = 1'b0;
  logic [AW-1:0]    raddr = '0;
  logic [WIDTH-1:0] rdata;
  logic             rvalid;
  logic             rerr_single;
  logic             rerr_double;
  mem_ctl_t         mem_ctl = '0;
  mem_stat_t        mem_stat;

`ifdef TWO_CLK
  tm_sram_2c #(.DEPTH(DEPTH), .WIDTH(WIDTH), .CODE(CODE), .MEM_ID(ID)) u_dut (
    .wclk (wclk), .wrst_n (wrst_n), .we (we), .waddr (waddr), .wdata (wdata),
    .rclk (rclk), .rrst_n (rrst_n), .re (re), .raddr (raddr),
    .rdata (rdata), .rvalid (rvalid), .rerr_single (rerr_single), .rerr_double (rerr_double),
    .mem_ctl (mem_ctl), .mem_stat (mem_stat)
  );
`elsif NETLIST
  // synthesized netlist, parameters fixed at synthesis
  tm_sram_1c u_dut (
    .clk (wclk), .rst_n (wrst_n), .we (we), .waddr (waddr), .wdata (wdata),
    .re (re), .raddr (raddr),
    .rdata (rdata), .rvalid (rvalid), .rerr_single (rerr_single), .rerr_double (rerr_double),
    .mem_ctl (mem_ctl), .mem_stat (mem_stat)
  );
`else
  tm_sram_1c #(.DEPTH(DEPTH), .WIDTH(WIDTH), .CODE(CODE), .MEM_ID(ID), .SPLIT_ACCESS(SPLIT)) u_dut (
    .clk (wclk), .rst_n (wrst_n), .we (we), .waddr (waddr), .wdata (wdata),
    .re (re), .raddr (raddr),
    .rdata (rdata), .rvalid (rvalid), .rerr_single (rerr_single), .rerr_double (rerr_double),
    .mem_ctl (mem_ctl), .mem_stat (mem_stat)
  );
`endif

  // reference contents and expected error state per address
  logic [WIDTH-1:0] model [DEPTH];
  err_t             model_err [DEPTH];
  bit               model_known [DEPTH];
  err_t             next_inj = CLEAN;

  function automatic logic [WIDTH-1:0] random_word();
    logic [255:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (CODE)
      return WIDTH'({bits[127:0], ref_beat_ecc(bits[127:0])});
    else
      return bits[WIDTH-1:0];
  endfunction

  always @(posedge wclk) begin
    if (we) begin
      model[waddr]       <= wdata;
      model_err[waddr]   <= next_inj;
      model_known[waddr] <= 1'b1;
    end
  end

  // expected read pipeline, two stages
  typedef struct packed {
    logic             valid;
    logic             known;
    logic [WIDTH-1:0] data;
    err_t             err;
    logic [AW-1:0]    addr;
  } exp_t;

  exp_t pipe1;
  exp_t pipe2;

  initial begin
    pipe1.valid = 0;
    pipe2.valid = 0;
  end

  always @(posedge rclk) begin
    pipe2 = pipe1;
    pipe1.valid = re;
    pipe1.addr  = raddr;
    pipe1.known = model_known[raddr];
    pipe1.data  = model[raddr];
    pipe1.err   = model_err[raddr];
  end

  always @(negedge rclk) begin
    if (rrst_n) begin
      check(rvalid === pipe2.valid, $sformatf("rvalid %b expected %b", rvalid, pipe2.valid));
      if (pipe2.valid && rvalid && pipe2.known) begin
        reads_checked++;
        check(rerr_single === (pipe2.err == SINGLE), $sformatf("rerr_single %b at %0d", rerr_single, pipe2.addr));
        check(rerr_double === (pipe2.err == DOUBLE), $sformatf("rerr_double %b at %0d", rerr_double, pipe2.addr));
        if (pipe2.err != DOUBLE)
          check(rdata === pipe2.data, $sformatf("rdata %h expected %h at %0d", rdata, pipe2.data, pipe2.addr));
      end
    end
  end

  // stimulus helpers
  task automatic write_word(input logic [AW-1:0] a, input logic [WIDTH-1:0] d);
    @(negedge wclk);
    we    = 1'b1;
    waddr = a;
    wdata = d;
    @(negedge wclk);
    we    = 1'b0;
    next_inj = CLEAN;
  endtask

  task automatic read_word(input logic [AW-1:0] a);
    @(negedge rclk);
    re    = 1'b1;
    raddr = a;
    @(negedge rclk);
    re    = 1'b0;
  endtask

  task automatic drain();
    repeat (4) @(negedge rclk);
    repeat (4) @(negedge wclk);
  endtask

  task automatic control(input logic [7:0] sel, input bit single, input bit dbl, input bit clear);
    @(negedge rclk);
    mem_ctl.sel        = sel;
    mem_ctl.inj_single = single;
    mem_ctl.inj_double = dbl;
    mem_ctl.clear      = clear;
    @(negedge rclk);
    mem_ctl.inj_single = 1'b0;
    mem_ctl.inj_double = 1'b0;
    mem_ctl.clear      = 1'b0;
  endtask

  task automatic expect_stat(input int sbe, input int dbe, input int addr, input string what);
    @(negedge rclk);
    check(mem_stat.sbe_count == 16'(sbe) && mem_stat.dbe_count == 16'(dbe) && mem_stat.last_addr == 16'(addr),
          $sformatf("%s: stat %0d %0d %0d expected %0d %0d %0d", what, mem_stat.sbe_count, mem_stat.dbe_count,
                    mem_stat.last_addr, sbe, dbe, addr));
  endtask

  // flip stored bits behind the wrapper
  task automatic flip_stored(input logic [AW-1:0] a, input int b0, input int b1);
`ifndef NETLIST
    logic [SW-1:0] word;
    word = u_dut.mem[a];
    word[b0] = !word[b0];
    if (b1 >= 0)
      word[b1] = !word[b1];
    u_dut.mem[a] = word;
`endif
  endtask

  // positions of two bits in one code word of the stored layout
  function automatic int same_word_partner(input int b);
    if (CODE) begin
      // data half h at 16 + 64h, its check bits at 8h
      int h;
      int pos;
      if (b < 16) begin
        h = b / 8;
        pos = 64 + b % 8;
      end else begin
        h = (b - 16) / 64;
        pos = (b - 16) % 64;
      end
      pos = (pos + 1) % 72;
      return (pos < 64) ? 16 + 64 * h + pos : 8 * h + (pos - 64);
    end else begin
      return (b + 1) % SW;
    end
  endfunction

  int sbe_total = 0;
  int dbe_total = 0;
  int last_err  = 0;

  initial begin
    for (int a = 0; a < DEPTH; a++) begin
      model_known[a] = 1'b0;
      model_err[a]   = CLEAN;
    end
    mem_ctl.sel = ID;
    repeat (3) @(negedge wclk);
    repeat (3) @(negedge rclk);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (3) @(negedge wclk);

    // fill
    for (int a = 0; a < DEPTH; a++)
      write_word(AW'(a), random_word());
    drain();

    // latency and back-to-back reads
    for (int a = 0; a < 8; a++) begin
      @(negedge rclk);
      re = 1'b1;
      raddr = AW'(a);
    end
    @(negedge rclk);
    re = 1'b0;
    drain();

`ifndef TWO_CLK
    // same-address collision returns the old data, the next read the new data
    for (int n = 0; n < (SPLIT ? 0 : 16); n++) begin
      logic [AW-1:0] a;
      a = AW'($urandom_range(0, DEPTH - 1));
      @(negedge wclk);
      we = 1'b1;
      waddr = a;
      wdata = random_word();
      re = 1'b1;
      raddr = a;
      @(negedge wclk);
      we = 1'b0;
      @(negedge wclk);
      re = 1'b0;
      drain();
    end

    // random traffic on a few addresses, so collisions are frequent, and with SPLIT a read
    // often follows a write of its address in the next cycle
    for (int n = 0; n < 4000; n++) begin
      @(negedge wclk);
      we    = ($urandom_range(0, 99) < 50);
      waddr = AW'($urandom_range(0, 7));
      wdata = random_word();
      re    = ($urandom_range(0, 99) < 60) && !(SPLIT && we);
      raddr = AW'($urandom_range(0, 7));
    end
    @(negedge wclk);
    we = 1'b0;
    re = 1'b0;
    drain();
`else
    // random traffic: one half is written while the other half is read, then they swap
    for (int phase = 0; phase < 16; phase++) begin
      fork
        begin
          for (int n = 0; n < 300; n++) begin
            @(negedge wclk);
            we    = ($urandom_range(0, 99) < 60);
            waddr = {phase[0], (AW - 1)'($urandom_range(0, DEPTH / 2 - 1))};
            wdata = random_word();
          end
          @(negedge wclk);
          we = 1'b0;
        end
        begin
          for (int n = 0; n < 300; n++) begin
            @(negedge rclk);
            re    = ($urandom_range(0, 99) < 60);
            raddr = {!phase[0], (AW - 1)'($urandom_range(0, DEPTH / 2 - 1))};
          end
          @(negedge rclk);
          re = 1'b0;
        end
      join
      drain();
    end
`endif

`ifndef NETLIST
    // every stored bit flipped once is corrected and counted
    control(ID, 1'b0, 1'b0, 1'b1);
    sbe_total = 0;
    dbe_total = 0;
    for (int b = 0; b < SW; b++) begin
      logic [AW-1:0] a;
      a = AW'(b % DEPTH);
      write_word(a, random_word());
      drain();
      flip_stored(a, b, -1);
      model_err[a] = SINGLE;
      read_word(a);
      drain();
      sbe_total++;
      last_err = a;
      model_err[a] = CLEAN;
      write_word(a, model[a]);
    end
    expect_stat(sbe_total, 0, last_err, "single flips");

    // two flips in one code word are flagged
    for (int b = 0; b < SW; b++) begin
      logic [AW-1:0] a;
      a = AW'((b * 7) % DEPTH);
      write_word(a, random_word());
      drain();
      flip_stored(a, b, same_word_partner(b));
      model_err[a] = DOUBLE;
      read_word(a);
      drain();
      dbe_total++;
      last_err = a;
      model_err[a] = CLEAN;
      write_word(a, model[a]);
    end
    expect_stat(sbe_total, dbe_total, last_err, "double flips");
`endif

    // status only for the selected memory, clear
    mem_ctl.sel = ID + 8'd1;
    @(negedge rclk);
    check(mem_stat == '0, "status of an unselected memory");
    control(ID + 8'd1, 1'b0, 1'b0, 1'b1);
    mem_ctl.sel = ID;
    expect_stat(sbe_total, dbe_total, last_err, "clear of another memory");
    control(ID, 1'b0, 1'b0, 1'b1);
    expect_stat(0, 0, 0, "clear");

    // injection from the control bus hits the next write only
    control(ID + 8'd1, 1'b1, 1'b0, 1'b0);
    repeat (8) @(negedge wclk);
    write_word(AW'(3), random_word());
    read_word(AW'(3));
    drain();
    expect_stat(0, 0, 0, "injection for another memory");

    control(ID, 1'b1, 1'b0, 1'b0);
    repeat (8) @(negedge wclk);
    next_inj = SINGLE;
    write_word(AW'(5), random_word());
    write_word(AW'(6), random_word());
    read_word(AW'(5));
    read_word(AW'(6));
    drain();
    expect_stat(1, 0, 5, "single injection");

    control(ID, 1'b0, 1'b1, 1'b0);
    repeat (8) @(negedge wclk);
    next_inj = DOUBLE;
    write_word(AW'(9), random_word());
    write_word(AW'(10), random_word());
    read_word(AW'(10));
    read_word(AW'(9));
    read_word(AW'(5));
    drain();
    expect_stat(2, 1, 5, "double injection");

`ifndef NETLIST
    // counters saturate
    for (int n = 0; n < 65540; n++) begin
      @(negedge rclk);
      re = 1'b1;
      raddr = AW'(9);
    end
    @(negedge rclk);
    re = 1'b0;
    drain();
    expect_stat(2, 65535, 9, "saturation");
    control(ID, 1'b0, 1'b0, 1'b1);
    expect_stat(0, 0, 0, "clear after saturation");
`endif

    $display("tb_sram: %0d checks, %0d reads compared, %0d errors", checks, reads_checked, errors);
    if (errors != 0 || reads_checked < 1000)
      $fatal(1, "tb_sram FAILED");
    $display("tb_sram PASSED");
    $finish;
  end

endmodule
