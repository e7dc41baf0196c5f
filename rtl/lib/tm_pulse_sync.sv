// Pulse synchronizer: a source pulse toggles a flop, and each change seen in the destination is one pulse.
// Pulses must be at least three destination cycles apart, and a reset of the source alone
// while the toggle is high shows up as one extra pulse.
module tm_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic pulse_in,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic pulse_out
);

  logic toggle;
  logic toggle_dst;
  logic toggle_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      toggle <= 1'b0;
    else if (pulse_in)
      toggle <= !toggle;
  end

  tm_sync u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle),
    .q     (toggle_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_dst;
  end

  assign pulse_out = toggle_dst ^ toggle_seen;

endmodule
