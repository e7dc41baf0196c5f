// Clock gate, ASIC body: latch-based integrated clock gate.
// A synthesis of this body must map the latch and AND to the library ICG cell (set_clock_gating_style
// or a dont_touch instance) and treat clk_out as a gated clock of clk, with the enable timed to the
// falling edge.
module tm_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic clk_out,
  output logic en_out
);

  logic en_latched;

  always_latch begin
    if (!clk)
      en_latched = en || test_en;
  end

  assign clk_out = clk && en_latched;
  assign en_out  = 1'b1;

endmodule
