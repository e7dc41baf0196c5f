`verilator_config
// core signals the harness samples for measurements and for the reset checks (read only)
public_flat_rd -module "tm_chip" -var "rx_valid"
public_flat_rd -module "tm_chip" -var "enq_valid"
public_flat_rd -module "tm_chip" -var "deq_valid"
public_flat_rd -module "tm_chip" -var "deq_ready"
public_flat_rd -module "tm_chip" -var "deq_cls"
public_flat_rd -module "tm_chip" -var "pkt_len"
public_flat_rd -module "tm_sdram_ctrl" -var "ch_up"
public_flat_rd -module "tm_sdram_ctrl" -var "wr_valid"
public_flat_rd -module "tm_sdram_ctrl" -var "wr_ready"
public_flat_rd -module "tm_sdram_ctrl" -var "rd_valid"
public_flat_rd -module "tm_sdram_ctrl" -var "rd_ready"
public_flat_rd -module "tm_mac_rx" -var "rst_n"
public_flat_rd -module "tm_mac_rx" -var "hold"
public_flat_rd -module "tm_mac" -var "tx_valid"
public_flat_rd -module "tm_mac" -var "tx_ready"
public_flat_rd -module "tm_mac" -var "rst_txw_n"
public_flat_rd -module "tm_host" -var "rst_host_n"
public_flat_rd -module "tm_host" -var "desc_ready"
public_flat_rd -module "tm_host" -var "ch_up"
public_flat_rd -module "tm_host" -var "link_ok"
public_flat_rd -module "tm_host" -var "sdram_rd_held"
public_flat_rd -module "tm_host" -var "events"
public_flat_rd -module "tm_host" -var "enq_valid"
public_flat_rd -module "tm_host" -var "enq_qid"
public_flat_rd -module "tm_host" -var "deq_valid"
public_flat_rd -module "tm_host" -var "deq_qid"
public_flat_rd -module "tm_host_count" -var "rb_req"
public_flat_rd -module "tm_host_regs" -var "rb_req"
