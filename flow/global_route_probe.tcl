# global routing of a saved database with the block's own router settings, to judge congestion
# before the flow's later stages (PROBE_DB, PROBE_ITERATIONS, PROBE_REPORT)
read_db $::env(PROBE_DB)
source $::env(FASTROUTE_TCL)

# PROBE_LANE_LINES=master puts the partition's M6 lines back into its master, as the hand-off LEF
# has them, in place of the flow's capacity adjustment
if {[info exists ::env(PROBE_LANE_LINES)] && $::env(PROBE_LANE_LINES) eq "master"} {
  source [file join [file dirname [file normalize [info script]]] lib rules.tcl]
  set master [[ord::get_db] findMaster sfm_lane]
  set layer [[ord::get_db_tech] findLayer M6]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach rect [lef_obstructions $::env(LANE_LEF) M6] {
    odb::dbBox_create $master $layer {*}[lmap value $rect {expr {round($value * $units)}}]
  }
  puts "probe: [llength [$master getObstructions]] obstructions in the partition's master"
} else {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# PROBE_DETACH names partition pins (glob patterns with <> for brackets, such as
# u_lane*/lookup_req_index<2?>) whose wires, followed through buffers, lose their pins, so that the
# route shows the congestion without those buses
proc probe_matches {name patterns} {
  set name [string map {\\ {} [ < ] >} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc probe_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc probe_wires {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set nets [list $net]
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [probe_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets {*}[probe_wires $output [expr {$depth + 1}]]
          }
        }
      }
    }
  } else {
    foreach source [$net getITerms] {
      set inst [$source getInst]
      if {[$source isOutputSignal] && [probe_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets {*}[probe_wires $input [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $nets
}

if {[info exists ::env(PROBE_DETACH)] && $::env(PROBE_DETACH) ne ""} {
  set nets {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sfm_lane"} continue
    foreach iterm [$inst getITerms] {
      if {[probe_matches "[$inst getName]/[[$iterm getMTerm] getName]" $::env(PROBE_DETACH)]} {
        incr pins
        lappend nets {*}[probe_wires $iterm 0]
      }
    }
  }
  if {$pins == 0} {
    error "probe: no partition pin matches PROBE_DETACH"
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
  puts "probe: [llength $nets] nets of $pins partition pins detached"
}

# PROBE_DETACH_UNITS names instances (the same patterns) whose nets among themselves lose their
# pins, as if the units moved into the partitions
if {[info exists ::env(PROBE_DETACH_UNITS)] && $::env(PROBE_DETACH_UNITS) ne ""} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set inside 1
    foreach iterm $iterms {
      if {![probe_matches [[$iterm getInst] getName] $::env(PROBE_DETACH_UNITS)]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      foreach iterm $iterms {
        $iterm disconnect
      }
      incr count
    }
  }
  if {$count == 0} {
    error "probe: no net lies inside PROBE_DETACH_UNITS"
  }
  puts "probe: $count nets inside [llength $::env(PROBE_DETACH_UNITS)] unit patterns detached"
}

pin_access
global_route -congestion_iterations $::env(PROBE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_REPORT)
