// Register file with a registered read, testbench body that spoils a read of a fresh word
// A read returns a random word when its address was written after the previous read clock
// edge, that is, at the same edge or less than one read cycle earlier. A FIFO that reads only
// words whose write is visible through its pointers, with a read cycle of margin across clocks,
// never sees such a word.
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
  realtime          written [DEPTH];
  realtime          read_at [DEPTH];
  realtime          last_read_edge = -1.0;
  realtime          this_read_edge = -1.0;
  int               collisions = 0;

  function automatic logic [WIDTH-1:0] noise();
    logic [WIDTH-1:0] bits;
    for (int b = 0; b < WIDTH; b += 32)
      bits = WIDTH'({bits, $urandom});
    return bits;
  endfunction

  initial begin
    for (int a = 0; a < DEPTH; a++) begin
      mem[a]     = noise();
      written[a] = -1.0e9;
      read_at[a] = -1.0e9;
    end
    rdata = noise();
  end

  // the process of the other port may run first at a shared edge, so both look
  always @(posedge wclk) begin
    if (we) begin
      mem[waddr]     <= wdata;
      written[waddr] = $realtime;
      if (read_at[waddr] == $realtime) begin
        collisions++;
        rdata <= noise();
      end
    end
  end

  always @(posedge rclk) begin
    last_read_edge = this_read_edge;
    this_read_edge = $realtime;
    if (re) begin
      read_at[raddr] = $realtime;
      if (written[raddr] > last_read_edge) begin
        collisions++;
        rdata <= noise();
      end else begin
        rdata <= mem[raddr];
      end
    end
  end

  final begin
    if (collisions != 0)
      $display("%m: %0d reads of a word written less than a read cycle earlier", collisions);
  end

endmodule
