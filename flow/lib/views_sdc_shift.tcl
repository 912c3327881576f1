source flow/lib/platform.tcl
source flow/lib/checks.tcl

read_db $::env(BLOCK_BUILD)/final.odb
set views $::env(BLOCK_BUILD)/views
set top $::env(DESIGN_TOP)

# SHIFT MODE CONSTRAINTS
# Written as the func view is, in a session of their own, since OpenSTA keeps one mode's
# constraints at a time.
read_timing_views
foreach corner {slow fast} {
  read_spef -corner $corner $views/${top}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) shift
write_sdc -no_timestamp -digits 4 $views/${top}_shift.sdc
