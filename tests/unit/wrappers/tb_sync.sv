// Synchronizers: tm_sync, tm_reset_sync, tm_pulse_sync and tm_cfg_sync between unrelated clocks
`timescale 1ns / 1ps
module tb_sync #(
  parameter real SPER = 8.0,
  parameter real DPER = 20.3
);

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

  logic sclk = 1'b0;
  logic dclk = 1'b0;
  logic srst_n = 1'b0;
  logic drst_n = 1'b0;

  always #(SPER / 2.0) sclk = !sclk;
  always #(DPER / 2.0) dclk = !dclk;

  // flop chains
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q2;
  logic [3:0] sync_q3;
  logic       arst_n = 1'b0;
  logic       rst_n;

  tm_sync #(.WIDTH(4), .STAGES(2), .RESET_VALUE(4'hA)) u_sync2 (.clk(dclk), .rst_n(drst_n), .d(sync_d), .q(sync_q2));
  tm_sync #(.WIDTH(4), .STAGES(3))                     u_sync3 (.clk(dclk), .rst_n(drst_n), .d(sync_d), .q(sync_q3));
  tm_reset_sync u_reset_sync (.clk(dclk), .arst_n(arst_n), .rst_n(rst_n));

  // pulses
  logic pulse_in = 1'b0;
  logic pulse_out;
  int   pulses_sent = 0;
  int   pulses_seen = 0;

  tm_pulse_sync u_pulse (
    .src_clk (sclk), .src_rst_n (srst_n), .pulse_in (pulse_in),
    .dst_clk (dclk), .dst_rst_n (drst_n), .pulse_out (pulse_out)
  );

  always @(posedge dclk) begin
    if (drst_n && pulse_out)
      pulses_seen++;
  end

  // configuration bus
  logic [15:0] cfg_src = 16'h0000;
  logic [15:0] cfg_dst;
  logic [15:0] history [$];
  int          seen_index = 0;

  tm_cfg_sync #(.WIDTH(16)) u_cfg (
    .src_clk (sclk), .src_rst_n (srst_n), .src_data (cfg_src),
    .dst_clk (dclk), .dst_rst_n (drst_n), .dst_data (cfg_dst)
  );

  // the destination only ever shows source values, in the order they were set
  always @(posedge dclk) begin
    if (drst_n) begin
      int found;
      found = -1;
      for (int i = seen_index; i < history.size(); i++)
        if (history[i] == cfg_dst) begin
          found = i;
          break;
        end
      check(found >= 0, $sformatf("cfg_sync shows %h, never set or older than the last shown", cfg_dst));
      if (found >= 0)
        seen_index = found;
    end
  end

  initial begin
    history.push_back(16'h0000);

    // tm_sync latency and reset value
    repeat (2) @(negedge dclk);
    check(sync_q2 == 4'hA && sync_q3 == 4'h0, "sync reset values");
    drst_n = 1'b1;
    srst_n = 1'b1;
    @(negedge dclk);
    sync_d = 4'h5;
    @(negedge dclk);
    check(sync_q2 != 4'h5, "sync2 one edge early");
    @(negedge dclk);
    check(sync_q2 == 4'h5 && sync_q3 != 4'h5, "sync2 after two edges");
    @(negedge dclk);
    check(sync_q3 == 4'h5, "sync3 after three edges");

    // reset synchronizer: release after two edges, assertion without a clock edge
    arst_n = 1'b1;
    @(negedge dclk);
    check(!rst_n, "reset released after one edge");
    @(negedge dclk);
    check(rst_n, "reset not released after two edges");
    #(DPER / 4.0);
    arst_n = 1'b0;
    #0.1;
    check(!rst_n, "reset assertion waited for the clock");
    arst_n = 1'b1;

    // pulses at random spacing of at least three destination cycles
    for (int n = 0; n < 400; n++) begin
      @(negedge sclk);
      pulse_in = 1'b1;
      pulses_sent++;
      @(negedge sclk);
      pulse_in = 1'b0;
      #(3.0 * DPER + $urandom_range(0, 40) * SPER);
    end
    #(4.0 * DPER);
    check(pulses_sent == pulses_seen, $sformatf("pulses sent %0d seen %0d", pulses_sent, pulses_seen));

    // configuration changes, sometimes every source cycle, then held
    for (int n = 0; n < 300; n++) begin
      int hold;
      hold = (n % 3 == 0) ? 0 : $urandom_range(0, 30);
      @(negedge sclk);
      cfg_src = 16'($urandom);
      history.push_back(cfg_src);
      repeat (hold) @(negedge sclk);
      if (n % 10 == 9) begin
        #(4.0 * SPER + 6.0 * DPER);
        check(cfg_dst == cfg_src, $sformatf("cfg_sync %h did not follow %h", cfg_dst, cfg_src));
      end
    end

    // a reset of the destination alone recovers the value
    @(negedge dclk);
    drst_n = 1'b0;
    @(negedge dclk);
    seen_index = 0;
    history.push_back(cfg_src);
    drst_n = 1'b1;
    #(4.0 * SPER + 6.0 * DPER);
    check(cfg_dst == cfg_src, "cfg_sync after a destination reset");

    $display("tb_sync: %0d checks, %0d pulses, %0d configuration values, %0d errors", checks, pulses_seen, history.size(), errors);
    if (errors != 0)
      $fatal(1, "tb_sync FAILED");
    $display("tb_sync PASSED");
    $finish;
  end

endmodule
