// Egress scheduler for one port (port skeleton)
module tm_egress_sched
  import tm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NCLASS-1:0]             pkt_avail,
  input  logic [NCLASS-1:0][LEN_W-1:0]  pkt_len,
  output logic                          deq_valid,
  input  logic                          deq_ready,
  output logic [2:0]                    deq_cls,

  input  rb_req_t                       rb_req,      // port registers, 256 bytes
  output rb_rsp_t                       rb_rsp,
  input  mem_ctl_t                      mem_ctl,
  output mem_stat_t                     mem_stat
);
endmodule
