`verilator_config

// Read return of the egress SDRAM ports, held by the read-hold cases
forceable -module "hirta_top" -var "egress_rd_valid"
forceable -module "hirta_top" -var "egress_rd_ready"

// Report headers waiting for bearer_ctx, timed in clk_pkt cycles
public_flat_rd -module "hirta_top" -var "clk_pkt"
public_flat_rd -module "hirta_top" -var "rp_valid"
public_flat_rd -module "hirta_top" -var "rp_ready"
