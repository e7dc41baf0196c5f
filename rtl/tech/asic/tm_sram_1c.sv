// Single-clock SRAM, ASIC body: behavioural model of the compiled macro with its ECC
module tm_sram_1c #(
  parameter int         DEPTH  = 512,
  parameter int         WIDTH  = 36,
  parameter bit         CODE   = 1'b0,
  parameter logic [7:0] MEM_ID = 8'hFF,
  parameter bit         SPLIT_ACCESS = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata,
  output logic                     rvalid,
  output logic                     rerr_single,
  output logic                     rerr_double,
  input  tm_pkg::mem_ctl_t         mem_ctl,
  output tm_pkg::mem_stat_t        mem_stat
);

  localparam int AW = $clog2(DEPTH);
  localparam int R  = (WIDTH <= 1) ? 2 : (WIDTH <= 4) ? 3 : (WIDTH <= 11) ? 4 : (WIDTH <= 26) ? 5 :
                      (WIDTH <= 57) ? 6 : (WIDTH <= 120) ? 7 : (WIDTH <= 247) ? 8 : 9;
  localparam int SW = CODE ? WIDTH : WIDTH + R + 1;

  if (CODE && (WIDTH != 144)) begin : g_bad_width
    $error("tm_sram_1c: CODE 1 needs WIDTH 144");
  end

  // write side
  logic          selected;
  logic [SW-1:0] word;

  assign selected = (mem_ctl.sel == MEM_ID);

  tm_mem_write #(.WIDTH(WIDTH), .CODE(CODE), .R(R), .SW(SW)) u_write (
    .clk        (clk),
    .rst_n      (rst_n),
    .inj_single (selected && mem_ctl.inj_single),
    .inj_double (selected && mem_ctl.inj_double),
    .we         (we),
    .wdata      (wdata),
    .word       (word)
  );

  // macro array and its read register
  logic [SW-1:0] mem [DEPTH];
  logic [SW-1:0] ram_q;
  logic          ram_valid;
  logic [AW-1:0] ram_addr;

  always_ff @(posedge clk) begin
    if (we)
      mem[waddr] <= word;
    if (re)
      ram_q <= mem[raddr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ram_valid <= 1'b0;
    else
      ram_valid <= re;
  end

  always_ff @(posedge clk) begin
    if (re)
      ram_addr <= raddr;
  end

`ifndef SYNTHESIS
  // random contents at time zero
  // Every word starts random, so a read of a word that was never written shows up in the
  // results. Verilator draws the contents from its own seed (+verilator+seed, or the seed the
  // harness sets). Another simulator keeps X unless +tm_mem_seed=<n> is given.
  initial begin : fill
    int unsigned       state;
    string             path;
    logic [SW-1:0]     bits;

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
      for (int b = 0; b < SW; b += 32) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        bits = SW'({bits, state});
      end
      mem[a] = bits;
    end
  end
`endif

  // check, correct and second stage
  tm_mem_check #(.WIDTH(WIDTH), .CODE(CODE), .AW(AW), .MEM_ID(MEM_ID), .R(R), .SW(SW)) u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (ram_valid),
    .in_word     (ram_q),
    .in_addr     (ram_addr),
    .rdata       (rdata),
    .rvalid      (rvalid),
    .rerr_single (rerr_single),
    .rerr_double (rerr_double),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (SPLIT_ACCESS)
      assert (!(we && re))
        else $error("tm_sram_1c %02x: read and write in one cycle", MEM_ID);
`endif

endmodule
