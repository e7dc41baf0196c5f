// Clock divider, FPGA body: the clock is passed through with a one-cycle enable every ratio cycles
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

  // ratio 0 behaves as 1
  assign last = (count + W'(1) >= ratio);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      en_out <= 1'b0;
    end else begin
      count  <= last ? '0 : count + W'(1);
      en_out <= last;
    end
  end

  assign clk_out = clk;

endmodule
