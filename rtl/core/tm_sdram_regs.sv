// SDRAM controller registers, core clock
module tm_sdram_regs
  import tm_pkg::*;
  import tm_sdram_pkg::*;
#(
  parameter logic [3:0] LATENCY_RESET = CAPTURE_RESET
) (
  input  logic        clk,
  input  logic        rst_n,
  input  rb_req_t     rb_req,
  output rb_rsp_t     rb_rsp,

  // control
  output logic        soft_reset,
  output logic        hold_reads,
  output logic        clear,
  output logic [3:0]  latency,
  output logic [11:0] interval,

  // status
  input  logic        ch_up,
  input  logic        sd_up,
  input  logic        rd_held,
  input  logic        sd_down,
  input  logic        ref_overrun,

  // counters
  input  logic        wr_granted,
  input  logic        rd_granted,
  input  logic        ecc_single,
  input  logic        ecc_double,
  input  logic        poison_overflow,
  input  logic [$clog2(POISON_ENTRIES):0] poison_used,
  input  logic [31:0] sd_cycles,
  input  logic [31:0] sd_busy,
  input  logic [31:0] sd_data
);

  localparam logic [11:0] A_CTRL     = 12'h000;
  localparam logic [11:0] A_STATUS   = 12'h004;
  localparam logic [11:0] A_CAPTURE  = 12'h008;
  localparam logic [11:0] A_REFRESH  = 12'h00C;
  localparam logic [11:0] A_WR_REQS  = 12'h010;
  localparam logic [11:0] A_RD_REQS  = 12'h014;
  localparam logic [11:0] A_CYCLES   = 12'h018;
  localparam logic [11:0] A_BUSY     = 12'h01C;
  localparam logic [11:0] A_DATA     = 12'h020;
  localparam logic [11:0] A_ECC      = 12'h024;
  localparam logic [11:0] A_POISON   = 12'h028;

  logic        write;
  logic [31:0] wr_reqs;
  logic [31:0] rd_reqs;
  logic [15:0] ecc_fixed;
  logic [15:0] ecc_bad;
  logic [15:0] poison_lost;

  assign write = rb_req.valid && rb_req.we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      hold_reads <= 1'b0;
      clear      <= 1'b0;
      latency    <= LATENCY_RESET;
      interval   <= REF_INTERVAL_RESET;
    end else begin
      clear <= write && (rb_req.addr == A_CTRL) && rb_req.wdata[2];
      if (write && (rb_req.addr == A_CTRL)) begin
        soft_reset <= rb_req.wdata[0];
        hold_reads <= rb_req.wdata[1];
      end
      if (write && (rb_req.addr == A_CAPTURE))
        latency <= rb_req.wdata[3:0];
      if (write && (rb_req.addr == A_REFRESH))
        interval <= rb_req.wdata[11:0];
    end
  end

  // core-side counters, a clear wins over a count in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_reqs   <= '0;
      rd_reqs   <= '0;
      ecc_fixed <= '0;
      ecc_bad   <= '0;
      poison_lost <= '0;
    end else if (clear) begin
      wr_reqs   <= '0;
      rd_reqs   <= '0;
      ecc_fixed <= '0;
      ecc_bad   <= '0;
      poison_lost <= '0;
    end else begin
      wr_reqs <= wr_reqs + 32'(wr_granted);
      rd_reqs <= rd_reqs + 32'(rd_granted);
      if (ecc_single && (ecc_fixed != '1))
        ecc_fixed <= ecc_fixed + 1'b1;
      if (ecc_double && (ecc_bad != '1))
        ecc_bad <= ecc_bad + 1'b1;
      if (poison_overflow && (poison_lost != '1))
        poison_lost <= poison_lost + 1'b1;
    end
  end

  // reads answer in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rsp <= '0;
    end else begin
      rb_rsp <= '0;
      if (rb_req.valid) begin
        rb_rsp.ack <= 1'b1;
        if (!rb_req.we) begin
          unique case (rb_req.addr)
            A_CTRL:    rb_rsp.rdata <= {30'b0, hold_reads, soft_reset};
            A_STATUS:  rb_rsp.rdata <= {27'b0, ref_overrun, sd_down, rd_held, sd_up, ch_up};
            A_CAPTURE: rb_rsp.rdata <= {28'b0, latency};
            A_REFRESH: rb_rsp.rdata <= {20'b0, interval};
            A_WR_REQS: rb_rsp.rdata <= wr_reqs;
            A_RD_REQS: rb_rsp.rdata <= rd_reqs;
            A_CYCLES:  rb_rsp.rdata <= sd_cycles;
            A_BUSY:    rb_rsp.rdata <= sd_busy;
            A_DATA:    rb_rsp.rdata <= sd_data;
            A_ECC:     rb_rsp.rdata <= {ecc_bad, ecc_fixed};
            A_POISON:  rb_rsp.rdata <= 32'({poison_used, poison_lost});
            default:   rb_rsp.rdata <= '0;
          endcase
        end
      end
    end
  end

endmodule
