source flow/lib/platform.tcl

# The post-route repair extracts its own rounds with this script, in a session of their own.
set stage route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
load_stage $stage

# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and
# the fast corner 12% less, the spread of the kit's other rule sets.
set spef $::env(BLOCK_BUILD)/$stage.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $::env(BLOCK_BUILD)/${stage}_$corner.spef
}
