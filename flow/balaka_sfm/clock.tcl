source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ORFS sources this file before the tree is built and again after it, in one session
if {![info exists ::clock_tree_started]} {
  set ::clock_tree_started 1

  # Placement buffers the long clock net before the tree exists. The tree builder starts from the
  # bare port instead, so that its own trunk sets the lanes' arrival.
  set port_buffers {}
  set net [[[ord::get_db_block] findBTerm $::setup(clock_port)] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set buffer [$load getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
      break
    }
    lappend port_buffers [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
  }
  if {[llength $port_buffers]} {
    puts "clock: removing [llength $port_buffers] placement buffers on the clock port's net"
    remove_buffers {*}$port_buffers
  }

  # the trunk runs along the middle channel on M6 and M7, and the lanes' own trees hang on it
  set_wire_rc -clock -layer [lindex $::clock_layers($::setup(level)) 0]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list $::setup(clock_buffers) -root_buf [lindex $::setup(clock_buffers) end]]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SFM_SDC)
  set_propagated_clock [all_clocks]
  balance_clock_branches [lindex $::setup(clock_buffers) 0] 10
  estimate_parasitics -placement

  # the tree builder clones clock gates and leaves the enable nets of the clones unbuffered
  repair_design_helper
  repair_timing_helper
  apply_padding
  detailed_placement
  check_placement -verbose
  global_connect
}
