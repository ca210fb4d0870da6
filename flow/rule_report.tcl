source [file join [file dirname [file normalize [info script]]] lib rules.tcl]
source [file join [file dirname [file normalize [info script]]] lib timing.tcl]
read_rules

set level $::env(RULE_LEVEL)
read_db $::env(RULE_DB)
read_libraries SS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failed 0
puts "rules: [file tail $::env(RULE_DB)], $level level"

proc report {rule violations checked} {
  puts [format "rule %-16s %6d violations in %d checked" $rule $violations $checked]
  if {$violations > 0} {
    set ::failed 1
  }
}

proc is_spacer {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
    || [string match TAPCELL* [$master getName]]}
}

# padding: a free site, or only filler and tap cells, beside every padded cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_spacer $master] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [is_padded $master] [$inst getName]]
}
set checked 0
set violations 0
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 padded name
    if {$padded} {
      incr checked
    }
    if {$previous ne ""} {
      lassign $previous p0 p1 previous_padded previous_name
      if {($padded || $previous_padded) && $x0 - $p1 < $::padding_sites * $site_width} {
        incr violations
        if {$violations <= 5} {
          puts "  padding: $previous_name and $name are [expr {double($x0 - $p1) / $units}] um apart"
        }
      }
    }
    set previous $cell
  }
}
report padding $violations $checked

# shapes on a layer, each as {x0 y0 x1 y1 owner}
proc layer_shapes {layer} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lassign [$box getViaXY] x y
              lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] [$net getName]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer} {
        lappend shapes [list $x0 $y0 $x1 $y1 [$net getName]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    }
  }
  set master_shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes $master]} {
      set boxes {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list $box obstruction]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list $box [$mterm getName]]
            }
          }
        }
      }
      dict set master_shapes $master $boxes
    }
    foreach item [dict get $master_shapes $master] {
      lassign $item box what
      lappend shapes [list {*}[placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "[$inst getName] $what"]
    }
  }
  return $shapes
}

# reserved tracks: nothing within a minimum width and spacing of a reserved track's centre line.
# A partition has no M7, which the top's rule also covers over it. At the top the M6 rule
# belongs to the partitions' own databases.
foreach rule_level [expr {$level eq "partition" ? {partition top} : {top}}] {
  set layer [$tech findLayer [dict get $::reserved($rule_level) layer]]
  set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set centres [reserved_positions $rule_level]
  set first [lindex $centres 0]
  set step [expr {[lindex $centres 1] - $first}]
  set violations 0
  set shapes [layer_shapes $layer]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 owner
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    # the nearest reserved centre at or above low - keep_out
    set index [expr {int(ceil(double($low - $keep_out - $first) / $step))}]
    set centre [expr {$first + max($index, 0) * $step}]
    if {$centre - $keep_out < $high && $centre + $keep_out > $low} {
      incr violations
      if {$violations <= 5} {
        puts "  reserved [$layer getName] track at [expr {double($centre) / $units}] um: $owner"
      }
    }
  }
  report "reserved_[$layer getName]" $violations [llength $shapes]
}

# clock layers: non-leaf clock nets on the level's clock layers but for pin access. A stretch below
# them passes only if it touches one pin of its net and reaches at most 0.3 um beyond it, a via
# stack with a step of a track or two on each layer (specification, Routing rules).
lassign $::clock_layers($level) bottom_name top_name
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
set allowance [expr {round(0.3 * $units)}]
# Before detailed routing a net has only guides: a guide below the clock layers passes where it
# lies over a pin of the net and is no longer than a gcell, the global router's pin access.
set gcell $allowance
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
  set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
}
proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc place {x0 y0 x1 y1} {
  return "([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}
set checked 0
set violations 0
set stretches_found 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf_clock $net]} continue
  incr checked
  set found {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] > $top} {
        lappend found "on [$layer getName] for [microns [expr {max($x1 - $x0, $y1 - $y0)}]] um at [place $x0 $y0 $x1 $y1], above $top_name"
      }
    }
    foreach stretch [clock_stretches $net $bottom] {
      if {[pin_access_stretch $stretch $allowance]} continue
      set terminals [dict get $stretch terminals]
      if {![llength $terminals]} {
        set why "not at a pin"
      } elseif {[llength $terminals] > 1} {
        set why "joins [llength $terminals] pins ([join $terminals {, }])"
      } else {
        set why "reaches [microns [dict get $stretch reach]] um beyond pin [lindex $terminals 0]"
      }
      set layers {}
      set total 0
      dict for {name length} [dict get $stretch layers] {
        if {$length > 0} {
          lappend layers "[microns $length] um on $name"
          incr total $length
        }
      }
      if {![llength $layers]} {
        lappend layers "vias and pads only"
      }
      lappend found "[microns $total] um below $bottom_name ([join $layers {, }]) at [place {*}[dict get $stretch bbox]], $why"
    }
  } else {
    set pins [terminal_boxes $net]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set length [expr {max([$box dx], [$box dy])}]
      set routing_level [$layer getRoutingLevel]
      if {$routing_level > $top} {
        lappend found "guide on [$layer getName] for [microns $length] um at [place {*}$rect], above $top_name"
        continue
      }
      if {$routing_level >= $bottom} continue
      set at_pin 0
      foreach pin $pins {
        if {[boxes_touch [list $routing_level {*}$rect] [lrange $pin 1 end]]} {
          set at_pin 1
          break
        }
      }
      if {!$at_pin || $length > $gcell} {
        lappend found "guide on [$layer getName] for [microns $length] um at [place {*}$rect], [expr {$at_pin ? {longer than a gcell} : {not at a pin}}]"
      }
    }
  }
  if {[llength $found]} {
    incr violations
    incr stretches_found [llength $found]
    foreach line $found {
      puts "  clock [$net getName]: $line"
    }
  }
}
puts "clock: $stretches_found stretches outside the pin access allowance of [microns $allowance] um on $violations nets"
report "clock_$bottom_name-$top_name" $violations $checked

if {$failed} {
  puts "RULES FAIL"
  exit 1
}
puts "RULES PASS"
