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
# The top routes its crossbars over the partition on the reserved M6 tracks, so M6 is blocked
# only on the partition's own tracks.
set lef_file [file join $out sfm_lane.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
block_own_tracks $lef_file M6 M5

# the top's flow reads the partition without its M6 lines and blocks them itself
drop_lef_obstruction $lef_file [file join $out sfm_lane_flow.lef] M6
