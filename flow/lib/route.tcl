source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl

load_stage groute

# DETAILED ROUTE
# The router takes its layers from set_routing_layers, Metal2 to Metal5, and reaches the
# cells' Metal1 pins by vias.
set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/route_drc.rpt]
detailed_route {*}$route_args

# ANTENNAS
repair_routed_antennas 6 $route_args
check_antennas -report_file $::env(BLOCK_BUILD)/route_antennas.rpt

check_placement -verbose
global_connect
check_supplies

save_stage route
