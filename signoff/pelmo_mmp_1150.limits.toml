# Pelmo-MMP 1.15 GHz speed grade limits: the function, outline and pins of Release 1.4 at a
# period of 870 ps; the neighbours keep their share of the period at every port, rounded up
kind = "block"
kit = "asap7"

# planned size about 61,000 cells; the size check's bar of 1.5 x 81,400 is 122,100 cells, twice the estimate
cells = 81400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static ir drop counts each macro at its power of the statement of work scaled by 941/870, rounded up
[power]
macro_mw = { fakeram_256x128 = 4.33, fakeram_256x64 = 2.71, fakeregfile_64x64 = 1.63 }

# core clock, 1.15 GHz at ss 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# quote stream, gateway router beyond the book: 470 ps of 941
[[timing.port]]
name = ["quote_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

# execution request from the book: 380 ps of 941
[[timing.port]]
name = ["exec_req_*"]
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

# grant or refusal to the book: 420 ps of 941
[[timing.port]]
name = ["exec_grant_*"]
modes = ["func"]
output_ns = [0.0, 0.389]

# book-update stream: 380 ps of 941
[[timing.port]]
name = ["book_*"]
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

# trip event to the gateway: 470 ps of 941
[[timing.port]]
name = ["trip_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

# sustained rate over 64-entry messages on random slots, with one execution every four cycles
[[goal]]
figure = "bench_quote_entries_per_cycle"
min = 1.2

# grant from every bank without contention
[[goal]]
figure = "bench_max_uncontended_grant_cycles"
max = 7

# the outline of Release 1.3: 324.810 x 216.540 um
[[goal]]
figure = "die_area_um2"
min = 70334.0
max = 70335.0
