include = "signoff/samoa_roi.limits.toml"
design = "design.json"

[files]
synth = "build/samoa_roi/synth.v"
odb = "build/samoa_roi/final.odb"
gds = "build/samoa_roi/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/samoa_roi.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/samoa_roi.sdc"]
vars = { SDC_MODE = "shift" }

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

# RELEASE 1.2 GOALS
# Power on the workload at least 15% below release 1.1's 70.8 mW at this clock (run r11-h),
# and no more cell area than release 1.1's 940,287 um2 at this clock.
[[goal]]
figure = "power_mw"
max = 60.2

[[goal]]
figure = "cell_area_um2"
max = 940287
