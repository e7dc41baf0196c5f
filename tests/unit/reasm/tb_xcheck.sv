// Four-state check for Icarus: idle inputs, every output known after reset
`timescale 1ns / 1ps

module tb_xcheck;

  import tm_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  logic                           lk_valid, lk_head, rl_valid, dq_valid, sk_valid;
  logic [QID_W-1:0]               lk_qid, rl_qid;
  logic [PTR_W-1:0]               lk_ptr, rl_ptr;
  logic     [1:0]                 rd_valid, rd_urgent;
  logic     [1:0][AGE_W-1:0]      rd_wait;
  sd_req_t  [1:0]                 rd_req;
  logic  [1:0][NCLASS-1:0]        pkt_avail;
  logic  [1:0][NCLASS-1:0][LEN_W-1:0] pkt_len;
  logic  [1:0]                    deq_ready, tx_valid;
  beat_t [1:0]                    tx_beat;
  logic [LQID_W-1:0]              dq_qid;
  logic [LEN_W-1:0]               dq_len;
  logic [LQID_W-1:0]              sk_qid;
  logic [SKIP_W-1:0]              sk_bytes;
  rb_rsp_t                        rb_rsp;
  mem_stat_t                      mem_stat;
  logic                           ev_hdr_err, ev_skip, ev_tx_ecc;
  int                             errors = 0;

  tm_reasm #(.SIDE(1'b0)) dut (
    .clk (clk), .rst_n (rst_n),
    .cm_valid (1'b0), .cm_qid ('0), .cm_pos ('0), .cm_frame (1'b0), .cm_since ('0),
    .lk_valid (lk_valid), .lk_ready (1'b1), .lk_head (lk_head), .lk_qid (lk_qid), .lk_ptr (lk_ptr),
    .lk_rsp_valid (1'b0), .lk_rsp_ptr ('0), .lk_rsp_fh_valid (1'b0), .lk_rsp_fh_offset ('0),
    .rl_valid (rl_valid), .rl_ready (1'b1), .rl_qid (rl_qid), .rl_ptr (rl_ptr),
    .rd_valid (rd_valid), .rd_ready (2'b11), .rd_req (rd_req),
    .rr_valid (2'b00), .rr_data ('0), .rr_id ('0), .rr_last (2'b00), .ch_up (2'b11),
    .stamp ('0), .rd_urgent (rd_urgent), .rd_wait (rd_wait), .rd_taken (2'b00),
    .pkt_avail (pkt_avail), .pkt_len (pkt_len), .deq_valid (2'b00), .deq_ready (deq_ready),
    .deq_cls ('0), .tx_valid (tx_valid), .tx_ready (2'b11), .tx_beat (tx_beat),
    .dq_valid (dq_valid), .dq_qid (dq_qid), .dq_len (dq_len),
    .sk_valid (sk_valid), .sk_ready (1'b1), .sk_qid (sk_qid), .sk_bytes (sk_bytes),
    .rb_req ('0), .rb_rsp (rb_rsp), .mem_ctl ('0), .mem_stat (mem_stat),
    .ev_hdr_err (ev_hdr_err), .ev_skip (ev_skip), .ev_tx_ecc (ev_tx_ecc)
  );

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      // one $isunknown per output, since Icarus misjudges some concatenations
      if ($isunknown(lk_valid) || $isunknown(rl_valid) || $isunknown(rd_valid) || $isunknown(pkt_avail)
          || $isunknown(deq_ready) || $isunknown(tx_valid) || $isunknown(dq_valid)
          || $isunknown(sk_valid) || $isunknown(rd_urgent) || $isunknown(rd_wait)
          || $isunknown(rb_rsp) || $isunknown(ev_hdr_err) || $isunknown(ev_skip)
          || $isunknown(ev_tx_ecc) || $isunknown(mem_stat)) begin
        errors++;
        $display("ERROR %0t: unknown control output", $time);
      end
    end
    if (errors == 0)
      $display("PASS xcheck");
    else
      $display("FAIL xcheck: %0d cycles with unknown outputs", errors);
    $finish;
  end

endmodule
