# Where the nets that flow/route_cut.py lists come from and go to.
#
# Each net is followed back through buffers and inverters to its driver and forward to its loads, and
# counted by the units at both ends: the first part of an instance name, "lane" for a partition, "port"
# for a die pin. Environment: CUT_DB, the database; CUT_NETS, the folder of net lists (one file a band).
read_db $::env(CUT_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sfm_lane"} {
    return lane
  }
  if {[string match */* $name]} {
    return [regsub {\[\d+\]} [lindex [split $name /] 0] {[i]}]
  }
  return [regsub {\[\d+\]} [regsub {\[\d+\]\..*} $name {}] {[i]}]
}

proc driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 64} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [unit $inst]
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  return none
}

proc loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 64} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [unit $inst]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return [lsort -unique $found]
}

foreach file [lsort [glob -directory $::env(CUT_NETS) *.txt]] {
  set counts [dict create]
  set missing 0
  set handle [open $file]
  while {[gets $handle name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    set ends [loads $net 0]
    if {[llength $ends] > 3} {
      set ends "[lrange $ends 0 2] +[expr {[llength $ends] - 3}]"
    }
    dict incr counts "[driver $net 0] -> $ends"
  }
  close $handle
  if {$missing} {
    error "route_cut: $missing nets of [file tail $file] are not in the database"
  }
  puts "== [file rootname [file tail $file]]"
  set rows {}
  dict for {key count} $counts {
    lappend rows [list $count $key]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 19] {
    puts [format "%6d  %s" {*}$row]
  }
}
