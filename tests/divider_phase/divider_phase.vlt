`verilator_config

// the four lanes share one model, built once
hier_block -module "ct_lane"
