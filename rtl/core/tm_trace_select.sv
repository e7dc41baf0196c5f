// Trace group selection by the sources
//
// Every group is ANDed with its select bit and registered in a first stage that the placer can
// put by the group's source, and a second registered stage ORs the gated groups into two buses
// for the trace unit. Every group takes exactly these two cycles. The select is zero while no
// capture is armed, so the flops hold zero and do not toggle between captures.
module tm_trace_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        select,
  input  logic [7:0][127:0] groups,
  output logic [1:0][127:0] buses
);

  logic [7:0][127:0] gated;
  logic [6:0][127:0] near;

  always_comb begin
    for (int g = 0; g < 8; g++)
      gated[g] = groups[g] & {128{select[g]}};
  end

  // first stage, by the sources
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= '0;
    end else begin
      // both packer beats leave the classifier, so they share one register
      near[0] <= gated[0] | gated[1];
      near[1] <= gated[2];
      near[2] <= gated[3];
      near[3] <= gated[4];
      near[4] <= gated[5];
      near[5] <= gated[6];
      near[6] <= gated[7];
    end
  end

  // second stage, write side and read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buses <= '0;
    end else begin
      buses[0] <= near[0] | near[1] | near[4];
      buses[1] <= near[2] | near[3] | near[5] | near[6];
    end
  end

endmodule
