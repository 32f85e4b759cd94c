# Pelmo-MMP ECO 2 limits, the block's own from the statement of work
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the size check's bar of 1.5 x 66,700 is 100,000 cells, twice the estimate
cells = 66700

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static ir drop counts each macro at this power
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5 }

# core clock, 1.0625 GHz at ss 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# quote stream, gateway router beyond the book
[[timing.port]]
name = ["quote_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# execution request from the book
[[timing.port]]
name = ["exec_req_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# grant or refusal to the book
[[timing.port]]
name = ["exec_grant_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# book-update stream
[[timing.port]]
name = ["book_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# trip event to the gateway
[[timing.port]]
name = ["trip_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# sustained rate over 64-entry messages on random slots, with one execution every four cycles
[[goal]]
figure = "bench_quote_entries_per_cycle"
min = 1.2

# grant from every bank without contention
[[goal]]
figure = "bench_max_uncontended_grant_cycles"
max = 7

# outline frozen at rtl freeze: 324.810 x 216.540 um, 3:2 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 70334.0
max = 70335.0
