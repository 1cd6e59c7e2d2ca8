design = "designs/trn_lane.json"

[files]
synth = "build/trn_lane/synth/trn_lane.v"
odb = "build/trn_lane/final.odb"
gds = "build/trn_lane/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# PORT BUDGETS
# The top-edge ports are registered on both sides, and each side takes half of its clock's period
# at either grade.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "slot_grant"
input_pct = [0, 50]

[[timing.port]]
name = "slot_req"
output_pct = [0, 50]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 50]

[[timing.port]]
name = "sweep_st*"
input_pct = [0, 50]

[[timing.port]]
name = "sweep_type"
input_pct = [0, 50]

[[timing.port]]
name = "map_*"
output_pct = [0, 50]

[[timing.port]]
name = "sweep_done*"
output_pct = [0, 50]

[[timing.port]]
name = "div_sync"
input_pct = [0, 50]

[[timing.port]]
name = "rst_*"
input_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# EXTRA BENCH
# The count path's bench: one-beat bursts at both ck_half phases, errors only in a read's last
# beat, rst_phy_n inside a burst, and one channel started twice. Coverage and mutants count it.
[[extra_bench]]
top = "trn_gating_tb"
files = ["rtl/top/*.sv", "tests/trn_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=one_beat", "+test=last_beat", "+test=reset_in_burst", "+test=start_twice"]

# The repair bench: a warm reset across a search's table writes, PASS_THRESHOLD and TABLE written
# during a search, a MAP read behind a queued search, retrain starts, the read rate at reset
# settings, and rst_reg_n long and short against register accesses and rst_phy_n.
[[extra_bench]]
top = "trn_repair_tb"
files = ["rtl/top/*.sv", "tests/trn_repair_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_table", "+test=threshold", "+test=table_write", "+test=map_read", "+test=stagger",
            "+test=slot_rate", "+test=reg_reset_access", "+test=reg_reset_pulse"]

# SCAN
# The scan flops, their chains and the test enables of the clock gates are added after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis; in functional mode scan_en and test_mode are 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]",
         "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus is as wide as the register data, and no lane register is wider than 22 bits"
