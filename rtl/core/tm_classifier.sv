// Classifier and admission (port skeleton)
module tm_classifier
  import tm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // committed frames from the MACs
  input  logic  [NPORT-1:0]               rx_valid,
  output logic  [NPORT-1:0]               rx_ready,
  input  beat_t [NPORT-1:0]               rx_beat,
  input  logic  [NPORT-1:0][LEN_W-1:0]    rx_len,
  output logic  [NPORT-1:0]               pause_req,

  // header beat then frame beats, one stream per side
  output logic  [1:0]                     pk_valid,
  input  logic  [1:0]                     pk_ready,
  output beat_t [1:0]                     pk_beat,
  output logic  [1:0][LQID_W-1:0]         pk_qid,

  // staging ring credits returned by the packers, in beats of 16 bytes
  input  logic  [1:0]                     cr_valid,
  input  logic  [1:0][LQID_W-1:0]         cr_qid,
  input  logic  [1:0][BURST_W-1:0]        cr_beats,

  // packets dequeued by the reassemblers
  input  logic  [1:0]                     dq_valid,
  input  logic  [1:0][LQID_W-1:0]         dq_qid,
  input  logic  [1:0][LEN_W-1:0]          dq_len,

  input  logic                            desc_ready,
  input  logic  [PTR_W:0]                 free_segments,

  input  rb_req_t                         rb_req,
  output rb_rsp_t                         rb_rsp,
  input  mem_ctl_t                        mem_ctl,
  output mem_stat_t                       mem_stat,
  output logic  [NPORT-1:0]               ev_drop,
  output logic  [NPORT-1:0]               ev_pause,
  output logic                            enq_valid,
  output logic  [QID_W-1:0]               enq_qid
);
endmodule
