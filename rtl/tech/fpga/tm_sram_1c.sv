// Single-clock SRAM, FPGA body: DP16KD blocks with SECDED and a fabric output stage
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

  // storage and first stage
  // DP16KD does not define a read of an address that its other port writes at the same edge.
  // Each write is therefore performed one edge late from registers, so a read never meets a
  // write of its own edge, and a read that meets the late write of an earlier request takes
  // that word in front of the check instead. Yosys's own collision logic, which would compare
  // raddr before the block and lengthen every read address path, is turned off.
  (* syn_ramstyle = "block_ram", no_rw_check *) logic [SW-1:0] mem [DEPTH];
  logic [SW-1:0] ram_q;
  logic          ram_valid;
  logic [AW-1:0] ram_addr;
  logic          late_we;
  logic [AW-1:0] late_addr;
  logic [SW-1:0] late_word;
  logic          met_we;
  logic [AW-1:0] met_addr;
  logic [SW-1:0] met_word;
  logic [SW-1:0] ram_word;

  // A user that never reads and writes in the same cycle (SPLIT_ACCESS) has no collision to
  // avoid, so its writes go straight into the block and the forwarding compare is left out.
  logic          store_we;
  logic [AW-1:0] store_addr;
  logic [SW-1:0] store_word;

  assign store_we   = SPLIT_ACCESS ? we : late_we;
  assign store_addr = SPLIT_ACCESS ? waddr : late_addr;
  assign store_word = SPLIT_ACCESS ? word : late_word;

  always_ff @(posedge clk) begin
    if (store_we)
      mem[store_addr] <= store_word;
    if (re)
      ram_q <= mem[raddr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
      late_we   <= 1'b0;
      met_we    <= 1'b0;
    end else begin
      ram_valid <= re;
      late_we   <= we;
      met_we    <= late_we;
    end
  end

  always_ff @(posedge clk) begin
    if (re)
      ram_addr <= raddr;
    late_addr <= waddr;
    late_word <= word;
    met_addr  <= late_addr;
    met_word  <= late_word;
  end

  assign ram_word = (!SPLIT_ACCESS && met_we && (met_addr == ram_addr)) ? met_word : ram_q;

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
  tm_mem_check #(
    .WIDTH  (WIDTH),
    .CODE   (CODE),
    .SPLIT  (CODE),
    .AW     (AW),
    .MEM_ID (MEM_ID),
    .R      (R),
    .SW     (SW)
  ) u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (ram_valid),
    .in_word     (ram_word),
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
