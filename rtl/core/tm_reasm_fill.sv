// Reassembler fill path: SDRAM read data into the head buffer
// Both channels can deliver a beat in one cycle and the head buffer has one write port, so
// channel 0 writes straight through and channel 1's beats wait in a FIFO for the cycles that
// channel 0 leaves free. The engine never has more channel 1 beats requested than that FIFO
// has room for, so no beat is ever refused.
module tm_reasm_fill
  import tm_pkg::*;
  import tm_reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic     [1:0]                 rr_valid,
  input  word144_t [1:0]                 rr_data,
  input  logic     [1:0][REQ_ID_W-1:0]   rr_id,
  input  logic     [1:0]                 rr_last,
  input  logic     [1:0]                 ch_up,

  input  logic     [1:0]                 ring_we,
  input  logic     [LQID_W-1:0]          ring_waddr,
  input  logic     [6:0]                 ring_wdata,

  output logic                           beat_in,
  output logic     [1:0]                 last_in,
  output logic     [1:0][LQID_W-1:0]     last_in_qid,
  output logic     [LEVEL_W-1:0]         fill_level,
  output logic     [1:0]                 arrived,
  output logic     [1:0][LQID_W-1:0]     arrived_qid,

  output logic                           hb_we,
  output logic     [RING_AW-1:0]         hb_waddr,
  output word144_t                       hb_wdata
);

  typedef struct packed {
    word144_t           data;
    logic [RING_AW-1:0] addr;
    logic               last;
  } fill_t;

  localparam int FILL_W = $bits(fill_t);

  logic  [1:0]      accept;
  fill_t [1:0]      entry_in;
  fill_t            entry_out;
  logic [RING_AW-1:0] out_addr;
  logic             out_valid;
  logic             in_ready;
  logic             pop;
  logic  [1:0][6:0] ring_start;
  logic  [1:0][4:0] count;

  for (genvar c = 0; c < 2; c++) begin : g_chan
    // first ring beat of each queue's outstanding read on this channel
    tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(7)) u_ring (
      .wclk  (clk),
      .we    (ring_we[c]),
      .waddr (ring_waddr),
      .wdata (ring_wdata),
      .raddr (LQID_W'(rr_id[c])),
      .rdata (ring_start[c])
    );

    // Beats seen while the channel is down belong to lost reads, so they are dropped, and a
    // read sent again starts its count from zero.
    assign accept[c] = rr_valid[c] && ch_up[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count[c] <= '0;
      else if (!ch_up[c])
        count[c] <= '0;
      else if (accept[c])
        count[c] <= rr_last[c] ? 5'd0 : count[c] + 5'd1;
    end

    assign entry_in[c].data = rr_data[c];
    assign entry_in[c].addr = {LQID_W'(rr_id[c]), ring_start[c] + 7'(count[c])};
    assign entry_in[c].last = rr_last[c];

    assign last_in[c]     = accept[c] && rr_last[c];
    assign last_in_qid[c] = LQID_W'(rr_id[c]);
  end

  tm_sfifo #(.WIDTH(FILL_W), .DEPTH(FILL_DEPTH)) u_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .w_valid (accept[1]),
    .w_ready (in_ready),
    .w_data  (entry_in[1]),
    .r_valid (out_valid),
    .r_ready (pop),
    .r_data  (entry_out),
    .level   (fill_level)
  );

  assign beat_in  = accept[1];
  assign out_addr = entry_out.addr;
  assign pop     = out_valid && !accept[0];

  // head buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_we   <= 1'b0;
      arrived <= '0;
    end else begin
      hb_we      <= accept[0] || pop;
      arrived[0] <= accept[0] && rr_last[0];
      arrived[1] <= pop && entry_out.last;
    end
  end

  always_ff @(posedge clk) begin
    hb_waddr       <= accept[0] ? entry_in[0].addr : out_addr;
    hb_wdata       <= accept[0] ? entry_in[0].data : entry_out.data;
    arrived_qid[0] <= LQID_W'(rr_id[0]);
    arrived_qid[1] <= out_addr[RING_AW-1 -: LQID_W];
  end

`ifndef SYNTHESIS
  // Checks start only after the unit has been in reset, because a two-state simulation
  // starts from random state and a reset net that starts low gives its flops no edge.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  logic check = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_seen <= 1'b1;
      check      <= 1'b0;
    end else begin
      check <= reset_seen;
    end

  always_ff @(posedge clk) begin
    if (check)
      assert (!accept[1] || in_ready)
        else $error("tm_reasm_fill: channel 1 delivered a beat with its FIFO full");
  end
`endif

endmodule
