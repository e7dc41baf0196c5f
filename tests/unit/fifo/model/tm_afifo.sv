// Dual-clock FIFO with a registered read, a second design of the same contract for the testbench
// The read side keeps two pointers: the storage pointer moves when the head register is loaded
// and the taken pointer moves when the reader takes the head. Only the taken pointer crosses to
// the write side, so the head still counts there. A word is read from storage only once the
// synchronized write pointer shows it, two read edges after its write at the earliest.
module tm_afifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 16,
  parameter bit REG_READ = 1'b1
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

  if (!REG_READ || (DEPTH != (1 << AW)) || (DEPTH < 16) || (DEPTH > 512)) begin : g_bad_depth
    $error("tm_afifo model: REG_READ = 1 with DEPTH a power of 2 from 16 to 512 only");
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
  logic [AW:0] wptr_next;
  logic [AW:0] wptr_gray;
  logic [AW:0] taken_gray_w;
  logic [AW:0] taken_w;
  logic        push;
  logic [AW:0] rptr;
  logic [AW:0] taken;
  logic [AW:0] taken_next;
  logic [AW:0] taken_gray;
  logic [AW:0] wptr_gray_r;
  logic [AW:0] wptr_r;
  logic        load;
  logic        pop;

  // write side

  tm_sync #(.WIDTH(AW + 1)) u_taken_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (taken_gray),
    .q     (taken_gray_w)
  );

  assign taken_w   = from_gray(taken_gray_w);
  assign push      = w_valid && w_ready;
  assign wptr_next = wptr + (AW + 1)'(push);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr      <= '0;
      wptr_gray <= '0;
      w_ready   <= 1'b1;
      w_level   <= '0;
    end else begin
      wptr      <= wptr_next;
      wptr_gray <= to_gray(wptr_next);
      w_ready   <= (wptr_next - taken_w) != (AW + 1)'(DEPTH);
      w_level   <= wptr_next - taken_w;
    end
  end

  tm_rf_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
    .wclk  (wclk),
    .we    (push),
    .waddr (wptr[AW-1:0]),
    .wdata (w_data),
    .rclk  (rclk),
    .re    (load),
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

  assign wptr_r     = from_gray(wptr_gray_r);
  assign pop        = r_valid && r_ready;
  assign load       = (wptr_r != rptr) && (!r_valid || r_ready);
  assign taken_next = taken + (AW + 1)'(pop);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr       <= '0;
      taken      <= '0;
      taken_gray <= '0;
      r_valid    <= 1'b0;
      r_level    <= '0;
    end else begin
      if (load)
        rptr <= rptr + 1'b1;
      taken      <= taken_next;
      taken_gray <= to_gray(taken_next);
      if (load)
        r_valid <= 1'b1;
      else if (r_ready)
        r_valid <= 1'b0;
      r_level <= wptr_r - taken_next;
    end
  end

endmodule
