// Small FIFO on register-file storage with a registered head and a synchronous flush
module tm_packer_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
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
  output logic [$clog2(DEPTH)+1:0] level      // stored entries and the head
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0]      wptr;
  logic [AW:0]      rptr;
  logic [AW:0]      count;
  logic             push;
  logic             load;
  logic [WIDTH-1:0] rf_data;

  assign count   = wptr - rptr;
  assign w_ready = (count != (AW + 1)'(DEPTH));
  assign push    = w_valid && w_ready;
  assign load    = (count != '0) && (!r_valid || r_ready);
  assign level   = {1'b0, count} + {{(AW + 1){1'b0}}, r_valid};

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

  always_ff @(posedge clk) begin
    if (load)
      r_data <= rf_data;
  end

  tm_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
    .wclk  (clk),
    .we    (push && !flush),
    .waddr (wptr[AW-1:0]),
    .wdata (w_data),
    .raddr (rptr[AW-1:0]),
    .rdata (rf_data)
  );

endmodule
