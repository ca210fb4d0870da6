source [file join [file dirname [file normalize [info script]]] .. lib timing.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib rules.tcl]

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
read_db $::env(ABSTRACT_DB)
read_libraries [dict get {slow SS typical TT fast FF} $corner]
puts "abstract: [file tail $::env(ABSTRACT_DB)] at the $corner corner"

set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc_undriven_clocks $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# a routed partition brings its extracted wires, an earlier one its estimates
set spef [file rootname $::env(ABSTRACT_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name sfm_lane_$corner -cell_name sfm_lane [file join $out sfm_lane_$corner.lib]
if {$corner ne "slow"} {
  exit
}

# LEF
#
# The top routes its crossbars over the partition on M6. The partition keeps every fourth M6
# track free, and its own M6 is only its supply pins and short stretches of its clock nets, so
# M6 is blocked only where the partition has wires (design review R34).
set lef_file [file join $out sfm_lane.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
block_own_shapes $lef_file M6

# The top's flow reads the partition without its M5 and M6 obstructions and models them itself
# (global_route.tcl, detail_route.tcl): above a macro's M5 obstruction the global router halves
# M6 as well.
set flow_lef [file join $out sfm_lane_flow.lef]
# a placed partition has no M6 wires of its own, and so no M6 obstruction
drop_lef_obstruction $lef_file $flow_lef M6 0
drop_lef_obstruction $flow_lef $flow_lef M5
