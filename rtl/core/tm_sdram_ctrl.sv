// SDR SDRAM controller of one channel.
// The core side arbitrates the two packers and two reassemblers into a command FIFO and a
// write-data FIFO, and the engine in clk_sdram serves the requests in that order with
// bank look-ahead. Read beats and write completions come back through two more FIFOs. A
// channel reset (soft reset bit or core reset) stops the engine cleanly, flushes both
// sides of all four FIFOs together and initialises the SDRAM again.
module tm_sdram_ctrl
  import tm_pkg::*;
  import tm_sdram_pkg::*;
#(
  // both channels are built alike
  /* verilator lint_off UNUSEDPARAM */
  parameter bit CHANNEL = 1'b0,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit PAD_REGS = 1'b0   // a pad register after the engine's pin registers
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_sdram,
  input  logic                        arst_sdram_n,   // board reset and PLL lock
  // The DQ input registers on clk_sdram_rd are in the FPGA top's I/O cells, so this clock
  // is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        clk_sdram_rd,
  /* verilator lint_on UNUSEDSIGNAL */

  // writes from the packers
  input  logic     [1:0]              wr_valid,
  output logic     [1:0]              wr_ready,
  input  sd_req_t  [1:0]              wr_req,
  input  logic     [1:0]              wr_urgent,
  input  logic     [1:0][AGE_W-1:0]   wr_wait,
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
  input  logic     [1:0]              rd_urgent,
  input  logic     [1:0][AGE_W-1:0]   rd_wait,
  output logic     [1:0]              rd_taken,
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

  // resets
  logic board_core_n;
  logic core_n;
  // sdram_n is also the input of the pin reset's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic sdram_n;
  /* verilator lint_on SYNCASYNCNET */
  logic pin_rst_n;
  logic core_flush;
  logic sd_flush;
  logic fifo_core_n;
  logic fifo_sd_n;

  tm_reset_sync u_rst_board_core (.clk(clk_core),  .arst_n(arst_sdram_n), .rst_n(board_core_n));
  tm_reset_sync u_rst_sdram      (.clk(clk_sdram), .arst_n(arst_sdram_n), .rst_n(sdram_n));

  assign core_n = rst_core_n && board_core_n;

  // synchronous copy for the pin registers
  tm_sync u_pin_rst (.clk(clk_sdram), .rst_n(1'b1), .d(sdram_n), .q(pin_rst_n));

  tm_reset_sync u_rst_fifo_core (.clk(clk_core),  .arst_n(board_core_n && !core_flush), .rst_n(fifo_core_n));
  tm_reset_sync u_rst_fifo_sd   (.clk(clk_sdram), .arst_n(sdram_n && !sd_flush),        .rst_n(fifo_sd_n));

  // registers
  logic        soft_reset;
  logic        hold_reads;
  logic        clear;
  logic [3:0]  latency;
  logic [11:0] interval;
  logic        wr_granted;
  logic        rd_granted;
  logic        ecc_single;
  logic        ecc_double;
  logic        poison_overflow;
  logic [$clog2(POISON_ENTRIES):0] poison_used;
  logic [2:0][31:0] sd_stats;
  logic [2:0][31:0] sd_stats_core;

  // crossing flags
  logic down_req;
  logic hold_req;
  logic sd_down_core;
  logic sd_up_core;
  logic hold_ack_core;
  logic overrun_core;
  logic down_req_sd;
  logic hold_req_sd;
  logic sd_down;
  logic sd_up;
  logic hold_ack;
  logic ref_overrun;

  // The capture latency counts from the engine's pin register, so a pad register after it
  // puts every READ on the pins one cycle later and the data come back one cycle later too.
  localparam logic [3:0] LATENCY_RESET = CAPTURE_RESET + 4'(PAD_REGS);

  tm_sdram_regs #(.LATENCY_RESET(LATENCY_RESET)) u_regs (
    .clk         (clk_core),
    .rst_n       (core_n),
    .rb_req      (rb_req),
    .rb_rsp      (rb_rsp),
    .soft_reset  (soft_reset),
    .hold_reads  (hold_reads),
    .clear       (clear),
    .latency     (latency),
    .interval    (interval),
    .ch_up       (ch_up),
    .sd_up       (sd_up_core),
    .rd_held     (rd_held),
    .sd_down     (sd_down_core),
    .ref_overrun (overrun_core),
    .wr_granted  (wr_granted),
    .rd_granted  (rd_granted),
    .ecc_single  (ecc_single),
    .ecc_double  (ecc_double),
    .poison_overflow (poison_overflow),
    .poison_used (poison_used),
    .sd_cycles   (sd_stats_core[0]),
    .sd_busy     (sd_stats_core[1]),
    .sd_data     (sd_stats_core[2])
  );

  always_ff @(posedge clk_core or negedge core_n) begin
    if (!core_n)
      ev_wecc <= 1'b0;
    else
      ev_wecc <= ecc_double;
  end

  // crossing FIFOs
  logic                      cmd_push;
  logic                      cmd_ready;
  sd_cmd_t                   cmd_in;
  logic [$clog2(CMD_DEPTH):0] cmd_level;
  logic                      cmd_pop;
  sd_cmd_t                   cmd_out;
  logic                      wd_push;
  logic [$clog2(WD_DEPTH):0] wd_level;
  sd_wbeat_t                 wd_in;
  logic [$clog2(WD_DEPTH):0] wd_rlevel;
  logic                      wd_pop;
  sd_wbeat_t                 wd_out;
  logic                      rb_push;
  sd_rbeat_t                 rb_in;
  logic [$clog2(RD_DEPTH):0] rb_level;
  logic                      rb_valid;
  logic                      rb_pop;
  sd_rbeat_t                 rb_out;
  logic                      dn_push;
  logic [$clog2(CMP_DEPTH):0] dn_level;
  sd_done_t                  dn_in;
  logic                      dn_valid;
  logic                      dn_pop;
  sd_done_t                  dn_out;

  /* verilator lint_off PINCONNECTEMPTY */
  tm_afifo #(.WIDTH($bits(sd_cmd_t)), .DEPTH(CMD_DEPTH)) u_cmd_fifo (
    .wclk (clk_core),  .wrst_n (fifo_core_n), .w_valid (cmd_push), .w_ready (cmd_ready), .w_data (cmd_in),
    .rclk (clk_sdram), .rrst_n (fifo_sd_n),   .r_valid (), .r_ready (cmd_pop), .r_data (cmd_out),
    .w_level (), .r_level (cmd_level)
  );

  tm_afifo #(.WIDTH($bits(sd_wbeat_t)), .DEPTH(WD_DEPTH)) u_wd_fifo (
    .wclk (clk_core),  .wrst_n (fifo_core_n), .w_valid (wd_push), .w_ready (), .w_data (wd_in),
    .rclk (clk_sdram), .rrst_n (fifo_sd_n),   .r_valid (), .r_ready (wd_pop), .r_data (wd_out),
    .w_level (wd_level), .r_level (wd_rlevel)
  );

  tm_afifo #(.WIDTH($bits(sd_rbeat_t)), .DEPTH(RD_DEPTH)) u_rd_fifo (
    .wclk (clk_sdram), .wrst_n (fifo_sd_n),   .w_valid (rb_push), .w_ready (), .w_data (rb_in),
    .rclk (clk_core),  .rrst_n (fifo_core_n), .r_valid (rb_valid), .r_ready (rb_pop), .r_data (rb_out),
    .w_level (rb_level), .r_level ()
  );

  tm_afifo #(.WIDTH($bits(sd_done_t)), .DEPTH(CMP_DEPTH)) u_done_fifo (
    .wclk (clk_sdram), .wrst_n (fifo_sd_n),   .w_valid (dn_push), .w_ready (), .w_data (dn_in),
    .rclk (clk_core),  .rrst_n (fifo_core_n), .r_valid (dn_valid), .r_ready (dn_pop), .r_data (dn_out),
    .w_level (dn_level), .r_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // core side
  tm_sdram_front u_front (
    .clk           (clk_core),
    .rst_n         (core_n),
    .board_rst_n   (board_core_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_req        (wr_req),
    .wr_urgent     (wr_urgent),
    .wr_wait       (wr_wait),
    .wd_valid      (wd_valid),
    .wd_ready      (wd_ready),
    .wd_data       (wd_data),
    .wd_mask       (wd_mask),
    .wc_valid      (wc_valid),
    .wc_id         (wc_id),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_req        (rd_req),
    .rd_urgent     (rd_urgent),
    .rd_wait       (rd_wait),
    .rd_taken      (rd_taken),
    .rr_valid      (rr_valid),
    .rr_data       (rr_data),
    .rr_id         (rr_id),
    .rr_last       (rr_last),
    .cmd_push      (cmd_push),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd_in),
    .wd_push       (wd_push),
    .wd_level      (wd_level),
    .wd            (wd_in),
    .rb_valid      (rb_valid),
    .rb_pop        (rb_pop),
    .rbeat         (rb_out),
    .dn_valid      (dn_valid),
    .dn_pop        (dn_pop),
    .dn            (dn_out),
    .soft_reset    (soft_reset),
    .down_req      (down_req),
    .sd_down       (sd_down_core),
    .sd_up         (sd_up_core),
    .fifo_flush    (core_flush),
    .fifo_in_reset (!fifo_core_n),
    .ch_up         (ch_up),
    .ev_reinit     (ev_reinit),
    .hold_reads    (hold_reads),
    .hold_req      (hold_req),
    .hold_ack      (hold_ack_core),
    .rd_held       (rd_held),
    .wr_granted    (wr_granted),
    .rd_granted    (rd_granted),
    .ecc_single    (ecc_single),
    .ecc_double    (ecc_double),
    .poison_overflow (poison_overflow),
    .poison_used   (poison_used)
  );

  // control into clk_sdram, the channel stays down until the core side says otherwise
  logic [3:0]  latency_sd;
  logic [11:0] interval_sd;
  logic        clear_sd;

  tm_sync #(.WIDTH(2), .RESET_VALUE(2'b01)) u_ctl_sync (
    .clk (clk_sdram), .rst_n (sdram_n), .d ({hold_req, down_req}), .q ({hold_req_sd, down_req_sd})
  );

  tm_cfg_sync #(.WIDTH(16), .RESET_VALUE({LATENCY_RESET, REF_INTERVAL_RESET})) u_cfg_sync (
    .src_clk (clk_core),  .src_rst_n (core_n),  .src_data ({latency, interval}),
    .dst_clk (clk_sdram), .dst_rst_n (sdram_n), .dst_data ({latency_sd, interval_sd})
  );

  tm_pulse_sync u_clear_sync (
    .src_clk (clk_core),  .src_rst_n (core_n),  .pulse_in (clear),
    .dst_clk (clk_sdram), .dst_rst_n (sdram_n), .pulse_out (clear_sd)
  );

  // status back into clk_core
  tm_sync #(.WIDTH(4)) u_status_sync (
    .clk (clk_core), .rst_n (core_n),
    .d   ({ref_overrun, hold_ack, sd_up, sd_down}),
    .q   ({overrun_core, hold_ack_core, sd_up_core, sd_down_core})
  );

  tm_cfg_sync #(.WIDTH(96)) u_stats_sync (
    .src_clk (clk_sdram), .src_rst_n (sdram_n), .src_data (sd_stats),
    .dst_clk (clk_core),  .dst_rst_n (core_n),  .dst_data (sd_stats_core)
  );

  // SDRAM side
  logic       rd_issue;
  logic       rd_issue_side;
  logic [3:0] rd_issue_id;
  logic       rd_issue_last;
  logic [BEAT_ADDR_W-1:0] rd_issue_addr;
  logic       rd_room;
  logic       rd_idle;
  logic       busy;
  logic       col_issued;

  tm_sdram_engine u_engine (
    .clk           (clk_sdram),
    .rst_n         (sdram_n),
    .pin_rst_n     (pin_rst_n),
    .cmd_level     (cmd_level),
    .cmd_pop       (cmd_pop),
    .cmd           (cmd_out),
    .wd_level      (wd_rlevel),
    .wd_pop        (wd_pop),
    .wd            (wd_out),
    .done_push     (dn_push),
    .done          (dn_in),
    .done_level    (dn_level),
    .rd_issue      (rd_issue),
    .rd_issue_side (rd_issue_side),
    .rd_issue_id   (rd_issue_id),
    .rd_issue_last (rd_issue_last),
    .rd_issue_addr (rd_issue_addr),
    .rd_room       (rd_room),
    .rd_idle       (rd_idle),
    .down_req      (down_req_sd),
    .down_ack      (sd_down),
    .up            (sd_up),
    .fifo_flush    (sd_flush),
    .fifo_in_reset (!fifo_sd_n),
    .hold_req      (hold_req_sd),
    .hold_ack      (hold_ack),
    .ref_interval  (interval_sd),
    .ref_overrun   (ref_overrun),
    .busy          (busy),
    .col_issued    (col_issued),
    .sd_cke        (sd_cke),
    .sd_cs_n       (sd_cs_n),
    .sd_ras_n      (sd_ras_n),
    .sd_cas_n      (sd_cas_n),
    .sd_we_n       (sd_we_n),
    .sd_ba         (sd_ba),
    .sd_a          (sd_a),
    .sd_dqm        (sd_dqm),
    .sd_dq_out     (sd_dq_out),
    .sd_dq_oe      (sd_dq_oe)
  );

  tm_sdram_rdpath u_rdpath (
    .clk        (clk_sdram),
    .rst_n      (sdram_n),
    .dq_in      (sd_dq_in),
    .latency    (latency_sd),
    .issue      (rd_issue),
    .issue_side (rd_issue_side),
    .issue_id   (rd_issue_id),
    .issue_last (rd_issue_last),
    .issue_addr (rd_issue_addr),
    .push       (rb_push),
    .push_beat  (rb_in),
    .fifo_level (rb_level),
    .room       (rd_room),
    .idle       (rd_idle)
  );

  // bandwidth counters: all cycles, cycles with work waiting, data cycles on the pins
  always_ff @(posedge clk_sdram or negedge sdram_n) begin
    if (!sdram_n) begin
      sd_stats <= '0;
    end else if (clear_sd) begin
      sd_stats <= '0;
    end else begin
      sd_stats[0] <= sd_stats[0] + 1'b1;
      sd_stats[1] <= sd_stats[1] + 32'(busy);
      sd_stats[2] <= sd_stats[2] + (col_issued ? 32'd4 : 32'd0);
    end
  end

endmodule
