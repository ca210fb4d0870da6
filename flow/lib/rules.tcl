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

# The top's model of the partition's obstructions that the flow LEF leaves out, as layer and
# pullback (um): detail_route.tcl lays them down as blockages, lane_master.tcl takes them out again
# once the hand-off master holds the obstructions. The partition's south pins are on M5 at its edge
# (84 nm long), so the M5 blockage starts 0.2 um above the edge: the router reaches those pins in
# that strip.
proc lane_blockage_model {} {
  return {M5 0.2 M6 0}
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

# Routed metal of a net as items, each a list of {routing_level x0 y0 x1 y1} boxes in database
# units: a wire segment or patch is one box, a via its two metal boxes (its cut is left out).
# Each item also carries its kind (wire or via) and, for a wire, its layer's name.
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes {}
        foreach box [$via getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > 0} {
            lappend boxes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        lappend items [list via [$via getName] $boxes]
      } else {
        set layer [$shape getTechLayer]
        lappend items [list wire [$layer getName] \
          [list [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      }
    }
  }
  return $items
}

# pin shapes of every terminal of a net as {terminal routing_level x0 y0 x1 y1}
proc terminal_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set level [$layer getRoutingLevel]
      if {$level > 0} {
        lappend boxes [list [$iterm getName] $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0} {
          lappend boxes [list [$bterm getName] $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a level_a ax0 ay0 ax1 ay1
  lassign $b level_b bx0 by0 bx1 by1
  expr {$level_a == $level_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# The stretches of a net below a routing level (the level's bottom clock layer): each connected
# piece of its metal under that level, joined by its own wires and vias, up to the vias that
# leave it for the layers above. A stretch is a dict:
#   boxes      its metal boxes below the level, {routing_level x0 y0 x1 y1}
#   layers     wire length by layer name, centre line (a box's long side less its short side), dbu
#   terminals  the pins of the net that its metal touches, by name
#   reach      how far its metal extends beyond where it touches a pin, in either axis (dbu);
#              -1 without a pin
#   bbox       {x0 y0 x1 y1}
proc clock_stretches {net bottom_level} {
  set nodes {}
  foreach item [wire_items $net] {
    lassign $item kind name boxes
    set low {}
    foreach box $boxes {
      if {[lindex $box 0] < $bottom_level} {
        lappend low $box
      }
    }
    if {[llength $low]} {
      lappend nodes [list $kind $name $low]
    }
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set boxes_i [lindex $nodes $i 2]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      foreach a $boxes_i {
        foreach b [lindex $nodes $j 2] {
          if {[boxes_touch $a $b]} {
            set root_i [stretch_root parent $i]
            set root_j [stretch_root parent $j]
            if {$root_i != $root_j} {
              set parent($root_j) $root_i
            }
            break
          }
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [stretch_root parent $i] [lindex $nodes $i]
  }
  set pins [terminal_boxes $net]
  set tech_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set tech_layers [$layer getRoutingLevel] [$layer getName]
    }
  }
  set stretches {}
  dict for {root members} $groups {
    set boxes {}
    set layers {}
    foreach member $members {
      lassign $member kind name member_boxes
      foreach box $member_boxes {
        lappend boxes $box
        lassign $box level x0 y0 x1 y1
        set long [expr {max($x1 - $x0, $y1 - $y0)}]
        set short [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {$kind eq "wire" ? $long - $short : 0}]
        dict incr layers [dict get $tech_layers $level] $length
      }
    }
    # where the stretch meets a pin: the overlap of its metal with the pin's shapes
    set terminals {}
    set contact {}
    foreach box $boxes {
      foreach pin $pins {
        set terminal [lindex $pin 0]
        set pin_box [lrange $pin 1 end]
        if {![boxes_touch $box $pin_box]} continue
        if {$terminal ni $terminals} {
          lappend terminals $terminal
        }
        lassign $box - x0 y0 x1 y1
        lassign $pin_box - px0 py0 px1 py1
        lappend contact [list [expr {max($x0, $px0)}] [expr {max($y0, $py0)}] [expr {min($x1, $px1)}] [expr {min($y1, $py1)}]]
      }
    }
    set bbox [stretch_bbox [lmap box $boxes {lrange $box 1 end}]]
    set reach -1
    if {[llength $contact]} {
      lassign [stretch_bbox $contact] cx0 cy0 cx1 cy1
      lassign $bbox x0 y0 x1 y1
      set reach [expr {max(0, $cx0 - $x0, $x1 - $cx1, $cy0 - $y0, $y1 - $cy1)}]
    }
    lappend stretches [dict create boxes $boxes layers $layers terminals $terminals reach $reach bbox $bbox]
  }
  return $stretches
}

proc stretch_root {parent_name i} {
  upvar $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

proc stretch_bbox {rects} {
  lassign [lindex $rects 0] x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  list $x0 $y0 $x1 $y1
}

# A stretch of a non-leaf clock net below its clock layers is pin access only when it touches
# one pin of the net and none of its metal lies more than the allowance (dbu) beyond where it
# meets that pin: a via stack to the pin with short stubs on the way up.
proc pin_access_stretch {stretch allowance} {
  expr {[llength [dict get $stretch terminals]] == 1 && [dict get $stretch reach] <= $allowance}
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
