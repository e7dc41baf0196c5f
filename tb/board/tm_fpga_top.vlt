`verilator_config
// PLL B's outputs and the lock, read by the harness to report the capture phase (read only)
public_flat_rd -module "tm_fpga_top" -var "clk_sdram"
public_flat_rd -module "tm_fpga_top" -var "clk_sdram_rd"
public_flat_rd -module "tm_fpga_top" -var "locked"
