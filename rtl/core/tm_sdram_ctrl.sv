// SDR SDRAM controller (port skeleton)
module tm_sdram_ctrl
  import tm_pkg::*;
#(
  parameter bit CHANNEL = 1'b0
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_sdram,
  input  logic                        arst_sdram_n,   // board reset and PLL lock
  input  logic                        clk_sdram_rd,

  // writes from the packers
  input  logic     [1:0]              wr_valid,
  output logic     [1:0]              wr_ready,
  input  sd_req_t  [1:0]              wr_req,
  input  logic     [1:0]              wd_valid,
  output logic     [1:0]              wd_ready,
  input  word144_t [1:0]              wd_data,
  input  logic     [1:0][15:0]        wd_mask,
  output logic     [1:0]              wc_valid,
  output logic     [REQ_ID_W-1:0]     wc_id,

  // reads from the reassemblers
  input  logic     [1:0]              rd_valid,
  output logic     [1:0]              rd_ready,
  input  sd_req_t  [1:0]              rd_req,
  output logic     [1:0]              rr_valid,
  output word144_t                    rr_data,
  output logic     [REQ_ID_W-1:0]     rr_id,
  output logic                        rr_last,

  output logic                        ch_up,          // core clock, requests accepted
  output logic                        rd_held,        // core clock, reads held for a phase step

  // SDRAM pins, clk_sdram except sd_dq_in, which is captured on clk_sdram_rd
  output logic                        sd_cke,
  output logic                        sd_cs_n,
  output logic                        sd_ras_n,
  output logic                        sd_cas_n,
  output logic                        sd_we_n,
  output logic [1:0]                  sd_ba,
  output logic [11:0]                 sd_a,
  output logic [3:0]                  sd_dqm,
  output logic [31:0]                 sd_dq_out,
  output logic                        sd_dq_oe,
  input  logic [31:0]                 sd_dq_in,

  input  rb_req_t                     rb_req,
  output rb_rsp_t                     rb_rsp,
  output logic                        ev_reinit,
  output logic                        ev_wecc
);
endmodule
