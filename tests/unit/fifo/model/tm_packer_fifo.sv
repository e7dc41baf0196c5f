// Packer FIFO with a registered read and a synchronous flush, a second design for the testbench
module tm_packer_fifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 16,
  parameter bit REG_READ = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     w_valid,
  output logic                     w_ready,
  input  logic [WIDTH-1:0]         w_data,
  output logic                     r_valid,
  input  logic                     r_ready,
  output logic [WIDTH-1:0]         r_data,
  output logic [$clog2(DEPTH)+1:0] level
);

  localparam int AW = $clog2(DEPTH);

  if (!REG_READ || (DEPTH != (1 << AW)) || (DEPTH < 16) || (DEPTH > 512)) begin : g_bad_depth
    $error("tm_packer_fifo model: REG_READ = 1 with DEPTH a power of 2 from 16 to 512 only");
  end

  logic [AW:0] wptr;
  logic [AW:0] rptr;
  logic [AW:0] stored;
  logic        push;
  logic        load;

  assign stored  = wptr - rptr;
  assign w_ready = (stored != (AW + 1)'(DEPTH));
  assign push    = w_valid && w_ready && !flush;
  assign load    = (stored != '0) && (!r_valid || r_ready) && !flush;
  assign level   = {1'b0, stored} + (AW + 2)'(r_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr    <= '0;
      rptr    <= '0;
      r_valid <= 1'b0;
    end else if (flush) begin
      wptr    <= '0;
      rptr    <= '0;
      r_valid <= 1'b0;
    end else begin
      if (push)
        wptr <= wptr + 1'b1;
      if (load)
        rptr <= rptr + 1'b1;
      if (load)
        r_valid <= 1'b1;
      else if (r_ready)
        r_valid <= 1'b0;
    end
  end

  tm_rf_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
    .wclk  (clk),
    .we    (push),
    .waddr (wptr[AW-1:0]),
    .wdata (w_data),
    .rclk  (clk),
    .re    (load),
    .raddr (rptr[AW-1:0]),
    .rdata (r_data)
  );

endmodule
