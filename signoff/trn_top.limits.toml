kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "ck_phy"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "ck_half"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.010, 0.05648]

[[timing.clock]]
name = "ck_quarter"
modes = ["func"]
period_ns = 3.76471
uncertainty_ns = [0.010, 0.11295]

[[timing.clock]]
name = "ck_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "phy_rx*"
modes = ["func"]
input_ns = [0.060, 0.380]

[[timing.port]]
name = "phy_cmd*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "phy_code*"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_64x28 = 0.3

[[goal]]
figure = "bench_map_search_cycles"
max = 272

[[goal]]
figure = "bench_grant_latency_half_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 91000

[[goal]]
figure = "power_mw"
max = 46
