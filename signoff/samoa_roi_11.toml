include = "signoff/samoa_roi.limits.toml"
design = "build/release11/design.json"

[vars]
release10_build = "build/samoa_roi"
revision_build = "build/samoa_roi_11"

[files]
synth = "build/samoa_roi_11/synth.v"
odb = "$revision_build/final.odb"
gds = "$revision_build/final.gds"

# The functional round adds logic, so the netlist is compared with the patched one (equiv), and
# the layout with release 1.0 only where it must not change. The clock tree keeps its cells,
# places and sinks, apart from the flip-flops of the release 1.1 registers, which join leaves of
# the tree with free places or new leaf and branch buffers hung on the tree.
[frozen]
start = "$release10_build/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["count_gather_conflict*", "trigger_queued*", "u_reg_bank.conflict_*", "u_reg_bank.event_cycles_max*", "u_reg_bank.u_event_timer.*", "u_reg_bank.write_select*", "clkbuf_release11_*"]
reason = "the flip-flops of the release 1.1 registers are new sinks, on leaves of the tree with free places or on new leaf and branch buffers (clkbuf_release11_*) hung on nets of the tree two levels above its flip-flops, while the tree's own cells keep their masters and places"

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

[[goal]]
figure = "period_ns"
max = 8.8496

[[goal]]
figure = "touched_fraction"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
