// Reset synchronizer, ASIC body: stands for the library reset synchronizer cell
module tm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

`ifndef SYNTHESIS
  // The model starts released, so the first assertion of arst_n gives rst_n a real falling
  // edge. A reset net that is low from time zero has no edge in a two-state simulator, and the
  // flops behind a closed clock gate would then never see the reset that silicon applies by level.
  initial chain = '1;
`endif

endmodule
