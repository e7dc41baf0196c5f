// Trace capture (port skeleton)
module tm_trace
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0][127:0]     groups,      // signal groups, one is sampled
  input  logic [EV_W-1:0]       events,

  input  rb_req_t               rb_req,
  output rb_rsp_t               rb_rsp,
  input  mem_ctl_t              mem_ctl,
  output mem_stat_t             mem_stat
);
endmodule
