// Global registers: identity, soft resets, status, PHY management, capture phase, memory errors
module tm_host_regs
  import tm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  rb_req_t           rb_req,
  output rb_rsp_t           rb_rsp,

  output logic [NPORT-1:0]  soft_reset_rx,
  output logic              soft_reset_tx,
  output logic              host_reset_req,

  input  logic              desc_ready,
  input  logic [1:0]        ch_up,
  input  logic [NPORT-1:0]  link_ok,

  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,
  output logic [NPORT-1:0]  phy_reset_n,

  input  logic [1:0]        sdram_rd_held,
  output logic              sdram_phase_step,
  output logic              sdram_phase_dir,

  output mem_ctl_t          mem_ctl,
  input  mem_stat_t         mem_stat
);

  localparam logic [31:0] CHIP_ID      = 32'h434D_544D;
  localparam logic [31:0] CHIP_VERSION = 32'h0001_0000;

  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_VERSION     = 10'h001;
  localparam logic [9:0] A_SCRATCH     = 10'h002;
  localparam logic [9:0] A_SOFT_RESET  = 10'h003;
  localparam logic [9:0] A_STATUS      = 10'h004;
  localparam logic [9:0] A_PHY_RESET   = 10'h005;
  localparam logic [9:0] A_MDIO_CMD    = 10'h008;
  localparam logic [9:0] A_MDIO_STATUS = 10'h009;
  localparam logic [9:0] A_MDIO_PHYAD  = 10'h00A;
  localparam logic [9:0] A_MDIO_DIV    = 10'h00B;
  localparam logic [9:0] A_PHASE       = 10'h00C;
  localparam logic [9:0] A_MEM_CTL     = 10'h010;
  localparam logic [9:0] A_MEM_STAT0   = 10'h011;
  localparam logic [9:0] A_MEM_STAT1   = 10'h012;

  // MDC stays at or below 2.5 MHz with clk_core at 50 MHz
  localparam logic [7:0] MDIO_DIV_MIN = 8'd10;

  // capture phase steps allowed either side of the build setting
  localparam logic signed [7:0] PHASE_LOW  = -8'sd4;
  localparam logic signed [7:0] PHASE_HIGH = 8'sd4;

  logic [9:0]              word;
  logic                    wr;
  logic [31:0]             scratch;
  logic [31:0]             status;
  logic [1:0]              rd_held;
  logic [7:0]              mdio_div;
  logic [NPORT-1:0][4:0]   mdio_phyad;
  logic                    mdio_start;
  logic                    mdio_read;
  logic [1:0]              mdio_port;
  logic [4:0]              mdio_reg;
  logic [15:0]             mdio_wdata;
  logic                    mdio_busy;
  logic [15:0]             mdio_rdata;
  logic                    mdio_overrun;
  logic [NPORT-1:0]        phy_reset;
  logic signed [7:0]       phase_pos;
  logic signed [7:0]       phase_next;
  logic                    phase_error;
  logic                    phase_pending;
  mem_stat_t               stat_q;

  assign word = rb_req.addr[11:2];
  assign wr   = rb_req.valid && rb_req.we;

  // the controllers raise rd_held in their own time, so sample it here
  tm_sync #(.WIDTH(2)) u_sync_held (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sdram_rd_held),
    .q     (rd_held)
  );

  // the status inputs come from the host's input registers
  assign status = 32'({rd_held, link_ok, 1'b0, ch_up, desc_ready});

  assign phase_next = rb_req.wdata[1] ? phase_pos + 8'sd1 : phase_pos - 8'sd1;

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch          <= '0;
      soft_reset_rx    <= '0;
      soft_reset_tx    <= 1'b0;
      host_reset_req   <= 1'b0;
      phy_reset        <= '0;
      mdio_div         <= MDIO_DIV_MIN;
      mdio_phyad       <= {5'd3, 5'd2, 5'd1, 5'd0};
      mdio_start       <= 1'b0;
      mdio_read        <= 1'b0;
      mdio_port        <= '0;
      mdio_reg         <= '0;
      mdio_wdata       <= '0;
      mdio_overrun     <= 1'b0;
      phase_pos        <= '0;
      phase_error      <= 1'b0;
      phase_pending    <= 1'b0;
      sdram_phase_step <= 1'b0;
      sdram_phase_dir  <= 1'b0;
      mem_ctl          <= {8'hFF, 3'b000};
      stat_q           <= '0;
    end else begin
      host_reset_req      <= 1'b0;
      mdio_start          <= 1'b0;
      mem_ctl.inj_single  <= 1'b0;
      mem_ctl.inj_double  <= 1'b0;
      mem_ctl.clear       <= 1'b0;
      stat_q              <= mem_stat;

      // the direction is set a cycle ahead of the step pulse
      sdram_phase_step <= phase_pending;
      phase_pending    <= 1'b0;

      if (wr) begin
        case (word)
          A_SCRATCH: scratch <= rb_req.wdata;

          A_SOFT_RESET: begin
            soft_reset_rx  <= rb_req.wdata[NPORT-1:0];
            soft_reset_tx  <= rb_req.wdata[4];
            host_reset_req <= rb_req.wdata[8];
          end

          A_PHY_RESET: phy_reset <= rb_req.wdata[NPORT-1:0];

          A_MDIO_CMD: begin
            if (mdio_busy) begin
              mdio_overrun <= 1'b1;
            end else begin
              mdio_start <= 1'b1;
              mdio_wdata <= rb_req.wdata[15:0];
              mdio_reg   <= rb_req.wdata[20:16];
              mdio_port  <= rb_req.wdata[25:24];
              mdio_read  <= rb_req.wdata[28];
            end
          end

          A_MDIO_STATUS: if (rb_req.wdata[17]) mdio_overrun <= 1'b0;

          A_MDIO_PHYAD: mdio_phyad <= {rb_req.wdata[28:24], rb_req.wdata[20:16], rb_req.wdata[12:8], rb_req.wdata[4:0]};

          A_MDIO_DIV: mdio_div <= rb_req.wdata[7:0] < MDIO_DIV_MIN ? MDIO_DIV_MIN : rb_req.wdata[7:0];

          A_PHASE: begin
            if (rb_req.wdata[16])
              phase_error <= 1'b0;
            if (rb_req.wdata[0]) begin
              if (rd_held == 2'b11 && phase_next >= PHASE_LOW && phase_next <= PHASE_HIGH) begin
                phase_pos       <= phase_next;
                sdram_phase_dir <= rb_req.wdata[1];
                phase_pending   <= 1'b1;
              end else begin
                phase_error <= 1'b1;
              end
            end
          end

          A_MEM_CTL: begin
            mem_ctl.sel        <= rb_req.wdata[7:0];
            mem_ctl.inj_single <= rb_req.wdata[8];
            mem_ctl.inj_double <= rb_req.wdata[9];
            mem_ctl.clear      <= rb_req.wdata[10];
          end

          default: ;
        endcase
      end
    end
  end

  assign phy_reset_n = ~phy_reset;

  // read back, acknowledged in the cycle after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rsp <= '0;
    end else begin
      rb_rsp <= '0;
      if (rb_req.valid) begin
        rb_rsp.ack <= 1'b1;
        if (!rb_req.we) begin
          case (word)
            A_ID:          rb_rsp.rdata <= CHIP_ID;
            A_VERSION:     rb_rsp.rdata <= CHIP_VERSION;
            A_SCRATCH:     rb_rsp.rdata <= scratch;
            A_SOFT_RESET:  rb_rsp.rdata <= 32'({soft_reset_tx, soft_reset_rx});
            A_STATUS:      rb_rsp.rdata <= status;
            A_PHY_RESET:   rb_rsp.rdata <= 32'(phy_reset);
            A_MDIO_CMD:    rb_rsp.rdata <= {3'b000, mdio_read, 2'b00, mdio_port, 3'b000, mdio_reg, mdio_wdata};
            A_MDIO_STATUS: rb_rsp.rdata <= {14'h0, mdio_overrun, mdio_busy, mdio_rdata};
            A_MDIO_PHYAD:  rb_rsp.rdata <= {3'b000, mdio_phyad[3], 3'b000, mdio_phyad[2],
                                            3'b000, mdio_phyad[1], 3'b000, mdio_phyad[0]};
            A_MDIO_DIV:    rb_rsp.rdata <= 32'(mdio_div);
            A_PHASE:       rb_rsp.rdata <= {15'h0, phase_error, 6'h0, rd_held, phase_pos};
            A_MEM_CTL:     rb_rsp.rdata <= 32'(mem_ctl.sel);
            A_MEM_STAT0:   rb_rsp.rdata <= {stat_q.dbe_count, stat_q.sbe_count};
            A_MEM_STAT1:   rb_rsp.rdata <= 32'(stat_q.last_addr);
            default:       rb_rsp.rdata <= '0;
          endcase
        end
      end
    end
  end

  tm_host_mdio u_mdio (
    .clk      (clk),
    .rst_n    (rst_n),
    .ratio    (mdio_div),
    .start    (mdio_start),
    .read     (mdio_read),
    .phy_addr (mdio_phyad[mdio_port]),
    .reg_addr (mdio_reg),
    .wdata    (mdio_wdata),
    .busy     (mdio_busy),
    .rdata    (mdio_rdata),
    .mdc      (mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in)
  );

endmodule
