`verilator_config
// Bench interface open to writes
public_flat_rw -module "tru_tb_if" -var "*"
