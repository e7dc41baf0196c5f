// FIFOs: tm_afifo on unrelated clocks and tm_sfifo, random stalls, order, no loss, no duplicates, levels
`timescale 1ns / 1ps
module tb_fifo #(
  parameter int  DEPTH = 16,
  parameter real WPER  = 8.0,
  parameter real RPER  = 20.3,
  parameter int  ITEMS = 20000
);

  localparam int WIDTH = 32;
  localparam int LW    = $clog2(DEPTH) + 1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;

  // the read clock drifts by a few percent around its nominal period
  real rhalf = RPER / 2.0;
  always #(WPER / 2.0) wclk = !wclk;
  always begin
    #(rhalf) rclk = !rclk;
  end
  always begin
    #1000;
    rhalf = (RPER / 2.0) * (0.97 + 0.06 * ($urandom_range(0, 1000) / 1000.0));
  end

  // dual-clock FIFO
  logic             a_w_valid = 1'b0;
  logic             a_w_ready;
  logic [WIDTH-1:0] a_w_data = '0;
  logic             a_r_valid;
  logic             a_r_ready = 1'b0;
  logic [WIDTH-1:0] a_r_data;
  logic [LW-1:0]    a_w_level;
  logic [LW-1:0]    a_r_level;

  tm_afifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_afifo (
    .wclk (wclk), .wrst_n (rst_n), .w_valid (a_w_valid), .w_ready (a_w_ready), .w_data (a_w_data),
    .rclk (rclk), .rrst_n (rst_n), .r_valid (a_r_valid), .r_ready (a_r_ready), .r_data (a_r_data),
    .w_level (a_w_level), .r_level (a_r_level)
  );

  // single-clock FIFO on the write clock
  logic             s_w_valid = 1'b0;
  logic             s_w_ready;
  logic [WIDTH-1:0] s_w_data = '0;
  logic             s_r_valid;
  logic             s_r_ready = 1'b0;
  logic [WIDTH-1:0] s_r_data;
  logic [LW-1:0]    s_level;

  tm_sfifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_sfifo (
    .clk (wclk), .rst_n (rst_n), .w_valid (s_w_valid), .w_ready (s_w_ready), .w_data (s_w_data),
    .r_valid (s_r_valid), .r_ready (s_r_ready), .r_data (s_r_data), .level (s_level)
  );

  // counts of accepted and delivered items
  int a_pushed = 0;
  int a_popped = 0;
  int s_pushed = 0;
  int s_popped = 0;
  int a_full_seen = 0;
  int a_empty_seen = 0;
  int w_stall = 50;
  int r_stall = 50;

  // afifo write side, driven on the clock edge after the checks
  always @(posedge wclk) begin
    if (rst_n) begin
      check(a_w_level <= LW'(DEPTH), "afifo w_level above depth");
      check(int'(a_w_level) >= a_pushed - a_popped, $sformatf("afifo w_level %0d below content %0d", a_w_level, a_pushed - a_popped));
      check(a_w_ready == (a_w_level != LW'(DEPTH)), "afifo w_ready against w_level");
      if (!a_w_ready)
        a_full_seen++;
      if (a_w_valid && a_w_ready)
        a_pushed++;
      if (!a_w_valid || a_w_ready) begin
        a_w_valid <= (a_pushed < ITEMS) && ($urandom_range(0, 99) >= w_stall);
        a_w_data  <= a_pushed;
      end
    end
  end

  // afifo read side
  always @(posedge rclk) begin
    if (rst_n) begin
      check(int'(a_r_level) <= a_pushed - a_popped, $sformatf("afifo r_level %0d above content %0d", a_r_level, a_pushed - a_popped));
      check(a_r_valid == (a_r_level != 0), "afifo r_valid against r_level");
      if (!a_r_valid)
        a_empty_seen++;
      if (a_r_valid && a_r_ready) begin
        check(a_r_data == WIDTH'(a_popped), $sformatf("afifo data %0d expected %0d", a_r_data, a_popped));
        a_popped++;
      end
      a_r_ready <= ($urandom_range(0, 99) >= r_stall);
    end
  end


  // sfifo, checked against the exact count
  always @(posedge wclk) begin
    if (rst_n) begin
      check(int'(s_level) == s_pushed - s_popped, $sformatf("sfifo level %0d expected %0d", s_level, s_pushed - s_popped));
      check(s_w_ready == (s_level != LW'(DEPTH)), "sfifo w_ready");
      check(s_r_valid == (s_level != 0), "sfifo r_valid");
      if (s_r_valid && s_r_ready) begin
        check(s_r_data == WIDTH'(s_popped), $sformatf("sfifo data %0d expected %0d", s_r_data, s_popped));
        s_popped++;
      end
      if (s_w_valid && s_w_ready)
        s_pushed++;
      if (!s_w_valid || s_w_ready) begin
        s_w_valid <= (s_pushed < ITEMS) && ($urandom_range(0, 99) >= w_stall);
        s_w_data  <= s_pushed;
      end
      s_r_ready <= ($urandom_range(0, 99) >= r_stall);
    end
  end

  initial begin
    repeat (4) @(negedge rclk);
    rst_n = 1'b1;

    // phases with a slow reader, a slow writer and both random
    fork
      begin
        while (a_popped < ITEMS || s_popped < ITEMS) begin
          repeat (500) @(negedge wclk);
          case ($urandom_range(0, 2))
            0: begin w_stall = 5;  r_stall = 80; end
            1: begin w_stall = 80; r_stall = 5;  end
            default: begin w_stall = $urandom_range(0, 90); r_stall = $urandom_range(0, 90); end
          endcase
        end
      end
      begin
        #(ITEMS * (WPER + RPER) * 40);
        $display("FAIL time-out with %0d and %0d items delivered", a_popped, s_popped);
        errors++;
      end
    join_any
    disable fork;

    // idle levels settle to zero on both sides
    repeat (10) @(negedge rclk);
    repeat (10) @(negedge wclk);
    check(a_w_level == 0 && a_r_level == 0 && s_level == 0, "levels after drain");
    check(a_pushed == ITEMS && a_popped == ITEMS && s_popped == ITEMS, "item counts");
    check(a_full_seen > 0 && a_empty_seen > 0, "afifo was seen full and empty");

    $display("tb_fifo: %0d checks, %0d afifo and %0d sfifo items, full %0d empty %0d cycles, %0d errors",
             checks, a_popped, s_popped, a_full_seen, a_empty_seen, errors);
    if (errors != 0)
      $fatal(1, "tb_fifo FAILED");
    $display("tb_fifo PASSED");
    $finish;
  end

endmodule
