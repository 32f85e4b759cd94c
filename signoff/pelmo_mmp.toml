include = "signoff/pelmo_mmp.limits.toml"
design = "design.json"

# The routed netlist runs the 516-tick window case in about 19 minutes, close to the
# 20 minutes that a gate-level run is given, so every time-out is doubled.
patience = 2

[files]
synth = "build/synth/pelmo_mmp.v"
def = "build/flow/final.def"
gds = "build/flow/pelmo_mmp.gds"

# committed hand-off views, renewed from a build by make views-commit
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# neighbour's driver and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7.4

# window tick, which reaches the port-close logic and the scheduler in its own cycle
[[timing.port]]
name = ["tick"]
input_ns = [0.0, 0.470]

# scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in shift mode, since the neighbours shift too
[[timing.port]]
name = ["quote_*", "trip_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["exec_req_*", "book_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["exec_grant_*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[timing]
max_delay_ns = 0.941

# reserved request bits
[[allow]]
what = "unread_input"
names = ["exec_req_data[61]", "exec_req_data[62]", "exec_req_data[63]"]
reason = "bits 63 to 61 of an execution request are reserved and ignored, as the interface specifies"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "rst_n is asynchronous and passes the two-stage reset synchronizer on both edges"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is 0 in functional mode"

[[coverage.exclude]]
module = "commit_scheduler"
text = ["default: begin"]
reason = "the mode register takes only the ten named codes from reset, so the recovery arm is never entered"

# No exclusion in protection: its state register's recovery arm reads exactly as the decrement
# machine's write arm, so a text would leave out both, and it stays the one uncovered line.
[[coverage.exclude]]
module = "quote_ingress"
text = ["end else if (slot_seen || even_slot_bad || odd_slot_bad) begin"]
reason = "a slot outside the banks exists only when NUM_BANKS is below 16; the 12-bank regression runs this reject"
