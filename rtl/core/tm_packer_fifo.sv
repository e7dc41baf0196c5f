// Small FIFO with a registered head and a synchronous flush.
// With REG_READ clear the storage is a register file read asynchronously into the head. With
// REG_READ set it has a registered read port (block RAM on the FPGA) whose output register
// stands between storage and head, and level counts the entries in both registers as well.
module tm_packer_fifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 8,
  parameter bit REG_READ = 1'b0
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

  if (!REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 2) || (DEPTH > 128))) begin : g_bad_depth
    $error("tm_packer_fifo: DEPTH must be a power of 2 from 2 to 128");
  end

  if (REG_READ && ((DEPTH != (1 << AW)) || (DEPTH < 16) || (DEPTH > 512))) begin : g_bad_depth_reg
    $error("tm_packer_fifo: DEPTH must be a power of 2 from 16 to 512 with REG_READ");
  end

  logic [AW:0] wptr;
  logic [AW:0] rptr;
  logic        push;

  if (!REG_READ) begin : g_async
    logic [AW:0]      count;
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
  end else begin : g_reg
    logic [AW:0]      pptr;         // next entry to pop
    logic [AW:0]      held;
    logic             re;
    logic             port_valid;   // read port output holds an entry
    logic             load;
    logic [WIDTH-1:0] port_data;

    assign held    = wptr - pptr;
    assign w_ready = (held != (AW + 1)'(DEPTH));
    assign push    = w_valid && w_ready;
    assign load    = port_valid && (!r_valid || r_ready);
    assign re      = (wptr != rptr) && (!port_valid || load);
    assign level   = {1'b0, held};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wptr       <= '0;
        rptr       <= '0;
        pptr       <= '0;
        port_valid <= 1'b0;
        r_valid    <= 1'b0;
      end else if (flush) begin
        wptr       <= '0;
        rptr       <= '0;
        pptr       <= '0;
        port_valid <= 1'b0;
        r_valid    <= 1'b0;
      end else begin
        if (push)
          wptr <= wptr + 1'b1;
        if (re)
          rptr <= rptr + 1'b1;
        if (r_valid && r_ready)
          pptr <= pptr + 1'b1;
        if (re)
          port_valid <= 1'b1;
        else if (load)
          port_valid <= 1'b0;
        if (load)
          r_valid <= 1'b1;
        else if (r_ready)
          r_valid <= 1'b0;
      end
    end

    // the head takes the read port's output with no logic in front
    always_ff @(posedge clk) begin
      if (load)
        r_data <= port_data;
    end

    tm_rf_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rf (
      .wclk  (clk),
      .we    (push && !flush),
      .waddr (wptr[AW-1:0]),
      .wdata (w_data),
      .rclk  (clk),
      .re    (re),
      .raddr (rptr[AW-1:0]),
      .rdata (port_data)
    );
  end

endmodule
