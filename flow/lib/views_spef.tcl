# PARASITICS
# One nominal extraction with the flow's rules, scaled to the slow and fast corners as in
# the route stage (12% more and 12% less capacitance), so each corner's SPEF is the one that
# its Liberty is written from.
read_db $::env(BLOCK_BUILD)/final.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

set views $::env(BLOCK_BUILD)/views
set spef $views/$::env(DESIGN_TOP)_typ.spef
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $views/$::env(DESIGN_TOP)_$corner.spef
}
