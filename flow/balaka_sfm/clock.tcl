source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ORFS sources this file before the tree is built and again after it, in one session
if {![info exists ::clock_tree_started]} {
  set ::clock_tree_started 1

  # the trunk runs along the middle channel on M6 and M7, and the lanes' own trees hang on it
  set_wire_rc -clock -layer [lindex $::clock_layers($::setup(level)) 0]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list $::setup(clock_buffers) -root_buf [lindex $::setup(clock_buffers) end]]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SFM_SDC)
  set_propagated_clock [all_clocks]
  balance_clock_leaves $::setup(balance_buffer) 12
  estimate_parasitics -placement

  # the tree builder clones clock gates and leaves the enable nets of the clones unbuffered
  repair_design_helper

  # Setup misses of this pass come from units placed far from their ports and lanes (up to
  # -660 ps), which repair cannot mend, so only hold is repaired here. The tree's 235 ps spread
  # leaves more hold misses than the resizer's buffer limit (RSZ-0060 after 13,931 buffers), so
  # the pass goes on with what it repaired.
  if {[catch {repair_timing_helper -hold} message]} {
    puts "clock: hold repair stopped: $message"
  }
  apply_padding
  detailed_placement
  check_placement -verbose
  global_connect
}
