include = ["signoff/trn_top.limits.toml", "signoff/trn_top.common.toml"]

[[mode]]
name = "func"
sdc = ["flow/sdc/trn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trn_top_shift.sdc"]

# The levels check and the lane's power are read from the lane's sign-off at this grade.
[[macro]]
name = "trn_lane"
lef = "$lane_views/trn_lane.lef"
gds = "build/trn_lane/final.gds"
lib = { slow = "$lane_views/trn_lane_slow.lib", typical = "$lane_views/trn_lane_typical.lib", fast = "$lane_views/trn_lane_fast.lib" }
report = "build/signoff/trn_lane/report.json"

# PORT BUDGETS
# The alignment pulse takes the budget of the PHY receive data, and the phase outputs that of the
# command pins.
[[timing.port]]
name = "phy_sync"
input_ns = [0.060, 0.380]

[[timing.port]]
name = "phase_*"
output_ns = [0.0, 0.425]

# In shift the port delays keep their functional values against ck_phy at 10 ns.
[[timing.port]]
name = "phy_rx*"
modes = ["shift"]
input_ns = [0.060, 0.380]

[[timing.port]]
name = "phy_cmd*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "phy_code*"
modes = ["shift"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
