include = ["signoff/trn_top_36g.limits.toml", "signoff/trn_top.common.toml"]

[[mode]]
name = "func"
sdc = ["flow/sdc/trn_top_36g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trn_top_36g_shift.sdc"]

# The levels check and the lane's power are read from the lane's sign-off at this grade.
[[macro]]
name = "trn_lane"
lef = "$lane_views/trn_lane.lef"
gds = "build/trn_lane/final.gds"
lib = { slow = "$lane_views/trn_lane_slow.lib", typical = "$lane_views/trn_lane_typical.lib", fast = "$lane_views/trn_lane_fast.lib" }
report = "build/signoff/trn_lane_36g/report.json"

# PORT BUDGETS
# The alignment pulse takes the budget of the PHY receive data, and the phase outputs that of the
# command pins.
[[timing.port]]
name = "phy_sync"
input_ns = [0.053, 0.337]

[[timing.port]]
name = "phase_*"
output_ns = [0.0, 0.377]

# In shift the port delays keep their functional values against ck_phy at 10 ns.
[[timing.port]]
name = "phy_rx*"
modes = ["shift"]
input_ns = [0.053, 0.337]

[[timing.port]]
name = "phy_cmd*"
modes = ["shift"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "phy_code*"
modes = ["shift"]
output_ns = [0.0, 1.329]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# POWER
# The power check runs ck_phy at the SDC's period, so the workload's own period stands ahead of the
# design file's 0.94118 ns, which the 32 Gbps target check needs.
[power]
workload = "test=workload +period_ns=0.83333"
