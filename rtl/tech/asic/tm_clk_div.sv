// Clock divider, ASIC body: a gated pulse every ratio cycles of clk.
// The divided clock rises on exactly the clk edges at which the FPGA body's enable is sampled, so
// the logic behind it sees the same cycles in both builds. A synthesis of this body must map the
// latch and AND to the library ICG cell and declare clk_out a generated clock of clk (divide by
// the largest ratio in use, with the logic behind it multicycle to match).
module tm_clk_div #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] ratio,
  output logic         clk_out,
  output logic         en_out
);

  logic [W-1:0] count;
  logic         last;
  logic         pulse;
  logic         pulse_latched;

  // ratio 0 behaves as 1
  assign last = (count + W'(1) >= ratio);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pulse <= 1'b0;
    end else begin
      count <= last ? '0 : count + W'(1);
      pulse <= last;
    end
  end

  always_latch begin
    if (!clk)
      pulse_latched = pulse;
  end

  assign clk_out = clk && pulse_latched;
  assign en_out  = 1'b1;

endmodule
