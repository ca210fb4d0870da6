source [file join [file dirname [file normalize [info script]]] setup.tcl]

# the port that clocks a flop, through the clock gates ahead of it
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "scan: [$flop getName] is clocked by neither a port nor a clock gate"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# after the floorplan the flops are swapped, and after global placement they are stitched
if {[llength [scan_flops]] == 0} {
  swap_scan_flops $::setup(scan_enable)
} else {
  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_port_of $flop] $flop
  }
  foreach {port chains} $::setup(scan_chains) {
    lassign $chains first_chain count
    if {![dict exists $domains $port]} {
      error "scan: no flop is clocked by $port"
    }
    stitch_scan_chains $first_chain $count $::setup(scan_band_rows) [dict get $domains $port]
    set domains [dict remove $domains $port]
  }
  if {[dict size $domains]} {
    error "scan: flops clocked by [dict keys $domains] have no chain"
  }
}
