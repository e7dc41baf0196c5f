// Register file with a registered read port, ASIC body: flop array and output register
module tm_rf_reg #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 8
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  always_ff @(posedge rclk) begin
    if (re)
      rdata <= mem[raddr];
  end

`ifndef SYNTHESIS
  // random contents at time zero
  // Every word starts random, so a read of a word that was never written shows up in the
  // results. Verilator draws the contents from its own seed (+verilator+seed, or the seed the
  // harness sets). Another simulator keeps X unless +tm_mem_seed=<n> is given.
  initial begin : fill
    int unsigned       state;
    string             path;
    logic [WIDTH-1:0]  bits;

`ifdef VERILATOR
    state = $urandom;
`else
    if (!$value$plusargs("tm_mem_seed=%d", state))
      disable fill;
`endif
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++)
      state = state * 32'd33 + {24'd0, path[i]};
    state |= 32'd1;

    bits = '0;
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = 0; b < WIDTH; b += 32) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        bits = WIDTH'({bits, state});
      end
      mem[a] = bits;
    end
  end
`endif

endmodule
