kind = "block"
kit = "asap7"
cells = 24000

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "power_mw"
max = 3.0
