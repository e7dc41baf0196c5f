// Packer segment chain: allocations ahead of the aligner and first-header table writes.
// Each queue holds the segment being filled and one allocated ahead of it, so the aligner
// only waits at a segment boundary when the descriptor manager is slow. The pointers of a
// queue's last four segments sit in a small table indexed by position bits 12 and 11.
module tm_packer_seg
  import tm_pkg::*;
  import tm_packer_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           desc_ready,
  output logic                           al_valid,
  input  logic                           al_ready,
  output logic [QID_W-1:0]               al_qid,
  input  logic                           al_rsp_valid,
  input  logic [QID_W-1:0]               al_rsp_qid,
  input  logic [PTR_W-1:0]               al_rsp_ptr,

  output logic                           fh_valid,
  input  logic                           fh_ready,
  output logic [PTR_W-1:0]               fh_ptr,
  output logic [10:0]                    fh_offset,

  // from the aligner
  input  logic                           cross_valid,
  input  logic [LQID_W-1:0]              cross_qid,
  input  logic                           hdr_valid,
  input  logic [LQID_W-1:0]              hdr_qid,
  input  logic [1:0]                     hdr_seg,
  input  logic [10:0]                    hdr_offset,
  output logic [NQ_SIDE-1:0][1:0]        seg_ahead,
  output logic                           fh_space,

  // to the writer
  output logic [NQ_SIDE-1:0]             fh_pending,
  input  logic [LQID_W-1:0]              chain_qid,
  input  logic [1:0]                     chain_seg,
  output logic [PTR_W-1:0]               chain_ptr
);

  // allocation requests
  logic                     opened;        // desc_ready was seen, first requests made
  logic [NQ_SIDE-1:0][1:0]  want;
  logic [NQ_SIDE-1:0][1:0]  filled;        // chain index of the next response
  logic [2:0]               outstanding;
  logic                     pick_any;
  logic [LQID_W-1:0]        pick;
  logic                     ask;
  logic [LQID_W-1:0]        rsp_lqid;

  always_comb begin
    pick_any = 1'b0;
    pick     = '0;
    for (int q = NQ_SIDE - 1; q >= 0; q--)
      if (want[q] != 2'd0) begin
        pick_any = 1'b1;
        pick     = LQID_W'(q);
      end
  end

  assign ask    = opened && desc_ready && pick_any && (!al_valid || al_ready) && (outstanding < 3'd4);
  assign rsp_lqid = al_rsp_qid[LQID_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened      <= 1'b0;
      want        <= '0;
      filled      <= '0;
      seg_ahead   <= '0;
      outstanding <= '0;
      al_valid    <= 1'b0;
      al_qid      <= '0;
    end else begin
      if (desc_ready && !opened) begin
        opened <= 1'b1;
        for (int q = 0; q < NQ_SIDE; q++)
          want[q] <= 2'd2;
      end else begin
        for (int q = 0; q < NQ_SIDE; q++)
          want[q] <= want[q] + 2'(cross_valid && (cross_qid == LQID_W'(q)))
                             - 2'(ask && (pick == LQID_W'(q)));
      end

      for (int q = 0; q < NQ_SIDE; q++)
        seg_ahead[q] <= seg_ahead[q] + 2'(al_rsp_valid && (rsp_lqid == LQID_W'(q)))
                                     - 2'(cross_valid && (cross_qid == LQID_W'(q)));

      if (al_rsp_valid)
        filled[rsp_lqid] <= filled[rsp_lqid] + 2'd1;

      outstanding <= outstanding + 3'(ask) - 3'(al_rsp_valid);

      if (ask) begin
        al_valid <= 1'b1;
        al_qid   <= {SIDE, pick};
      end else if (al_ready) begin
        al_valid <= 1'b0;
      end
    end
  end

  // segment chain, one copy for the aligner's headers and one for the writer
  logic [PTR_W-1:0] hdr_ptr;

  tm_rf #(.DEPTH(4 * NQ_SIDE), .WIDTH(PTR_W)) u_chain_hdr (
    .wclk  (clk),
    .we    (al_rsp_valid),
    .waddr ({rsp_lqid, filled[rsp_lqid]}),
    .wdata (al_rsp_ptr),
    .raddr ({hdr_qid, hdr_seg}),
    .rdata (hdr_ptr)
  );

  tm_rf #(.DEPTH(4 * NQ_SIDE), .WIDTH(PTR_W)) u_chain_writer (
    .wclk  (clk),
    .we    (al_rsp_valid),
    .waddr ({rsp_lqid, filled[rsp_lqid]}),
    .wdata (al_rsp_ptr),
    .raddr ({chain_qid, chain_seg}),
    .rdata (chain_ptr)
  );

  // first headers
  // A queue has at most one entry here and does not commit while it waits. Its next first
  // header is a segment later, so the limit does not stall the aligner in practice.
  logic [LQID_W-1:0]          fh_qid;
  logic                       fh_pop;
  logic [$clog2(FH_FIFO)+1:0] fh_level;

  logic fh_ready_in;

  tm_packer_fifo #(.WIDTH(LQID_W + PTR_W + 11), .DEPTH(FH_FIFO)) u_fh_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .flush   (1'b0),
    .w_valid (hdr_valid),
    .w_ready (fh_ready_in),
    .w_data  ({hdr_qid, hdr_ptr, hdr_offset}),
    .r_valid (fh_valid),
    .r_ready (fh_ready),
    .r_data  ({fh_qid, fh_ptr, fh_offset}),
    .level   (fh_level)
  );

  assign fh_pop = fh_valid && fh_ready;

  // The aligner's header event arrives a cycle after it checked for space, so the space
  // offered leaves room for it.
  assign fh_space = (fh_level + ($clog2(FH_FIFO) + 2)'(hdr_valid)) < ($clog2(FH_FIFO) + 2)'(FH_FIFO);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fh_pending <= '0;
    end else begin
      for (int q = 0; q < NQ_SIDE; q++)
        if (hdr_valid && (hdr_qid == LQID_W'(q)))
          fh_pending[q] <= 1'b1;
        else if (fh_pop && (fh_qid == LQID_W'(q)))
          fh_pending[q] <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{al_rsp_qid[QID_W-1], fh_ready_in};

endmodule
