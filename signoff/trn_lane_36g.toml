include = ["signoff/trn_lane_36g.limits.toml", "signoff/trn_lane.common.toml"]

[[mode]]
name = "func"
sdc = ["flow/sdc/trn_lane_36g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trn_lane_36g_shift.sdc"]

# PHY PORT BUDGETS
# The lane's PHY ports carry the specification's budgets at 36 Gbps.
[[timing.port]]
name = "phy_rx_data*"
input_ns = [0.053, 0.337]

[[timing.port]]
name = "phy_cmd*"
output_ns = [0.0, 0.377]

[[timing.port]]
name = "phy_code*"
output_ns = [0.0, 1.329]

# POWER
# The power check runs ck_phy at the SDC's period, so the workload's own period stands ahead of the
# design file's 0.94118 ns, which the 32 Gbps target check needs.
[power]
workload = "test=workload +period_ns=0.83333"
