// SDRAM pads of one channel.
// The clock leaves inverted from an ODDRX1F on clk_sdram, and commands, address and DQM leave
// I/O-cell registers on clk_sdram. DQ is captured in the I/O cell on clk_sdram_rd. An ECP5 I/O
// cell has a single clock for its registers, so the DQ output data and enable registers on
// clk_sdram sit in the fabric next to the pads instead.
module tm_fpga_sdram_io (
  input  logic        clk_sdram,
  input  logic        clk_sdram_rd,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // forwarded clock, inverted
  ODDRX1F u_clk (.D0(1'b0), .D1(1'b1), .SCLK(clk_sdram), .RST(1'b0), .Q(sd_clk));

  // command, address and mask registers in the I/O cells
  localparam int NCMD = 1 + 4 + 2 + 12 + 4;

  logic [NCMD-1:0] cmd_d;
  logic [NCMD-1:0] cmd_q;

  assign cmd_d = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = cmd_q;

  for (genvar i = 0; i < NCMD; i++) begin : g_cmd
    OFS1P3DX u_reg (.D(cmd_d[i]), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(cmd_q[i]));
  end

  // data: one output and one enable register per pin
  // The registers are instantiated because Yosys merges inferred flops with equal inputs, and
  // 32 enables from one flop cannot each sit by its pad. syn/io_place.py holds them there.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_q;
    logic hiz_q;
    logic pad_in;

    (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                            .REGSET("RESET")) u_out (
      .CLK (clk_sdram), .LSR (1'b0), .CE (1'b1), .DI (dq_out[i]), .Q (out_q)
    );

    (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                            .REGSET("RESET")) u_hiz (
      .CLK (clk_sdram), .LSR (1'b0), .CE (1'b1), .DI (!dq_oe), .Q (hiz_q)
    );

    TRELLIS_IO #(.DIR("BIDIR")) u_pad (.B(sd_dq[i]), .I(out_q), .T(hiz_q), .O(pad_in));

    IFS1P3BX u_capture (.D(pad_in), .SP(1'b1), .SCLK(clk_sdram_rd), .PD(1'b0), .Q(dq_in[i]));
  end

endmodule
