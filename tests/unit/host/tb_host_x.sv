// Four-state run of the host bridge: no unknown output after reset, then one read command
`timescale 1ns / 1ps

module tb_host_x;
  import tm_pkg::*;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic arst_n = 1'b0;
  logic rst_core_n;
  always #10 clk_core = ~clk_core;
  always #8 clk_host = ~clk_host;

  tm_reset_sync u_rst (.clk(clk_core), .arst_n(arst_n), .rst_n(rst_core_n));

  logic [7:0]            usb_d_in;
  logic [7:0]            usb_d_out;
  logic                  usb_d_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  rb_req_t [15:0]        rb_req;
  rb_rsp_t [15:0]        rb_rsp;
  logic [NPORT-1:0]      soft_reset_rx;
  logic                  soft_reset_tx, soft_reset_host;
  logic                  desc_ready = 1'b1;
  logic [1:0]            ch_up = 2'b11;
  logic [NPORT-1:0]      link_ok = '0;
  logic                  mdc, mdio_out, mdio_oe;
  logic                  mdio_in = 1'b1;
  logic [NPORT-1:0]      phy_reset_n;
  logic [1:0]            sdram_rd_held = 2'b00;
  logic                  sdram_phase_step, sdram_phase_dir;
  mem_ctl_t              mem_ctl;
  mem_stat_t             mem_stat = '0;
  logic [EV_W-1:0]       events = '0;
  logic                  enq_valid = 1'b0;
  logic [QID_W-1:0]      enq_qid = '0;
  logic [1:0]            deq_valid = '0;
  logic [1:0][QID_W-1:0] deq_qid = '0;

  tm_host dut (.*);

  assign rb_rsp = '0;

  // bridge chip holding one read command for the identity register
  logic [7:0] cmd [0:2];
  logic [7:0] answer [0:4];
  integer     taken = 0;
  integer     got = 0;
  integer     errors = 0;

  initial begin
    cmd[0] = 8'h52;
    cmd[1] = 8'h00;
    cmd[2] = 8'h00;
  end

  logic go = 1'b0;
  assign usb_rxf_n = !(taken < 3 && go);
  assign usb_txe_n = 1'b0;
  assign usb_d_in  = taken < 3 ? cmd[taken] : 8'h00;

  always @(posedge clk_host) begin
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) taken <= taken + 1;
    if (!usb_wr_n && !usb_txe_n && got < 5) begin
      answer[got] <= usb_d_out;
      got <= got + 1;
    end
  end

  always @(posedge clk_host)
    if (dut.rst_host_n && ^{usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} === 1'bx) begin
      errors = errors + 1;
      $display("%0t ERROR: unknown bridge pin", $time);
    end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (^{soft_reset_rx, soft_reset_tx, soft_reset_host, mdc, mdio_oe, phy_reset_n, sdram_phase_step,
            sdram_phase_dir, mem_ctl} === 1'bx) begin
        errors = errors + 1;
        $display("%0t ERROR: unknown control output", $time);
      end
      for (int u = 0; u < 16; u++)
        if (rb_req[u].valid === 1'bx) begin
          errors = errors + 1;
          $display("%0t ERROR: unknown rb_req valid", $time);
        end
    end
  end

  initial begin
    #100 arst_n = 1'b1;
    #2000 go = 1'b1;
    #20000;
    if (got != 5 || answer[0] !== 8'h72 || {answer[4], answer[3], answer[2], answer[1]} !== 32'h434D544D) begin
      errors = errors + 1;
      $display("ERROR: identity read answered %0d bytes", got);
    end
    if (errors == 0) $display("PASS tb_host_x");
    else $display("FAIL tb_host_x: %0d errors", errors);
    $finish;
  end
endmodule
