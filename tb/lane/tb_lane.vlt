// ----------------------------------------------------------------------------
// tb_lane.vlt: window box slots visible to the lane testbench
// ----------------------------------------------------------------------------

`verilator_config

public_flat_rd -module "vcc_lane_window" -var "box"
