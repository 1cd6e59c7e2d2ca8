# ECO 1 ON RELEASE 1.0 (revision 2)
# The released top's configuration, judged on the ECO's database: the same locked limits, modes,
# macros, port budgets, scan, crossings and coverage. The design is the patched copy under
# build/eco1/src, so that the bench, coverage and mutants run on revision 2, and files.synth is the
# patched RTL synthesized as the release's flow does it, so that equivalence proves the ECO's
# netlist against revision 2. The lane is the release's, with its views.
include = "signoff/trn_top.limits.toml"
name = "trn_top_eco1"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/trn_top_eco1/synth/trn_top.v"
odb = "build/trn_top_eco1/final.odb"
gds = "build/trn_top_eco1/final.gds"

# FROZEN
# The ECO starts from the released top's final database, and no cell, pin or clock-tree cell of it
# may move.
[frozen]
start = "build/trn_top/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# TARGETS
# From the ECO's plan: seven new cells (the TRAINED address match, the kept lane-write decode,
# the ID address match, the ID read and its inverse, and one gate at each of access_rdata[0] and
# access_rdata[1]), none removed, and 18 nets routed again (the seven new nets and the eleven
# that gain or lose a terminal). The bound on rerouted nets is twice the plan, for neighbours
# that the detailed router rips up to clear a spacing conflict.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

[[mode]]
name = "func"
sdc = ["flow/sdc/trn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trn_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "trn_lane"
lef = "build/trn_top/lane_views/trn_lane.lef"
gds = "build/trn_lane/final.gds"
lib = { slow = "build/trn_top/lane_views/trn_lane_slow.lib", typical = "build/trn_top/lane_views/trn_lane_typical.lib", fast = "build/trn_top/lane_views/trn_lane_fast.lib" }

# PORT BUDGETS
# The specification's budgets are locked. These entries add drivers and loads, and budgets for the
# ports that it leaves open: the alignment pulse as PHY receive data, the phase outputs as command
# pins, and the test ports at half of ck_phy.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "phy_sync"
input_ns = [0.060, 0.380]

[[timing.port]]
name = "phase_*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4706]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4706]
output_ns = [0.0, 0.4706]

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

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# FAULTS
# The release's faults, moved by make onto the patched copy under build/eco1/faults.
# The phase assertions behind the lane pins' multicycle paths must stop the bench when a lane
# output leaves its clock's phase, and the START cases must fail on a late mask, on a phase sweep
# from both bits and on a register request that outlives the port's reset.
[[fault]]
patch = "build/eco1/faults/map_transfer_off_phase.patch"
fails = "bench"

[[fault]]
patch = "build/eco1/faults/start_mask_late.patch"
fails = "bench"

[[fault]]
patch = "build/eco1/faults/start_both_bits_phase.patch"
fails = "bench"

[[fault]]
patch = "build/eco1/faults/reg_request_no_reset.patch"
fails = "bench"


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
reason = "both resets are asynchronous at the ports and reach only reset synchronizers: rst_phy_n the ck_phy one, rst_reg_n the ck_reg one and the ck_phy one for the register core"
