// Dual-clock FIFO with Gray-coded pointers, show-ahead read.
// Each side keeps a binary pointer and a registered Gray copy, and the other side's Gray copy
// arrives through a two-stage synchronizer. The flags and levels are registers computed from
// the next own pointer and the synchronized far pointer, so each level is exact for its own
// side and sees the far side three or four of its cycles late. With REG_READ set the storage has
// a registered read port (block RAM on the FPGA) and a head register follows it, the read
// pointer sent back counts pops, and r_level counts only words that can be popped back to
// back. Both resets must be asserted together, because a pointer reset on one side alone looks
// like a jump to the other.
module tm_afifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 16,
  parameter bit REG_READ = 1'b0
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

  if (!REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 2) || (DEPTH > 128))) begin : g_bad_depth
    $error("tm_afifo: DEPTH must be a power of 2 from 2 to 128");
  end

  if (REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 16) || (DEPTH > 512))) begin : g_bad_depth_reg
    $error("tm_afifo: DEPTH must be a power of 2 from 16 to 512 with REG_READ");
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

  // storage and read side
  // The pointer sent back to the write side counts pops, so a word read ahead into the head
  // registers still holds its place in w_level and w_ready.
  if (!REG_READ) begin : g_async
    tm_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
      .wclk  (wclk),
      .we    (push),
      .waddr (wptr[AW-1:0]),
      .wdata (w_data),
      .raddr (rptr[AW-1:0]),
      .rdata (r_data)
    );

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
  end else begin : g_reg
    logic [AW:0]      fptr;           // next word to fetch from storage
    logic [AW:0]      fptr_inc;
    logic [AW:0]      fptr_gray;
    logic [AW:0]      written_one;    // decoded write pointer plus one, a cycle late
    logic [AW:0]      written_two;
    logic [AW:0]      burst;          // pops that can follow back to back from now
    logic [AW:0]      burst_less;     // the same after one pop
    logic             re;
    logic             port_valid;     // read port output holds a word
    logic             head_load;
    logic [WIDTH-1:0] port_data;

    tm_sync #(.WIDTH(AW + 1)) u_wptr_sync (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (wptr_gray),
      .q     (wptr_gray_r)
    );

    // A fetch is made in the cycle after the synchronized write pointer shows the word, so the
    // read edge comes at least one rclk cycle after that pointer changed and never meets the
    // word's own write.
    assign pop       = r_valid && r_ready;
    assign rptr_inc  = rptr + 1'b1;
    assign fptr_inc  = fptr + 1'b1;
    assign head_load = port_valid && (!r_valid || r_ready);
    assign re        = (wptr_gray_r != fptr_gray) && (!port_valid || head_load);

    // The stored words count only while both registers are full, because only then does each
    // pop start the fetch that refills them in time for a pop in every cycle. Both counts come
    // from registers, and the pop only picks one, to keep r_ready off the carry chains. The
    // decoded write pointer is a cycle late, which only makes the count smaller.
    assign burst      = port_valid ? written_two - fptr : (AW + 1)'(1);
    assign burst_less = port_valid ? written_one - fptr : '0;

    always_ff @(posedge rclk or negedge rrst_n) begin
      if (!rrst_n) begin
        fptr        <= '0;
        fptr_gray   <= '0;
        written_one <= (AW + 1)'(1);
        written_two <= (AW + 1)'(2);
        rptr        <= '0;
        rptr_gray   <= '0;
        port_valid  <= 1'b0;
        r_valid     <= 1'b0;
        r_level     <= '0;
      end else begin
        if (re) begin
          fptr      <= fptr_inc;
          fptr_gray <= to_gray(fptr_inc);
        end
        written_one <= from_gray(wptr_gray_r) + (AW + 1)'(1);
        written_two <= from_gray(wptr_gray_r) + (AW + 1)'(2);
        if (pop) begin
          rptr      <= rptr_inc;
          rptr_gray <= to_gray(rptr_inc);
        end
        if (re)
          port_valid <= 1'b1;
        else if (head_load)
          port_valid <= 1'b0;
        if (head_load)
          r_valid <= 1'b1;
        else if (r_ready)
          r_valid <= 1'b0;
        if (!r_valid)
          r_level <= (AW + 1)'(port_valid);
        else
          r_level <= r_ready ? burst_less : burst;
      end
    end

    // the head takes the read port's output with no logic in front
    always_ff @(posedge rclk) begin
      if (head_load)
        r_data <= port_data;
    end

    tm_rf_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
      .wclk  (wclk),
      .we    (push),
      .waddr (wptr[AW-1:0]),
      .wdata (w_data),
      .rclk  (rclk),
      .re    (re),
      .raddr (fptr[AW-1:0]),
      .rdata (port_data)
    );
  end

endmodule
