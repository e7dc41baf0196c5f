// SDRAM poison table of one channel, core clock.
// The SDRAM keeps only the 128 data bits of a beat, so the mark of an uncorrectable error is
// kept here instead. Each entry holds a beat address and one flag per 64-bit half. A write
// beat sets the flag of every half it writes with an uncorrectable error and clears the flag
// of every half it writes whole and clean, and an entry whose flags are both clear is free.
// A read beat is looked up by address, and the flags found are returned a cycle later.
module tm_sdram_poison
  import tm_sdram_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // write beat as pushed into the write-data FIFO
  input  logic                   write,
  input  logic [BEAT_ADDR_W-1:0] write_addr,
  input  logic [1:0]             write_bad,      // half written with an uncorrectable error
  input  logic [1:0]             write_whole,    // half written clean, every byte enabled

  // read beat
  input  logic [BEAT_ADDR_W-1:0] read_addr,
  output logic [1:0]             read_poison,    // registered

  output logic                   overflow,       // registered strobe
  output logic [$clog2(POISON_ENTRIES):0] used
);

  localparam int N = POISON_ENTRIES;

  logic [N-1:0][BEAT_ADDR_W-1:0] entry_addr;
  logic [N-1:0][1:0]             entry_bad;

  // write side, registered first so the long check path ends at a flop
  logic                   update;
  logic [BEAT_ADDR_W-1:0] update_addr;
  logic [1:0]             update_set;
  logic [1:0]             update_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update       <= 1'b0;
      update_addr  <= '0;
      update_set   <= '0;
      update_clear <= '0;
    end else begin
      update <= write && ((write_bad != '0) || (write_whole != '0));
      if (write) begin
        update_addr  <= write_addr;
        update_set   <= write_bad;
        update_clear <= write_whole & ~write_bad;
      end
    end
  end

  // entry match and first free entry
  logic [N-1:0] match;
  logic [N-1:0] free;
  logic [N-1:0] pick;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = (entry_bad[i] != '0) && (entry_addr[i] == update_addr);
      free[i]  = (entry_bad[i] == '0);
    end
    pick = free & ~(free - 1'b1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr <= '0;
      entry_bad  <= '0;
      overflow   <= 1'b0;
    end else begin
      overflow <= 1'b0;
      if (update) begin
        if (match != '0) begin
          for (int i = 0; i < N; i++)
            if (match[i])
              entry_bad[i] <= (entry_bad[i] | update_set) & ~update_clear;
        end else if (update_set != '0) begin
          if (free == '0)
            overflow <= 1'b1;
          for (int i = 0; i < N; i++)
            if (pick[i]) begin
              entry_addr[i] <= update_addr;
              entry_bad[i]  <= update_set;
            end
        end
      end
    end
  end

  // read lookup
  logic [1:0] found;

  always_comb begin
    found = '0;
    for (int i = 0; i < N; i++)
      if (entry_addr[i] == read_addr)
        found = found | entry_bad[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_poison <= '0;
    else
      read_poison <= found;
  end

  // entries in use
  logic [$clog2(N):0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < N; i++)
      count = count + ($clog2(N) + 1)'(!free[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      used <= '0;
    else
      used <= count;
  end

`ifndef SYNTHESIS
  // one entry per address
  always @(posedge clk or negedge rst_n) begin
    if (rst_n)
      assert ($countones(match) <= 1)
        else $error("poison table holds one beat address twice");
  end
`endif

endmodule
