source [file join [file dirname [file normalize [info script]]] setup.tcl]

# fences
#
# The lane's reset stage, its statistics link and its bank's debug request register stand in the
# channel that the lane faces, under the lane. The verdict buffers and the reset synchronizers
# stand in the west channel up to the middle channel, and the register block above them beside
# its pins. The key store, the threshold controller and the timers stand in the north channel
# along the leg, which nothing else uses: their buses to the lanes cross the north row on M7,
# which is vertical and little used over the lanes (top-g8: 22% of M7), where in the west
# channel they overflowed M3. The arbiters and capture buffers stand inside the lanes.
#
# The global placer does not converge with fences (their overflow stays at 1.0), and the
# detailed placer stops on fence members (DPL-0017). The fences are therefore applied after
# global placement as moves: each fence's members are mapped from the box that they spread
# over into the fence, keeping their order, for the detailed placer to legalize.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [expr {round($::setup(macro_halo) * $units)}]
set corner [[lindex [$block getBlockages] 0] getBBox]

set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::setup(lane)} {
    set box [$inst getBBox]
    dict set slots [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [dict get $slots u_lane0] - south_y0 - south_y1
lassign [dict get $slots u_lane1] - north_y0
lassign [dict get $slots u_lane6] east_x0
set middle_bottom [expr {$south_y1 + $halo}]
set middle_top [expr {$north_y0 - $halo}]
set corner_share [expr {round($::setup(corner_share) * $units)}]

# the units that stand with a lane
proc lane_patterns {lane_index} {
  return [list "g_bank\[$lane_index\].debug" "u_reset_pipe/g_lane\[$lane_index\]." "g_stat\[$lane_index\]."]
}

set fences {}
foreach lane_index {0 1 2 3 4 5} {
  lassign [dict get $slots u_lane$lane_index] x0 y0 x1 y1
  if {$y0 == $south_y0} {
    set box [list $x0 [$core yMin] $x1 [expr {$y0 - $halo}]]
  } else {
    set box [list $x0 $middle_bottom $x1 $middle_top]
  }
  if {$lane_index == 5} {
    lassign [dict get $slots u_lane3] - - west_x1
    set east_x1 [expr {"corner" in $::setup(fences) ? $x1 - $corner_share : $x1}]
    set box [list [expr {$west_x1 + $halo}] $middle_bottom $east_x1 $middle_top]
  }
  dict set fences lane$lane_index [list [list $box] [lane_patterns $lane_index]]
}
lassign [dict get $slots u_lane5] x0 y0 x1 y1
set middle [list [expr {$x1 - $corner_share}] $middle_bottom [$corner xMin] $middle_top]
set below [list [expr {$x1 + $halo}] [expr {$south_y1 - round($::setup(corner_depth) * $units)}] [expr {$east_x0 - $halo}] $middle_bottom]
dict set fences corner [list [list $middle $below] [concat [lane_patterns 6] [lane_patterns 7]]]
lassign [dict get $slots u_lane0] west_x0
lassign [dict get $slots u_lane5] - - leg_x1 north_y1
set west [list [$core xMin] [$core yMin] [expr {$west_x0 - $halo}] $north_y0]
set register [list [$core xMin] $north_y0 [expr {$west_x0 - $halo}] [$core yMax]]
set north [list [expr {$west_x0 - $halo}] [expr {$north_y1 + $halo}] $leg_x1 [$core yMax]]
# each reset stage stands with the units that it resets, the port's synchronizer with the register block
dict set fences west [list [list $west] {g_verdict u_reset_pipe/u_core}]
dict set fences register [list [list $register] {u_reg_port/ u_reg_core/ u_reset_pipe/u_register u_reset_pipe/u_port}]
dict set fences north [list [list $north] {u_key_store/ u_threshold/ u_epoch/ u_slot/ u_reset_pipe/u_control}]

set fences [dict filter $fences script {name value} {expr {$name in $::setup(fences)}}]

# the database keeps the netlist's escapes in flattened names (g_bank\[0\].debug_request...)
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {fence value} $fences {
    foreach prefix [lindex $value 1] {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend members $fence $inst
        break
      }
    }
  }
}

