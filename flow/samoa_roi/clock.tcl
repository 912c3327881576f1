# CLOCK TREES
# core_clk enters at the south center gap and reaches every bank, table and flop of the strip.
# reg_clk enters at the east end and stays there. The Liberty fanout limit of 8 binds clock
# buffers too, so a leaf cluster holds at most 8 sinks and the trunk is buffered every 200 um.
#
# Branch points are left where the tree builder puts them, over the banks and tables too, and
# legalized afterwards. Moved off the macros by the builder itself, they left leaf wires of
# over 1 mm, and core_clk's sinks spread over 0.83 ns at the slow corner in place of 0.50 ns.
# Non-default rules stay off, because repair_timing stops on the tree's rules (ODB-0445), and
# so do dummy loads, whose inverter the builder cannot find in the layout views (CTS-0118).
# Sign-off holds every clock pin to 150 ps of slew at the typical corner, about 250 ps at the
# slow corner where the builder sizes its buffers and wires. Left at the Liberty limit of
# 2.5 ns, a reg_clk leaf drove flops 250 um apart at 268 ps.
configure_cts_characterization -max_slew 0.25

clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -distance_between_buffers 200 \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
