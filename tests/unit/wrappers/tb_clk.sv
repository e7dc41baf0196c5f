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
