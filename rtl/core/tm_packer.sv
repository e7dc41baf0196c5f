// Write packer (port skeleton)
module tm_packer
  import tm_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // header and frame beats from the classifier
  input  logic                        in_valid,
  output logic                        in_ready,
  input  beat_t                       in_beat,
  input  logic [LQID_W-1:0]           in_qid,

  // staging ring credits
  output logic                        cr_valid,
  output logic [LQID_W-1:0]           cr_qid,
  output logic [BURST_W-1:0]          cr_beats,

  // segment allocation, responses in request order
  input  logic                        desc_ready,
  output logic                        al_valid,
  input  logic                        al_ready,
  output logic [QID_W-1:0]            al_qid,
  input  logic                        al_rsp_valid,
  input  logic [QID_W-1:0]            al_rsp_qid,
  input  logic [PTR_W-1:0]            al_rsp_ptr,

  // first header of a segment
  output logic                        fh_valid,
  input  logic                        fh_ready,
  output logic [PTR_W-1:0]            fh_ptr,
  output logic [10:0]                 fh_offset,

  // SDRAM writes, one port per channel
  output logic     [1:0]              wr_valid,
  input  logic     [1:0]              wr_ready,
  output sd_req_t  [1:0]              wr_req,
  output logic     [1:0]              wd_valid,
  input  logic     [1:0]              wd_ready,
  output word144_t [1:0]              wd_data,
  output logic     [1:0][15:0]        wd_mask,     // byte enables
  input  logic     [1:0]              wc_valid,    // write performed
  input  logic     [1:0][REQ_ID_W-1:0] wc_id,
  input  logic     [1:0]              ch_up,

  // commits to the reassembler of this side
  output logic                        cm_valid,
  output logic [LQID_W-1:0]           cm_qid,
  output logic [POS_W-1:0]            cm_pos,

  input  rb_req_t                     rb_req,
  output rb_rsp_t                     rb_rsp,
  input  mem_ctl_t                    mem_ctl,
  output mem_stat_t                   mem_stat,
  output logic                        ev_flush
);
endmodule
