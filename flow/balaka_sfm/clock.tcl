source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $::block_dir trunk.tcl]

# ORFS sources this file before the tree is built and again after it, in one session
if {![info exists ::clock_tree_started]} {
  set ::clock_tree_started 1
  set_wire_rc -clock -layer [lindex $::clock_layers($::setup(level)) 0]

  # channel regions, each built by the tree builder behind one tap
  set clock_net [[[ord::get_db_block] findBTerm $::setup(clock_port)] getNet]
  disconnect_lanes
  lane_gaps
  clone_clock_gates $clock_net
  build_regions $clock_net $::setup(tap_buffer)
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::setup(tree_buffers) -root_buf $::setup(tap_buffer) \
    -distance_between_buffers 100 -clk_nets [tree_roots $::setup(clock_port)]]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SFM_SDC)
  set_propagated_clock [all_clocks]

  # trunk from the port to the taps and the lane buffers
  lane_gaps
  clear_trunk $::setup(clock_port)
  lane_buffers $::setup(lane_buffer)
  set feeds [clock_feeds]
  build_trunk $::setup(clock_port) $::setup(trunk_buffer) $::setup(branch_buffer) $feeds
  detailed_placement {*}$::setup(placement_args)

  # pads up to the common target
  set lane_insertion [lane_insertion [lsearch -inline -glob $::env(SLOW_LIB_FILES) *$::setup(lane)_slow.lib]]
  set target [expr {min([tcl::mathfunc::max {*}[feed_means $feeds $lane_insertion]], $::setup(clock_target))}]
  pad_branches $feeds $lane_insertion $target $::setup(balance_buffer) 20.0
  detailed_placement {*}$::setup(placement_args)
  pad_feeds $feeds $lane_insertion $target $::setup(balance_buffer) 10.0
  balance_clock_leaves $::setup(balance_buffer) 12

  # scan neighbours on one leaf
  set chains {}
  foreach {port range} $::setup(scan_chains) {
    lassign $range first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      lappend chains $chain
    }
  }
  group_scan_chains_by_leaf $chains
  estimate_parasitics -placement

  # the clock gate clones leave their enable nets unbuffered
  repair_design_helper

  # Hold misses can still exceed the resizer's buffer limit (RSZ-0060), so the pass goes on
  # with what was repaired.
  if {[catch {repair_timing_helper -setup} message]} {
    puts "clock: setup repair stopped: $message"
  }

  # hold with delay cells
  #
  # The lanes' 50 ps of input hold budget took about five buffers on each record bit in the
  # south channel (10,586 hold buffers in all), so the kit's delay cells, which the platform
  # bars, are freed for hold repair alone.
  unset_dont_use [get_lib_cells $::setup(hold_cells)]
  if {[catch {repair_timing_helper -hold} message]} {
    puts "clock: hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells $::setup(hold_cells)]
  apply_padding
  detailed_placement {*}$::setup(placement_args)
  check_placement -verbose
  global_connect
}
