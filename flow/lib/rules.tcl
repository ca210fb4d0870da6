proc read_rules {} {
  uplevel #0 [list source $::env(PLATFORM_DIR)/rules/rules.tcl]
  uplevel #0 [list source $::env(PLATFORM_DIR)/rules/padded_masters.tcl]
}

# The placer keeps padding in memory only, so every session that legalizes cells calls this
# before it does.
proc apply_padding {} {
  read_rules
  set loaded {}
  foreach name $::padded_masters {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend loaded $name
    }
  }
  set_placement_padding -masters $loaded -left $::padding_sites -right $::padding_sites
  puts "padding: $::padding_sites site on each side of [llength $loaded] masters"
}

proc is_padded {master} {
  expr {[lsearch -exact -sorted $::padded_masters [$master getName]] >= 0}
}

# centre lines of a layer's tracks in its preferred direction, in database units
proc track_positions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# centre lines of the reserved tracks of a level, in database units
proc reserved_positions {level} {
  set layer [[ord::get_db_tech] findLayer [dict get $::reserved($level) layer]]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round([dict get $::reserved($level) pitch] * $units)}]
  set offset [expr {round([dict get $::reserved($level) offset] * $units)}]
  set step [expr {[dict get $::reserved($level) every] * $pitch}]
  set die [[ord::get_db_block] getDieArea]
  set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$die yMax] : [$die xMax]}]
  set positions {}
  for {set position [expr {$offset + [dict get $::reserved($level) first] * $pitch}]} {$position < $extent} {incr position $step} {
    lappend positions $position
  }
  return $positions
}

# Every session of a block starts here: the rules and the padding, supplies for the cells that
# the last step added once the grid's rules exist, and the routing layers. The database keeps
# the signal layers but not the clock's, so each session sets both again.
proc open_session {} {
  read_rules
  apply_padding
  set block [ord::get_db_block]
  if {$block ne "NULL" && [llength [$block getGlobalConnects]]} {
    global_connect
  }
  if {$block ne "NULL" && [info exists ::env(FASTROUTE_TCL)]} {
    uplevel #0 [list source $::env(FASTROUTE_TCL)]
  }
}
