include = "signoff/samoa_roi.limits.toml"
design = "design.json"

[vars]
block_build = "build/samoa_roi"
eco_start = "build/samoa_roi/final.odb"
eco_build = "build/samoa_roi_eco"

[files]
synth = "$block_build/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

# The clock tree keeps its cells, places and sinks. Clock buffers may only be resized, and
# the ECO rounds resize none.
[frozen]
start = "$eco_start"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/samoa_roi.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "8.5106" }

[[mode]]
name = "shift"
sdc = ["constraints/samoa_roi.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD = "8.5106" }

[[crossing]]
scheme = "synchroniser"
from = ["command_request", "core_ack", "core_running"]
reason = "register handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["command_write", "command_address", "command_wdata", "core_rdata"]
reason = "command and read data held in holding registers from the request until the acknowledge, and taken only once the synchronized level has arrived"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the reset synchronizers and drive the flip-flops directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after placement, with scan_en at 0 in functional mode"

[[goal]]
figure = "period_ns"
max = 8.5106

[[goal]]
figure = "touched_fraction"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.04

# Power on the workload at least 15% below release 1.1's 72.7 mW at this clock (run r11-h).
[[goal]]
figure = "power_mw"
max = 61.8

# The workload runs at the revision's period, so that power and IR drop are judged at it.
[power]
workload = "test=workload +period_ns=8.5106"
