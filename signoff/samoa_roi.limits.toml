kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk", "clk"]
modes = ["func"]
period_ns = 8.8496
uncertainty_ns = [0.05, 0.2655]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["hit*"]
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["trg*"]
modes = ["func", "shift"]
input_pct = [0, 55]

[[timing.port]]
name = ["evt_ready"]
modes = ["func", "shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["evt_valid", "evt_last", "evt_data*"]
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_event_cycles"
max = 2260

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

# Outline at the starting utilization of 52%: the frozen RTL's cells and the fifteen SRAMs
# give a core of 4,950 x 1,051 um and a die of 4,958 x 1,058 um (5.247 mm2).
[[goal]]
figure = "die_area_um2"
max = 5250000
