// Clock gate and divider: the logic behind them sees the same cycles with either body
`timescale 1ns / 1ps
module tb_clk;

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

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  // gate
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gate_clk;
  logic gate_en;
  int   gate_count = 0;

  tm_clk_gate u_gate (.clk(clk), .en(en), .test_en(test_en), .clk_out(gate_clk), .en_out(gate_en));

  // written as core RTL is: the clock out with its enable
  always @(posedge gate_clk) begin
    if (gate_en)
      gate_count <= gate_count + 1;
  end

  // divider
  logic [7:0] ratio = 8'd1;
  logic       div_clk;
  logic       div_en;
  int         div_count = 0;

  tm_clk_div #(.W(8)) u_div (.clk(clk), .rst_n(rst_n), .ratio(ratio), .clk_out(div_clk), .en_out(div_en));

  always @(posedge div_clk or negedge rst_n) begin
    if (!rst_n)
      div_count <= 0;
    else if (div_en)
      div_count <= div_count + 1;
  end

  // power-on behind a closed gate and a held divider
  // The board reset is low from time zero, so its synchronized net has no falling edge unless
  // the synchronizer gives it one. The logic behind both clocks starts away from its reset value.
  logic por_arst_n = 1'b0;
  logic por_n;
  logic por_en = 1'b0;
  logic por_gate_clk;
  logic por_gate_en;
  logic por_div_clk;
  logic por_div_en;
  int   por_gate_count = 7;
  int   por_div_count = 7;

  tm_reset_sync u_por (.clk(clk), .arst_n(por_arst_n), .rst_n(por_n));

  tm_clk_gate u_por_gate (.clk(clk), .en(por_en), .test_en(1'b0), .clk_out(por_gate_clk), .en_out(por_gate_en));

  tm_clk_div #(.W(8)) u_por_div (.clk(clk), .rst_n(por_n), .ratio(8'd4), .clk_out(por_div_clk), .en_out(por_div_en));

  always @(posedge por_gate_clk or negedge por_n) begin
    if (!por_n)
      por_gate_count <= 0;
    else if (por_gate_en)
      por_gate_count <= por_gate_count + 1;
  end

  always @(posedge por_div_clk or negedge por_n) begin
    if (!por_n)
      por_div_count <= 0;
    else if (por_div_en)
      por_div_count <= por_div_count + 1;
  end

  initial begin
    repeat (4) @(negedge clk);
    por_arst_n = 1'b1;
    @(posedge por_n);
    @(negedge clk);
    check(por_gate_count == 0, $sformatf("count behind the closed gate %0d after a single reset", por_gate_count));
    check(por_div_count == 0, $sformatf("count behind the divider %0d after a single reset", por_div_count));

    por_en = 1'b1;
    repeat (10) @(negedge clk);
    por_en = 1'b0;
    check(por_gate_count == 10, $sformatf("count behind the opened gate %0d expected 10", por_gate_count));
  end

  // reference counts kept on clk
  int gate_expected = 0;
  int edges = 0;

  always @(posedge clk) begin
    if (en || test_en)
      gate_expected <= gate_expected + 1;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // gate: enable patterns with test enable
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      en = $urandom_range(0, 1);
      test_en = ($urandom_range(0, 9) == 0);
      check(gate_count == gate_expected, $sformatf("gated count %0d expected %0d", gate_count, gate_expected));
    end

    // divider: after reset, the logic counts on edge ratio + 1 and every ratio edges after it
    for (int r = 0; r < 12; r++) begin
      @(negedge clk);
      rst_n = 1'b0;
      ratio = 8'(r);
      @(negedge clk);
      rst_n = 1'b1;
      for (int n = 1; n <= 100; n++) begin
        int period;
        int expected;
        period = (r == 0) ? 1 : r;
        @(negedge clk);
        expected = (n - 1) / period;
        check(div_count == expected, $sformatf("ratio %0d after %0d edges count %0d expected %0d", r, n, div_count, expected));
      end
    end

    $display("tb_clk: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_clk FAILED");
    $display("tb_clk PASSED");
    $finish;
  end

endmodule
