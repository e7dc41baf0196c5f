// Single-clock FIFO, show-ahead read.
// With REG_READ clear the storage is a register file read asynchronously at the read pointer.
// With REG_READ set it is a register file with a registered read port (block RAM on the FPGA),
// and two registers follow it: the read port's own output register and the head register that
// drives r_data. A word is read from storage as soon as one of the two is free, so one write and
// one read per cycle are sustained, and level counts every entry from the write to its pop.
module tm_sfifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 16,
  parameter bit REG_READ = 1'b0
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

  if (!REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 2) || (DEPTH > 128))) begin : g_bad_depth
    $error("tm_sfifo: DEPTH must be a power of 2 from 2 to 128");
  end

  if (REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 16) || (DEPTH > 512))) begin : g_bad_depth_reg
    $error("tm_sfifo: DEPTH must be a power of 2 from 16 to 512 with REG_READ");
  end

  logic [AW:0] wptr;
  logic        push;
  logic        pop;

  assign w_ready = (level != (AW + 1)'(DEPTH));
  assign push    = w_valid && w_ready;
  assign pop     = r_valid && r_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wptr <= '0;
    else if (push)
      wptr <= wptr + 1'b1;
  end

  if (!REG_READ) begin : g_async
    logic [AW:0] rptr;

    assign level   = wptr - rptr;
    assign r_valid = (level != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        rptr <= '0;
      else if (pop)
        rptr <= rptr + 1'b1;
    end

    tm_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
      .wclk  (clk),
      .we    (push),
      .waddr (wptr[AW-1:0]),
      .wdata (w_data),
      .raddr (rptr[AW-1:0]),
      .rdata (r_data)
    );
  end else begin : g_reg
    logic [AW:0]      rptr;        // next word to read from storage
    logic [AW:0]      pptr;        // next word to pop
    logic             re;
    logic             port_valid;  // read port output holds an entry
    logic             head_load;
    logic [WIDTH-1:0] port_data;

    assign level     = wptr - pptr;
    assign head_load = port_valid && (!r_valid || r_ready);
    assign re        = (wptr != rptr) && (!port_valid || head_load);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rptr       <= '0;
        pptr       <= '0;
        port_valid <= 1'b0;
        r_valid    <= 1'b0;
      end else begin
        if (re)
          rptr <= rptr + 1'b1;
        if (pop)
          pptr <= pptr + 1'b1;
        if (re)
          port_valid <= 1'b1;
        else if (head_load)
          port_valid <= 1'b0;
        if (head_load)
          r_valid <= 1'b1;
        else if (r_ready)
          r_valid <= 1'b0;
      end
    end

    // The head takes the read port's output with no logic in front, because the block RAM's
    // clock to output leaves little of the cycle.
    always_ff @(posedge clk) begin
      if (head_load)
        r_data <= port_data;
    end

    tm_rf_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
      .wclk  (clk),
      .we    (push),
      .waddr (wptr[AW-1:0]),
      .wdata (w_data),
      .rclk  (clk),
      .re    (re),
      .raddr (rptr[AW-1:0]),
      .rdata (port_data)
    );
  end

endmodule
