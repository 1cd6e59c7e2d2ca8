kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "ck_phy"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ck_half"
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "ck_quarter"
modes = ["func"]
period_ns = 3.33333
uncertainty_ns = [0.010, 0.100]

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
input_ns = [0.053, 0.337]

[[timing.port]]
name = "phy_cmd*"
modes = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "phy_code*"
modes = ["func"]
output_ns = [0.0, 1.329]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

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
max = 51
