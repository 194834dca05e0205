// ----------------------------------------------------------------------------
// tb_lane.vlt: lane state visible to the lane testbench
// ----------------------------------------------------------------------------

`verilator_config

public_flat_rd -module "vcc_lane_window" -var "box"
public_flat_rd -module "vcc_lane" -var "marked"
