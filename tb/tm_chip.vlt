`verilator_config
// core signals the harness samples for measurements (read only, no check depends on them
// except the access in the first cycle after an SDRAM channel reset)
public_flat_rd -module "tm_chip" -var "rx_valid"
public_flat_rd -module "tm_chip" -var "enq_valid"
public_flat_rd -module "tm_chip" -var "ch_up"
public_flat_rd -module "tm_chip" -var "wr_valid"
public_flat_rd -module "tm_chip" -var "wr_ready"
public_flat_rd -module "tm_chip" -var "rd_valid"
public_flat_rd -module "tm_chip" -var "rd_ready"
