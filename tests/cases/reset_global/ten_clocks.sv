// Ten clock domains and one asynchronous reset with 32 flops, for syn/reset_global.py
module ten_clocks (
  input  logic [9:0]  clk,
  input  logic        arst,
  input  logic [31:0] d,
  output logic [31:0] q,
  output logic [9:0]  count_parity
);

  logic [1:0] chain;

  always_ff @(posedge clk[0] or posedge arst) begin
    if (arst)
      chain <= '0;
    else
      chain <= {chain[0], 1'b1};
  end

  always_ff @(posedge clk[0] or negedge chain[1]) begin
    if (!chain[1])
      q <= '0;
    else
      q <= d ^ q;
  end

  for (genvar i = 1; i < 10; i++) begin : g_domain
    logic [7:0] count;
    always_ff @(posedge clk[i]) count <= count + 8'd1;
    assign count_parity[i] = ^count;
  end
  assign count_parity[0] = 1'b0;

endmodule
