// Dual-clock FIFO with Gray-coded pointers and register-file storage.
// Each side keeps a binary pointer and a registered Gray copy, and the other side's Gray copy
// arrives through a two-stage synchronizer. The flags and levels are registers computed from
// the next own pointer and the synchronized far pointer, so each level is exact for its own
// side and sees the far side three or four of its cycles late. The read side is show-ahead:
// r_data is the oldest entry while r_valid is high. Both resets must be asserted together,
// because a pointer reset on one side alone looks like a jump to the other.
module tm_afifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                   wclk,
  input  logic                   wrst_n,
  input  logic                   w_valid,
  output logic                   w_ready,
  input  logic [WIDTH-1:0]       w_data,
  input  logic                   rclk,
  input  logic                   rrst_n,
  output logic                   r_valid,
  input  logic                   r_ready,
  output logic [WIDTH-1:0]       r_data,
  output logic [$clog2(DEPTH):0] w_level,
  output logic [$clog2(DEPTH):0] r_level
);

  localparam int AW = $clog2(DEPTH);

  // a full FIFO's write pointer differs from the read pointer in the two top Gray bits
  localparam logic [AW:0] FULL_MASK = (AW + 1)'(3) << (AW - 1);

  if ((DEPTH != (1 << AW)) || (DEPTH < 2) || (DEPTH > 128)) begin : g_bad_depth
    $error("tm_afifo: DEPTH must be a power of 2 from 2 to 128");
  end

  function automatic logic [AW:0] to_gray(input logic [AW:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      bin[i] = bin[i + 1] ^ gray[i];
    return bin;
  endfunction

  logic [AW:0] wptr;
  logic [AW:0] wptr_inc;
  logic [AW:0] wptr_gray;
  logic [AW:0] rptr_gray_w;
  logic        push;
  logic [AW:0] rptr;
  logic [AW:0] rptr_inc;
  logic [AW:0] rptr_gray;
  logic [AW:0] wptr_gray_r;
  logic        pop;

  // write side

  tm_sync #(.WIDTH(AW + 1)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_w)
  );

  assign push     = w_valid && w_ready;
  assign wptr_inc = wptr + 1'b1;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr      <= '0;
      wptr_gray <= '0;
      w_ready   <= 1'b1;
      w_level   <= '0;
    end else begin
      if (push) begin
        wptr      <= wptr_inc;
        wptr_gray <= to_gray(wptr_inc);
      end
      w_ready <= push ? (to_gray(wptr_inc) != (rptr_gray_w ^ FULL_MASK))
                      : (wptr_gray != (rptr_gray_w ^ FULL_MASK));
      w_level <= wptr - from_gray(rptr_gray_w) + (AW + 1)'(push);
    end
  end

  // storage
  tm_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
    .wclk  (wclk),
    .we    (push),
    .waddr (wptr[AW-1:0]),
    .wdata (w_data),
    .raddr (rptr[AW-1:0]),
    .rdata (r_data)
  );

  // read side

  tm_sync #(.WIDTH(AW + 1)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_r)
  );

  assign pop      = r_valid && r_ready;
  assign rptr_inc = rptr + 1'b1;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr      <= '0;
      rptr_gray <= '0;
      r_valid   <= 1'b0;
      r_level   <= '0;
    end else begin
      if (pop) begin
        rptr      <= rptr_inc;
        rptr_gray <= to_gray(rptr_inc);
      end
      r_valid <= pop ? (wptr_gray_r != to_gray(rptr_inc)) : (wptr_gray_r != rptr_gray);
      r_level <= from_gray(wptr_gray_r) - rptr - (AW + 1)'(pop);
    end
  end

endmodule
