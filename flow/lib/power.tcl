# Supply pins as groups of minimum-width wires on the free tracks between two reserved ones.
# pdngen cannot put a via on a 32 nm M6 wire, so the wires, their pins and the vias down to
# the straps of the same net are written here. The vias of neighbouring wires in a group are
# staggered along the strap, because their cuts would stand 32 nm apart where 34 nm are needed.
proc add_supply_groups {level nets group_pitch stagger} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set layer [$tech findLayer [dict get $::reserved($level) layer]]
  set below [$tech findLayer M[expr {[string range [$layer getName] 1 end] - 1}]]
  set via [block_via [$tech findVia VIA[string range [$below getName] 1 end][string range [$layer getName] 1 end]]]
  set pitch [expr {round([dict get $::reserved($level) pitch] * $units)}]
  set every [dict get $::reserved($level) every]
  set half_width [expr {[$layer getWidth] / 2}]
  set step [expr {round($stagger * $units)}]
  set core [$block getCoreArea]
  set period [expr {round($group_pitch * $units)}]
  if {$period % ($every * $pitch)} {
    error "power: a group pitch of $group_pitch um would put wires on reserved tracks"
  }

  # the straps stop short of the core edge, so the first group starts one micron inside it
  set inside [expr {[$core yMin] + $units}]
  foreach position [reserved_positions $level] {
    if {$position > $inside} {
      set first_reserved $position
      break
    }
  }

  foreach net_name $nets {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }

    # the via's enclosure on the strap must end inside it, or the strap's end bends
    set enclosure_low 0
    set enclosure_high 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $below} {
        set enclosure_low [expr {min($enclosure_low, [$box yMin])}]
        set enclosure_high [expr {max($enclosure_high, [$box yMax])}]
      }
    }

    # the M5 straps of this net that each wire crosses
    set straps {}
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $below} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # the nets' groups are spread evenly over the period, so that no global-routing row loses
    # all of its free tracks to supply wires
    set groups_per_net [expr {$period / ($every * $pitch) / [llength $nets]}]
    set group [expr {[lsearch -exact $nets $net_name] * $groups_per_net}]
    set wires 0
    set vias 0
    for {set base [expr {$first_reserved + $group * $every * $pitch}]} {$base + $every * $pitch < [$core yMax] - $units} {incr base $period} {
      for {set track 1} {$track < $every} {incr track} {
        set y [expr {$base + $track * $pitch}]
        odb::dbSBox_create $swire $layer [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
        $pin setPlacementStatus FIRM
        incr wires
        set landed 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$y0 > $y + $enclosure_low || $y1 < $y + $enclosure_high} continue
          set x [expr {($x0 + $x1) / 2 + ($track - $every / 2) * $step}]
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr landed
        }
        if {$landed == 0} {
          error "power: the $net_name wire at y [expr {double($y) / $units}] crosses no strap"
        }
        incr vias $landed
      }
    }
    puts "power: $net_name has $wires [$layer getName] wires and $vias vias to [$below getName]"
  }
}

# The drop analysis follows block vias only, so the kit's via is copied into the block.
proc block_via {tech_via} {
  set block [ord::get_db_block]
  set name "[$tech_via getName]_supply"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  foreach box [$tech_via getBoxes] {
    odb::dbBox_create $via [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $via
}
