source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ORFS sources this file before the tree is built and again after it, in one session
if {![info exists ::clock_tree_started]} {
  set ::clock_tree_started 1

  # non-leaf clock nets are estimated on M5, the lower of the two layers they may use
  set_wire_rc -clock -layer [lindex $::clock_layers($::setup(level)) 0]

  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list $::setup(clock_buffers) -root_buf [lindex $::setup(clock_buffers) end]]
} else {
  # port budgets count from the registers' mean clock arrival, so the constraints are read
  # again with the tree in place, before timing repair
  set ::clock_tree_built 1
  read_sdc $::env(SFM_SDC)
  set_propagated_clock [all_clocks]
  balance_clock_leaves $::setup(balance_buffer) 12
  estimate_parasitics -placement
  repair_timing_helper
  apply_padding
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
