// Trace group selection by the sources
//
// Every group is ANDed with its select bit and registered in a first stage that the placer can
// put by the group's source, and a second registered stage ORs the gated groups into two buses
// for the trace unit. Every group takes exactly these two cycles. The select is zero while no
// capture is armed, so both stages hold zero and do not toggle between captures.
module tm_trace_select (
  input  logic              clk,
  input  logic [7:0]        select,
  input  logic [7:0][127:0] groups,
  output logic [1:0][127:0] buses
);

  logic [7:0][127:0] near;

  // The select bit clears each first register synchronously, which an ECP5 flop does with
  // its own set-reset input, so this stage takes no LUTs. Neither stage has a reset. The
  // select is zero during reset, so both clear within two cycles, and the engine ignores
  // them until an arm has filled them.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      near[g] <= select[g] ? groups[g] : '0;
  end

  // second stage, write side and read side
  always_ff @(posedge clk) begin
    buses[0] <= near[0] | near[1] | near[2] | near[5];
    buses[1] <= near[3] | near[4] | near[6] | near[7];
  end

endmodule
