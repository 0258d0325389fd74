# niihau_cdr: the specification's limits for the chip level

kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 standard cells; the ceiling is twice that
cells = 66000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# static drop of 2% at 1.25 times peak is 1.6% at the peak workload
[limits]
ir_drop_pct = 1.6

# crossings and asynchronous inputs
[timing]
max_delay_ns = 7.0

# clocks, functional and memory test
[[timing.clock]]
name = "core_clk"
modes = ["func", "memtest"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "out_clk"
modes = ["func", "memtest"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "out_fwd"
modes = ["func", "memtest"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "memtest"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clocks, scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# board conditions
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

# output bus against its forwarded clock
[[timing.port]]
name = "out_data*"
modes = ["func", "memtest"]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "memtest"]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_ready"
modes = ["func", "memtest"]
input_ns = [0.0, 5.0]
against = "pin"

# register ring
[[timing.port]]
name = "ring_in"
modes = ["func", "memtest"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_load"
modes = ["func", "memtest"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "memtest"]
output_ns = [0.0, 22.0]
against = "pin"

# signals on Metal1 to Metal5, supplies up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# seal ring and fill on the final GDS
[decks]
density = true

# all 32 pins at full rate, measured on the sustained workload
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# outline at the starting utilization of 55%, frozen with the RTL: 2,110 um square
[[goal]]
figure = "die_area_um2"
max = 4452100.0
