source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The partition's M5 obstruction and M6 lines as blockages, which the flow's LEF leaves out. The
# partition's south pins are on M5 at its edge (84 nm long), so the M5 blockage starts 0.2 um
# above the edge: the router reaches those pins in that strip. In lane-xb7 every M5 wire within
# 0.2 um of that edge (647 segments) belongs to a net with a pin there, and no supply strap
# reaches into it.
set blockages [partition_track_blockages $::setup(lane) $::env(LANE_LEF) M5 0.2]
puts "detail route: [llength $blockages] M5 blockages over the partitions"
set blockages [partition_track_blockages $::setup(lane) $::env(LANE_LEF) M6]
puts "detail route: [llength $blockages] M6 blockages over the partitions"