# Timing-driven placement keeps the buffers that it inserts, and a buffer tree that serves only
# one fence's members and ports stayed where those members first stood (vrd7_valid ran to
# lane 7 and back, 900 um for 20). Such trees move with their fence.
proc signal_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend neighbours $other_inst
      }
    }
  }
  return $neighbours
}

set fenced {}
dict for {fence insts} $members {
  foreach inst $insts {
    dict set fenced $inst $fence
  }
}
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $fenced $inst]} {
    dict set buffers $inst [signal_neighbours $inst]
  }
}
dict for {fence insts} $members {
  set kept $buffers
  set changed 1
  while {$changed} {
    set changed 0
    dict for {buffer neighbours} $kept {
      foreach other $neighbours {
        if {!([dict exists $kept $other] || ([dict exists $fenced $other] && [dict get $fenced $other] eq $fence))} {
          dict unset kept $buffer
          set changed 1
          break
        }
      }
    }
  }
  set reached {}
  set frontier $insts
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach other [signal_neighbours $inst] {
        if {[dict exists $kept $other] && ![dict exists $reached $other]} {
          dict set reached $other 1
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  dict for {buffer -} $reached {
    dict lappend members $fence $buffer
  }
  puts "fences: $fence takes [dict size $reached] buffers of its own nets"
}

dict for {fence value} $fences {
  set boxes {}
  set area 0.0
  foreach box [lindex $value 0] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {($x0 + $site_width - 1) / $site_width * $site_width}]
    set x1 [expr {$x1 / $site_width * $site_width}]
    lappend boxes [list $x0 $y0 $x1 $y1 [expr {double($x1 - $x0) * ($y1 - $y0)}]]
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }

  # members in order of their placed x, dealt to the boxes by area, then mapped into each box
  set placed {}
  set cell_area 0.0
  foreach inst [dict get $members $fence] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set placed [lsort -integer -index 0 $placed]
  set start 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 box_area
    set count [expr {round([llength $placed] * $box_area / $area)}]
    set share [lrange $placed $start [expr {$start + $count - 1}]]
    incr start $count
    if {![llength $share]} continue
    set xs [lmap item $share {lindex $item 0}]
    set ys [lmap item $share {lindex $item 1}]
    set min_x [tcl::mathfunc::min {*}$xs]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $min_x, 1)}]
    set min_y [tcl::mathfunc::min {*}$ys]
    set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $min_y, 1)}]
    # Along a spread fence's long side each member goes to the share of the length that the area
    # of the members before it in that order gives, so that the units spread evenly over it.
    set along {}
    if {$fence in $::setup(spread_fences)} {
      set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
      set share_area 0.0
      foreach item $share {
        set master [[lindex $item 2] getMaster]
        set share_area [expr {$share_area + double([$master getWidth]) * [$master getHeight]}]
      }
      set before 0.0
      foreach item [lsort -integer -index $axis $share] {
        set inst [lindex $item 2]
        set master [$inst getMaster]
        set cell [expr {double([$master getWidth]) * [$master getHeight]}]
        dict set along $inst [expr {($before + $cell / 2) / $share_area}]
        set before [expr {$before + $cell}]
      }
    }
    foreach item $share {
      lassign $item x y inst
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set fraction_x [expr {double($x - $min_x) / $span_x}]
      set fraction_y [expr {double($y - $min_y) / $span_y}]
      if {[dict exists $along $inst]} {
        if {$axis == 0} {
          set fraction_x [dict get $along $inst]
        } else {
          set fraction_y [dict get $along $inst]
        }
      }
      set new_x [expr {$x0 + round($fraction_x * ($x1 - $x0 - $width))}]
      set new_y [expr {$y0 + round($fraction_y * ($y1 - $y0 - $height))}]
      $inst setLocation $new_x $new_y
    }
  }
  puts [format "fences: %-6s %5d cells, %6.1f um2 in %6.1f um2 (%.0f%%)" $fence [llength $placed] \
    [expr {$cell_area / $units / $units}] [expr {$area / $units / $units}] [expr {100 * $cell_area / $area}]]
}
