// Descriptor and free-segment manager (port skeleton)
module tm_desc
  import tm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // allocation, one port per packer, responses in request order
  input  logic [1:0]                  al_valid,
  output logic [1:0]                  al_ready,
  input  logic [1:0][QID_W-1:0]       al_qid,
  output logic [1:0]                  al_rsp_valid,
  output logic [1:0][QID_W-1:0]       al_rsp_qid,
  output logic [1:0][PTR_W-1:0]       al_rsp_ptr,

  // first-header writes, one port per packer
  input  logic [1:0]                  fh_valid,
  output logic [1:0]                  fh_ready,
  input  logic [1:0][PTR_W-1:0]       fh_ptr,
  input  logic [1:0][10:0]            fh_offset,

  // chain lookups, one port per reassembler, responses in request order
  input  logic [1:0]                  lk_valid,
  output logic [1:0]                  lk_ready,
  input  logic [1:0]                  lk_head,     // 1: head of lk_qid, 0: next of lk_ptr
  input  logic [1:0][QID_W-1:0]       lk_qid,
  input  logic [1:0][PTR_W-1:0]       lk_ptr,
  output logic [1:0]                  lk_rsp_valid,
  output logic [1:0][PTR_W-1:0]       lk_rsp_ptr,
  output logic [1:0]                  lk_rsp_fh_valid,
  output logic [1:0][10:0]            lk_rsp_fh_offset,

  // releases, one port per reassembler
  input  logic [1:0]                  rl_valid,
  output logic [1:0]                  rl_ready,
  input  logic [1:0][QID_W-1:0]       rl_qid,
  input  logic [1:0][PTR_W-1:0]       rl_ptr,

  output logic                        ready,          // free list built
  output logic [PTR_W:0]              free_segments,

  input  rb_req_t                     rb_req,
  output rb_rsp_t                     rb_rsp,
  input  mem_ctl_t                    mem_ctl,
  output mem_stat_t                   mem_stat,
  output logic                        ev_empty
);
endmodule
