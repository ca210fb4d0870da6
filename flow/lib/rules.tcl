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

# After an ECO's edits, cells whose master is unchanged (masters: name to master) are locked
# while the placer legalizes, so only new and resized cells move.
proc legalize_changed_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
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

# In a LEF written with -bloat_occupied_layers, block a layer only on the block's own tracks,
# one minimum-width line each, so that the reserved tracks stay free for the level above. A
# wire on a reserved track then keeps exactly the layer's minimum spacing to both neighbours.
# The lines span the obstruction of the layer below.
proc block_own_tracks {lef_file layer_name below_name} {
  set file [open $lef_file]
  set lef [read $file]
  close $file
  set number {(-?[0-9.]+)}
  regsub "\n    LAYER $layer_name ;\n     RECT  $number $number $number $number ;\n" $lef "\n" lef
  set pattern "\n    LAYER $below_name ;\n     RECT  $number $number $number $number ;\n"
  if {![regexp -indices $pattern $lef span] || ![regexp $pattern $lef -> x0 - x1 y1]} {
    error "abstract: the LEF has no single $below_name obstruction"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set half_width [expr {[$layer getWidth] / 2}]
  set lines "[string range $lef {*}$span]    LAYER $layer_name ;\n"
  set count 0
  foreach position [track_positions $layer_name] {
    set low [expr {double($position - $half_width) / $units}]
    set high [expr {double($position + $half_width) / $units}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$low < 0 || $high > $y1} continue
      append lines [format "     RECT  %s %.3f %s %.3f ;\n" $x0 $low $x1 $high]
    } else {
      if {$low < $x0 || $high > $x1} continue
      append lines [format "     RECT  %.3f 0 %.3f %s ;\n" $low $high $y1]
    }
    incr count
  }
  set lef [string replace $lef {*}$span $lines]
  set file [open $lef_file w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: $layer_name blocked on $count of the block's own tracks"
}

# In a LEF written with -bloat_occupied_layers, block a layer only where the block has shapes on
# it: the routed segments of its signal and clock nets, each lengthened by the layer's width at
# both ends for the via enclosures, merged along each track. Its supply pins on the layer stand in
# the LEF as pins already. Every other track of the layer, the reserved ones among them, is left
# to the level above.
proc block_own_shapes {lef_file layer_name} {
  set file [open $lef_file]
  set lef [read $file]
  close $file
  set number {(-?[0-9.]+)}
  if {![regsub "\n    LAYER $layer_name ;\n     RECT  $number $number $number $number ;\n" $lef "\n" lef]} {
    error "abstract: the LEF has no single $layer_name obstruction"
  }
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set extend [$layer getWidth]
  # segments by track: {low high} across the track, then {start end} along it
  set tracks {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach shape [wire_shapes $net] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer} continue
      if {$horizontal} {
        dict lappend tracks [list $y0 $y1] [list [expr {$x0 - $extend}] [expr {$x1 + $extend}]]
      } else {
        dict lappend tracks [list $x0 $x1] [list [expr {$y0 - $extend}] [expr {$y1 + $extend}]]
      }
    }
  }
  set die [$block getDieArea]
  set lines "\n    LAYER $layer_name ;\n"
  set count 0
  set length 0
  dict for {across spans} $tracks {
    lassign $across low high
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {[llength $merged] && $start <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
      } else {
        lappend merged [list $start $end]
      }
    }
    foreach span $merged {
      lassign $span start end
      if {$horizontal} {
        set start [expr {max($start, [$die xMin])}]
        set end [expr {min($end, [$die xMax])}]
        set rect [list $start $low $end $high]
      } else {
        set start [expr {max($start, [$die yMin])}]
        set end [expr {min($end, [$die yMax])}]
        set rect [list $low $start $high $end]
      }
      append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $units}}]]
      incr count
      incr length [expr {$end - $start}]
    }
  }
  if {!$count} {
    set lines "\n"
  }
  # the obstruction block opens with the first LAYER line after OBS
  if {![regsub "\n  OBS\n" $lef "\n  OBS$lines" lef]} {
    error "abstract: the LEF has no OBS section"
  }
  set file [open $lef_file w]
  puts -nonewline $file $lef
  close $file
  puts [format "abstract: %s blocked by %d lines of the block's own wires, %.1f um" $layer_name $count [expr {double($length) / $units}]]
}

# a master's rectangle where an instance places it, in database units
proc placed_rect {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] x y
  switch [$inst getOrient] {
    R0 { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { set box [list [expr {$x + $x0}] [expr {$y - $y1}] [expr {$x + $x1}] [expr {$y - $y0}]] }
    MY { set box [list [expr {$x - $x1}] [expr {$y + $y0}] [expr {$x - $x0}] [expr {$y + $y1}]] }
    R180 { set box [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]] }
    default { error "placed_rect: [$inst getName] has orientation [$inst getOrient]" }
  }
  return $box
}

# obstruction rectangles of one layer in a LEF macro, in microns
proc lef_obstructions {lef_file layer_name} {
  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file
  set rects {}
  set inside 0
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set inside 1 }
      END { set inside 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$inside && $layer eq $layer_name} {
          lappend rects [lrange $words 1 4]
        }
      }
    }
  }
  if {![llength $rects]} {
    error "no $layer_name obstruction in $lef_file"
  }
  return $rects
}

# a LEF without the obstruction of one layer
proc drop_lef_obstruction {lef_file out_file layer_name {required 1}} {
  set file [open $lef_file]
  set lef [read $file]
  close $file
  if {![regsub "\n    LAYER $layer_name ;\n(     RECT \[^\n\]*\n)+" $lef "\n" lef] && $required} {
    error "no $layer_name obstruction in $lef_file"
  }
  set file [open $out_file w]
  puts -nonewline $file $lef
  close $file
}

# A master's obstruction rectangles on one layer of a LEF, placed at every instance of the master,
# in database units. A pullback (um) lifts the south edge of each rectangle that starts at the
# master's south edge, so that pins there stay open to the detailed router.
proc partition_obstruction_rects {master_name lef_file layer_name {pullback 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rects {}
  foreach rect [lef_obstructions $lef_file $layer_name] {
    lassign $rect x0 y0 x1 y1
    if {$y0 == 0} {
      set y0 $pullback
    }
    lappend rects [list $x0 $y0 $x1 $y1]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach rect $rects {
      lappend placed [placed_rect $inst {*}[lmap value $rect {expr {round($value * $units)}}]]
    }
  }
  return $placed
}

# The global router counts no free track between obstruction lines at the minimum spacing,
# whether a macro or the block holds them, and above a macro's M5 obstruction it halves M6 as
# well. The top's flow therefore reads the partition without its M5 and M6 obstructions, models
# them for the global router by capacity adjustments (global_route.tcl), and lays them down here
# as routing blockages for the detailed router.
proc partition_track_blockages {master_name lef_file layer_name {pullback 0}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set blockages {}
  foreach placed [partition_obstruction_rects $master_name $lef_file $layer_name $pullback] {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$placed]
  }
  return $blockages
}

# routed segments of a net as {layer x0 y0 x1 y1}, without its vias
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# A non-leaf clock net drives no register's clock pin.
proc is_leaf_clock {net} {
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && [sta::get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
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
