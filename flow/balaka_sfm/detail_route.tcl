source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The partition's M5 obstruction and M6 lines as blockages, which the flow's LEF leaves out
# (lane_blockage_model in lib/rules.tcl). In lane-xb7 every M5 wire within 0.2 um of the
# partition's south edge (647 segments) belongs to a net with a pin there, and no supply strap
# reaches into it. lane_master.tcl removes these blockages after routing, when the database
# takes the hand-off master, which holds the obstructions itself.
dict for {layer_name pullback} [lane_blockage_model] {
  set blockages [partition_track_blockages $::setup(lane) $::env(LANE_LEF) $layer_name $pullback]
  puts "detail route: [llength $blockages] $layer_name blockages over the partitions"
}
