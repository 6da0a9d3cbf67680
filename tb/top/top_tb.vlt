`verilator_config
// State the testbench deposits to skip the power-up clear and the rebuild, and to move the second
public_flat_rw -module "update_engine" -var "cleared"
public_flat_rw -module "update_engine" -var "cleared_flag"
public_flat_rw -module "host_port" -var "rebuild_needed"
public_flat_rw -module "time_base" -var "second_count"
public_flat_rw -module "time_base" -var "prescale"
