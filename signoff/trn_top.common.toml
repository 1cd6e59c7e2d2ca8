design = "design.json"
patience = 3

# The top is timed by the lane's views from the flow's build folder. An early run can point
# lane_views at views of a placed lane instead (-D lane_views=FOLDER).
[vars]
lane_views = "build/trn_top/lane_views"

[files]
synth = "build/trn_top/synth/trn_top.v"
odb = "build/trn_top/final.odb"
gds = "build/trn_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# PORT BUDGETS
# The specification's budgets are locked. These entries add drivers and loads, and budgets for the
# ports that it leaves open. The test ports take half of their clock's period at either grade.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# In shift the port delays keep their functional values against ck_phy at 10 ns. The register
# port's are the same at both grades.
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# FAULTS
# The phase assertions behind the lane pins' multicycle paths must stop the bench when a lane
# output leaves its clock's phase, and the START cases must fail on a late mask, on a phase sweep
# from both bits and on a register request that outlives the port's reset.
[[fault]]
patch = "tests/faults/map_transfer_off_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_mask_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_both_bits_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_request_no_reset.patch"
fails = "bench"


# EXTRA BENCH
# The count path's bench: one-beat bursts at both ck_half phases, errors only in a read's last
# beat, rst_phy_n inside a burst, and one channel started twice. Coverage and mutants count it.
[[extra_bench]]
top = "trn_gating_tb"
files = ["tests/trn_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=one_beat", "+test=last_beat", "+test=reset_in_burst", "+test=start_twice"]

# The repair bench: a warm reset across a search's table writes, PASS_THRESHOLD and TABLE written
# during a search, a MAP read behind a queued search, retrain starts, the read rate at reset
# settings, and rst_reg_n long and short against register accesses and rst_phy_n.
[[extra_bench]]
top = "trn_repair_tb"
files = ["tests/trn_repair_tb.sv"]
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
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at addresses that are multiples of 4, so the two low address bits are not decoded"

# COVERAGE
[[coverage.exclude]]
module = "trn_reg_file"
text = ["default: begin"]
reason = "the access state leaves reset at STATE_IDLE and takes only its five coded states, so the recovery arm for the three unused codes cannot be reached from the ports. The text also takes out the empty arm of the control-register write case, which every START write reaches"

# CROSSINGS
# ck_reg is unrelated to ck_phy and its divided clocks. The register port crosses with a four-phase
# handshake (the interface document's register port section): the request and the acknowledge each
# pass a two-flop synchronizer, and the data on either side is held in registers that the
# synchronized handshake qualifies.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_reg_port.core_ack"]
reason = "the register request (ck_reg to ck_quarter) and the core's acknowledge (ck_quarter to ck_reg) of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_port_reset_sync.rst_sync_n"]
reason = "the ck_reg side's synchronized port reset, taken into ck_quarter by a two-flop synchronizer that rst_reg_n clears at once, so the register core leaves reset only after the request flop is cleared"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "address, direction and write data are loaded on ck_reg with the request's rising edge and held until the next request; the core reads them, start_mask included, only while the access that the synchronized request starts is valid"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is held in a ck_quarter register from before the acknowledge rises, and ck_reg loads it only on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_phy_n", "rst_reg_n"]
reason = "both resets are asynchronous at the ports and reach only reset synchronizers: rst_phy_n the ck_phy one, rst_reg_n the ck_reg one, the ck_phy one for the cold decode and the clear of the ck_quarter one for the register core"
