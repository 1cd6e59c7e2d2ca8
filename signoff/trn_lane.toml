include = ["signoff/trn_lane.limits.toml", "signoff/trn_lane.common.toml"]

[[mode]]
name = "func"
sdc = ["flow/sdc/trn_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trn_lane_shift.sdc"]

# PHY PORT BUDGETS
# The lane's PHY ports carry the specification's budgets at 32 Gbps.
[[timing.port]]
name = "phy_rx_data*"
input_ns = [0.060, 0.380]

[[timing.port]]
name = "phy_cmd*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "phy_code*"
output_ns = [0.0, 1.5]
