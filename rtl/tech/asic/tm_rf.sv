// Register file, ASIC body: flop array with asynchronous read
module tm_rf #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 8
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  assign rdata = mem[raddr];

`ifndef SYNTHESIS
  // random contents at time zero
  // Every word starts random, so a read of a word that was never written shows up in the
  // results. +tm_mem_seed=<n> picks the contents, otherwise the simulator's own seed does. A
  // four-state simulator keeps X unless the plusarg is given.
  initial begin : fill
    int unsigned       state;
    string             path;
    logic [WIDTH+31:0] bits;

    if (!$value$plusargs("tm_mem_seed=%d", state)) begin
`ifdef VERILATOR
      state = $urandom;
`else
      disable fill;
`endif
    end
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
        bits = {bits[WIDTH-1:0], state};
      end
      mem[a] = bits[WIDTH-1:0];
    end
  end
`endif

endmodule
