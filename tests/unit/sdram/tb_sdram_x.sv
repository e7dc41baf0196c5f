// Four-state check of the SDRAM controller (Icarus): no unknown output after reset, through initialisation
`timescale 1ns / 1ps

module tb_sdram_x;
  import tm_pkg::*;

  logic clk_core     = 1'b0;
  logic clk_sdram    = 1'b0;
  logic clk_sdram_rd = 1'b0;
  logic arst_n       = 1'b0;
  logic rst_core_n;

  always #10 clk_core = ~clk_core;
  always #4  clk_sdram = ~clk_sdram;
  always @(clk_sdram) clk_sdram_rd <= #1 clk_sdram;

  tm_reset_sync u_rst_core (.clk(clk_core), .arst_n(arst_n), .rst_n(rst_core_n));

  logic     [1:0]          wr_ready;
  logic     [1:0]          wd_ready;
  logic     [1:0]          wc_valid;
  logic     [REQ_ID_W-1:0] wc_id;
  logic     [1:0]          rd_ready;
  logic     [1:0]          rd_taken;
  logic     [1:0]          rr_valid;
  word144_t                rr_data;
  logic     [REQ_ID_W-1:0] rr_id;
  logic                    rr_last;
  logic                    ch_up;
  logic                    rd_held;
  logic                    sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]              sd_ba;
  logic [11:0]             sd_a;
  logic [3:0]              sd_dqm;
  logic [31:0]             sd_dq_out;
  logic                    sd_dq_oe;
  rb_req_t                 rb_req;
  rb_rsp_t                 rb_rsp;
  logic                    ev_reinit;
  logic                    ev_wecc;

  tm_sdram_ctrl #(.CHANNEL(1'b1)) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sdram    (clk_sdram),
    .arst_sdram_n (arst_n),
    .clk_sdram_rd (clk_sdram_rd),
    .wr_valid     (2'b00),
    .wr_ready     (wr_ready),
    .wr_req       ('0),
    .wr_urgent    (2'b00),
    .wr_wait      ('0),
    .wd_valid     (2'b00),
    .wd_ready     (wd_ready),
    .wd_data      ('0),
    .wd_mask      ('0),
    .wc_valid     (wc_valid),
    .wc_id        (wc_id),
    .rd_valid     (2'b00),
    .rd_ready     (rd_ready),
    .rd_req       ('0),
    .rd_urgent    (2'b00),
    .rd_wait      ('0),
    .rd_taken     (rd_taken),
    .rr_valid     (rr_valid),
    .rr_data      (rr_data),
    .rr_id        (rr_id),
    .rr_last      (rr_last),
    .ch_up        (ch_up),
    .rd_held      (rd_held),
    .sd_cke       (sd_cke),
    .sd_cs_n      (sd_cs_n),
    .sd_ras_n     (sd_ras_n),
    .sd_cas_n     (sd_cas_n),
    .sd_we_n      (sd_we_n),
    .sd_ba        (sd_ba),
    .sd_a         (sd_a),
    .sd_dqm       (sd_dqm),
    .sd_dq_out    (sd_dq_out),
    .sd_dq_oe     (sd_dq_oe),
    .sd_dq_in     (32'h0),
    .rb_req       (rb_req),
    .rb_rsp       (rb_rsp),
    .ev_reinit    (ev_reinit),
    .ev_wecc      (ev_wecc)
  );

  // control outputs; write data and read data may stay unknown until first used
  wire [31:0] core_ctl = {wr_ready, wd_ready, wc_valid, rd_ready, rd_taken, rr_valid, ch_up, rd_held,
                          rb_rsp.ack, ev_reinit, ev_wecc};
  wire [31:0] pin_ctl  = {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, sd_dq_oe};

  int unknown;
  int core_checks;
  int pin_checks;

  initial begin
    unknown = 0;
    core_checks = 0;
    pin_checks = 0;
    rb_req = '0;
    #100 arst_n = 1'b1;
  end

  // from 100 ns after the reset ends, every control output must be known
  always @(posedge clk_core)
    if (arst_n && $realtime > 200.0) begin
      core_checks++;
      if ($isunknown(core_ctl)) begin
        unknown++;
        if (unknown < 10)
          $display("%t unknown core control output %b", $realtime, core_ctl);
      end
    end

  always @(posedge clk_sdram)
    if (arst_n && $realtime > 200.0) begin
      pin_checks++;
      if ($isunknown(pin_ctl)) begin
        unknown++;
        if (unknown < 10)
          $display("%t unknown pin output %b", $realtime, pin_ctl);
      end
    end

  initial begin
    logic [31:0] status;
    wait (ch_up === 1'b1);
    #1000;
    @(posedge clk_core);
    #1;
    rb_req.valid = 1'b1;
    rb_req.addr  = 12'h004;
    @(posedge clk_core);
    #1;
    rb_req = '0;
    wait (rb_rsp.ack === 1'b1);
    status = rb_rsp.rdata;
    #1000;
    $display("ch_up after %0t, status %h, %0d core and %0d pin checks, %0d unknown",
             $realtime, status, core_checks, pin_checks, unknown);
    if (unknown == 0 && status[1:0] == 2'b11)
      $display("PASS tb_sdram_x");
    else
      $display("FAIL tb_sdram_x");
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_sdram_x: ch_up did not rise");
    $finish;
  end

endmodule
