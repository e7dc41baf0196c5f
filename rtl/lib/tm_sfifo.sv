// Single-clock FIFO on register-file storage, show-ahead read
module tm_sfifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   w_valid,
  output logic                   w_ready,
  input  logic [WIDTH-1:0]       w_data,
  output logic                   r_valid,
  input  logic                   r_ready,
  output logic [WIDTH-1:0]       r_data,
  output logic [$clog2(DEPTH):0] level
);

  localparam int AW = $clog2(DEPTH);

  if ((DEPTH != (1 << AW)) || (DEPTH < 2) || (DEPTH > 128)) begin : g_bad_depth
    $error("tm_sfifo: DEPTH must be a power of 2 from 2 to 128");
  end

  logic [AW:0] wptr;
  logic [AW:0] rptr;
  logic        push;
  logic        pop;

  assign level   = wptr - rptr;
  assign w_ready = (level != (AW + 1)'(DEPTH));
  assign r_valid = (level != '0);
  assign push    = w_valid && w_ready;
  assign pop     = r_valid && r_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= '0;
      rptr <= '0;
    end else begin
      if (push)
        wptr <= wptr + 1'b1;
      if (pop)
        rptr <= rptr + 1'b1;
    end
  end

  tm_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
    .wclk  (clk),
    .we    (push),
    .waddr (wptr[AW-1:0]),
    .wdata (w_data),
    .raddr (rptr[AW-1:0]),
    .rdata (r_data)
  );

endmodule
