// Board clocks: two PLLs from the 25 MHz oscillator, each with a 500 MHz VCO.
// Output phases are counted in VCO cycles (CPHASE) and eighths of one (FPHASE), with CPHASE =
// DIV - 1 for no shift. One VCO cycle is 90 degrees of a 125 MHz output, so clk_tx90 is one
// cycle late and the read clock is SDRAM_RD_STEPS eighths late. A phase step from the register
// bus moves clk_sdram_rd by one eighth (11.25 degrees, 0.25 ns), later when sdram_phase_dir is
// high.
module tm_fpga_clocks #(
  parameter int SDRAM_RD_STEPS = 4
) (
  input  logic clk_osc,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_core,
  output logic clk_sdram,
  output logic clk_sdram_rd,
  input  logic phase_step,
  input  logic phase_dir,
  output logic locked
);

  // unused PLL outputs are left off the instances
  /* verilator lint_off PINMISSING */
  logic lock_a;
  logic lock_b;
  logic feedback_a;
  logic feedback_b;

  // PLL A: clk_tx 125, clk_tx90 125 at 90 degrees, clk_core 50
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (9),
    .CLKOS2_FPHASE   (0)
  ) u_pll_a (
    .CLKI         (clk_osc),
    .CLKFB        (feedback_a),
    .CLKINTFB     (feedback_a),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90),
    .CLKOS2       (clk_core),
    .LOCK         (lock_a)
  );

  // PLL B: clk_sdram 125 and clk_sdram_rd 125 at the read phase, stepped on CLKOS
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (3 + SDRAM_RD_STEPS / 8),
    .CLKOS_FPHASE    (SDRAM_RD_STEPS % 8)
  ) u_pll_b (
    .CLKI         (clk_osc),
    .CLKFB        (feedback_b),
    .CLKINTFB     (feedback_b),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (!phase_dir),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sdram),
    .CLKOS        (clk_sdram_rd),
    .LOCK         (lock_b)
  );

  /* verilator lint_on PINMISSING */
  assign locked = lock_a && lock_b;

endmodule
