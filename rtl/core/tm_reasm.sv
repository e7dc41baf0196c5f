// Read reassembler and head buffers (port skeleton)
module tm_reasm
  import tm_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // commits from the packer of this side
  input  logic                           cm_valid,
  input  logic [LQID_W-1:0]              cm_qid,
  input  logic [POS_W-1:0]               cm_pos,

  // chain lookups, responses in request order
  output logic                           lk_valid,
  input  logic                           lk_ready,
  output logic                           lk_head,
  output logic [QID_W-1:0]               lk_qid,
  output logic [PTR_W-1:0]               lk_ptr,
  input  logic                           lk_rsp_valid,
  input  logic [PTR_W-1:0]               lk_rsp_ptr,
  input  logic                           lk_rsp_fh_valid,
  input  logic [10:0]                    lk_rsp_fh_offset,

  // segment releases
  output logic                           rl_valid,
  input  logic                           rl_ready,
  output logic [QID_W-1:0]               rl_qid,
  output logic [PTR_W-1:0]               rl_ptr,

  // SDRAM reads, one port per channel
  output logic     [1:0]                 rd_valid,
  input  logic     [1:0]                 rd_ready,
  output sd_req_t  [1:0]                 rd_req,
  input  logic     [1:0]                 rr_valid,
  input  word144_t [1:0]                 rr_data,
  input  logic     [1:0][REQ_ID_W-1:0]   rr_id,
  input  logic     [1:0]                 rr_last,
  input  logic     [1:0]                 ch_up,

  // egress, the two ports of this side
  output logic  [1:0][NCLASS-1:0]        pkt_avail,
  output logic  [1:0][NCLASS-1:0][LEN_W-1:0] pkt_len,
  input  logic  [1:0]                    deq_valid,
  output logic  [1:0]                    deq_ready,
  input  logic  [1:0][2:0]               deq_cls,
  output logic  [1:0]                    tx_valid,
  input  logic  [1:0]                    tx_ready,
  output beat_t [1:0]                    tx_beat,

  // packets dequeued, for occupancy
  output logic                           dq_valid,
  output logic [LQID_W-1:0]              dq_qid,
  output logic [LEN_W-1:0]               dq_len,

  input  rb_req_t                        rb_req,
  output rb_rsp_t                        rb_rsp,
  input  mem_ctl_t                       mem_ctl,
  output mem_stat_t                      mem_stat,
  output logic                           ev_hdr_err,
  output logic                           ev_skip,
  output logic                           ev_tx_ecc
);
endmodule
