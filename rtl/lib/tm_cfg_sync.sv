// Quasi-static bus crossing by request and acknowledge toggles.
// The source copies its bus into a hold register and toggles the request, and the destination
// loads the hold register when it sees the toggle and returns it as the acknowledge. The
// source starts the next copy as soon as the acknowledge matches, so the destination follows
// every change within about two round trips, and the hold register never changes while a copy
// is in flight.
module tm_cfg_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             ack;
  logic             req_dst;
  logic             ack_src;
  logic [WIDTH-1:0] hold;

  // source
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req  <= 1'b0;
      hold <= RESET_VALUE;
    end else if (ack_src == req) begin
      req  <= !req;
      hold <= src_data;
    end
  end

  tm_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (ack_src)
  );

  // destination
  tm_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (req_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack      <= 1'b0;
      dst_data <= RESET_VALUE;
    end else if (req_dst != ack) begin
      ack      <= req_dst;
      dst_data <= hold;
    end
  end

endmodule
