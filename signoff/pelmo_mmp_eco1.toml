include = "signoff/pelmo_mmp_eco1.limits.toml"
design = "eco/pelmo_mmp_eco1.json"

# The routed netlist runs the 516-tick window case in about 19 minutes, close to the
# 20 minutes that a gate-level run is given, so every time-out is doubled.
patience = 2

[files]
synth = "build/eco1/synth/pelmo_mmp.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/pelmo_mmp.gds"

# the signed-off layout of Release 1.3
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO targets, from the estimate of the ECO chapter
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# The LEF is that of Release 1.3, and the Liberty views are those of this level.
[[rebuilt]]
committed = "views/pelmo_mmp.lef"
built = "build/eco1/flow/views/pelmo_mmp.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/flow/views/*.lib"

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
