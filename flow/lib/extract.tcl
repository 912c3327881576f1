source flow/lib/platform.tcl

load_stage route

# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and
# the fast corner 12% less, the spread of the kit's other rule sets.
set spef $::env(BLOCK_BUILD)/route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $::env(BLOCK_BUILD)/route_$corner.spef
}
