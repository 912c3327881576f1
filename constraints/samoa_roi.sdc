# MODE
# func and shift are the sign-off modes. The layout flow reads mode "flow", which times the
# functional clocks with scan_en left free, so shift paths get hold repair too.
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "SDC_MODE is func, shift or flow, not $mode"
}

source /opt/signoff/sdc.tcl

# CORE CLOCK
# CORE_PERIOD is set only for the 117.5 MHz revision. Its setup uncertainty stays at 0.2655 ns.
if {$mode eq "shift"} {
  set core_period 40.0
  set core_setup_uncertainty 1.2
} else {
  set core_period 8.8496
  if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
  }
  set core_setup_uncertainty 0.2655
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# REGISTER CLOCK
if {$mode eq "shift"} {
  set reg_period 40.0
  set reg_setup_uncertainty 1.2
} else {
  set reg_period 50.0
  set reg_setup_uncertainty 1.5
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Both pins are static. The flow holds test_mode at 0, because its reset bypass is timed
# in the shift mode, where the clocks run at 25 MHz.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {evt_* scan_out*}]
set_load 0.020 [get_ports {reg_ack reg_rdata*}]
set_max_fanout 8 [current_design]

set core_clock [at_mean_arrival core_clk]
set reg_clock [at_mean_arrival reg_clk]

# HIT LINKS
set_input_delay -max [expr {0.40 * $core_period}] {*}$core_clock [get_ports {hit*}]
set_input_delay -min 0.0 {*}$core_clock [get_ports {hit*}]

# TRIGGER AND ROI
set_input_delay -max [expr {0.55 * $core_period}] {*}$core_clock [get_ports {trg*}]
set_input_delay -min 0.0 {*}$core_clock [get_ports {trg*}]

# EVENT STREAM
set_input_delay -max [expr {0.45 * $core_period}] {*}$core_clock [get_ports evt_ready]
set_input_delay -min 0.0 {*}$core_clock [get_ports evt_ready]
set_output_delay -max [expr {0.40 * $core_period}] {*}$core_clock [get_ports {evt_valid evt_last evt_data*}]
set_output_delay -min 0.0 {*}$core_clock [get_ports {evt_valid evt_last evt_data*}]

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -max [expr {0.45 * $reg_period}] {*}$reg_clock $reg_inputs
set_input_delay -min 0.0 {*}$reg_clock $reg_inputs
set_output_delay -max [expr {0.45 * $reg_period}] {*}$reg_clock $reg_outputs
set_output_delay -min 0.0 {*}$reg_clock $reg_outputs

# SCAN AND TEST PINS
# Chains 0 to 7 shift on core_clk and chain 8 on reg_clk. The enables reach both domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay -max [expr {0.40 * $core_period}] {*}$core_clock [concat $core_scan_inputs $test_inputs]
set_input_delay -min 0.0 {*}$core_clock [concat $core_scan_inputs $test_inputs]
set_input_delay -max [expr {0.40 * $reg_period}] {*}$reg_clock [get_ports {scan_in[8]}]
set_input_delay -min 0.0 {*}$reg_clock [get_ports {scan_in[8]}]
set_input_delay -max [expr {0.40 * $reg_period}] {*}$reg_clock -add_delay $test_inputs
set_input_delay -min 0.0 {*}$reg_clock -add_delay $test_inputs
set_output_delay -max [expr {0.40 * $core_period}] {*}$core_clock $core_scan_outputs
set_output_delay -min 0.0 {*}$core_clock $core_scan_outputs
set_output_delay -max [expr {0.40 * $reg_period}] {*}$reg_clock [get_ports {scan_out[8]}]
set_output_delay -min 0.0 {*}$reg_clock [get_ports {scan_out[8]}]

# In the flow, scan_en is left free so that its hold is repaired. Its setup belongs to the
# 40 ns shift mode, and each domain takes it against its own clock only, because the tester
# holds it for many cycles.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# CLOCK CROSSINGS
# A level into a synchronizer is bounded to one core period. Held data is first used two
# destination cycles after its qualifying level is sampled, so it is bounded to two core
# periods. Hold is not checked on either, because the receiver samples the data only after
# the level has passed both synchronizer stages.
set crossing_bound $core_period
set held_data_bound [expr {2 * $core_period}]

# Request level into the core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {command_request*}] -to [get_cells {*u_request_sync.first_stage*}]
set_false_path -hold -from [get_cells {command_request*}] -to [get_cells {*u_request_sync.first_stage*}]

# Command held in the reg_clk holding registers from the request until the acknowledge.
set_max_delay $held_data_bound -ignore_clock_latency -from [get_cells {command_write* command_address* command_wdata*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {command_write* command_address* command_wdata*}] -to [get_clocks core_clk]

# Acknowledge and core running levels into the reg_clk synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {core_ack* core_running*}] -to [get_cells {*u_ack_sync.first_stage* *u_running_sync.first_stage*}]
set_false_path -hold -from [get_cells {core_ack* core_running*}] -to [get_cells {*u_ack_sync.first_stage* *u_running_sync.first_stage*}]

# Read data held in the core holding register until the request falls.
set_max_delay $held_data_bound -ignore_clock_latency -from [get_cells {core_rdata*}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells {core_rdata*}] -to [get_clocks reg_clk]

# RESET PINS
# Both resets assert asynchronously and are released through a reset synchronizer, or in
# test mode straight from the pin, so only the wire to the flip-flops is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
