set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(CHECK_DB)
source [file join $flow_dir sfm_lane setup.tcl]

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok   $message"
  } else {
    puts "  FAIL $message"
    incr ::failures
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings that the layout depends on, from the block's config.mk
set settings {}
set file [open [file join $flow_dir sfm_lane config.mk]]
foreach line [split [read $file] \n] {
  if {[regexp {^export (\w+) \??= ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "floorplan check: [file tail $::env(CHECK_DB)]"

# utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    lappend macros $inst
  } elseif {[$master isCore] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    # a final database counts without its fill
    set width [$master getWidth]
    if {[is_padded $master]} {
      incr width [expr {2 * $::padding_sites * $site_width}]
    }
    set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check {abs($::setup(utilization) - 0.54) < 1e-6} "floorplan sized for 54% utilization"
check {$utilization >= 0.50 && $utilization <= 0.64} \
  [format "placed utilization %.1f%% with padding, within 50%% to 64%%" [expr {100 * $utilization}]]
set aspect [expr {double([$core dy]) / [$core dx]}]
check {abs($aspect - $::setup(aspect)) < 0.02} [format "core %s x %s um, height over width %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# threshold voltage: SLVT on at most 28% of the cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr fast
  }
}
check {$fast <= 0.28 * $cells} [format "SLVT on %d of %d cells (%.1f%%)" $fast $cells [expr {100.0 * $fast / max($cells, 1)}]]

# macros: one line along the north edge, pin edges facing a channel
set macro_channel [expr {round($::setup(macro_channel) * $units)}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $units)}]
check {[llength $macros] == 4} "[llength $macros] macros, 4 expected"
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
set boxes [lsort -integer -index 0 $boxes]
set m4_pitch [[$tech findLayer M4] getPitch]
foreach item $boxes {
  lassign $item x0 y0 x1 y1 inst
  set name [$inst getName]
  check {$y1 <= [$core yMax] && [$core yMax] - $y1 < $m4_pitch && $y0 > ([$core yMin] + [$core yMax]) / 2} \
    "$name stands at the north edge of the core"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  set orientation [$inst getOrient]
  check {$orientation in {R0 MY}} "$name orientation $orientation"
  # R0 keeps the pins on the west edge, MY puts them on the east edge
  set facing [expr {$orientation eq "MY" ? "east" : "west"}]
  set gap [expr {$facing eq "east" ? [$core xMax] - $x1 : $x0 - [$core xMin]}]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1 other_inst
    if {$other_inst eq $inst} continue
    if {$facing eq "east" && $ox0 >= $x1} {
      set distance [expr {$ox0 - $x1}]
    } elseif {$facing eq "west" && $ox1 <= $x0} {
      set distance [expr {$x0 - $ox1}]
    } else {
      continue
    }
    set gap [expr {min($gap, $distance)}]
  }
  check {$gap >= $macro_channel} "$name pins face $facing onto [microns $gap] um of core"
}

# keep-outs: no row reaches into the halo of a macro, so no legal cell can stand there
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach item $boxes {
    lassign $item x0 y0 x1 y1 macro
    if {[$box xMax] > $x0 - $halo_x && [$box xMin] < $x1 + $halo_x && [$box yMax] > $y0 - $halo_y && [$box yMin] < $y1 + $halo_y} {
      incr intruders
      if {$intruders <= 3} {
        puts "       [$row getName] reaches into the halo of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "$intruders rows inside the macro halos ([microns $halo_x] x [microns $halo_y] um)"

# pins: the request group on the east edge, every other signal pin on the south edge, each on
# its layer, groups in order from west to east and from south to north
set pin_layers [lmap name $::setup(pin_layers) {$tech findLayer $name}]
set east_layer [$tech findLayer $::setup(east_pin_layer)]
set east_groups $::setup(east_pin_order)
set misplaced 0
set order {}
set east_order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group [pin_group [$bterm getName]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {$group in $east_groups} {
        set placed [expr {[$box xMax] == [$die xMax] && [$box getTechLayer] eq $east_layer}]
        lappend east_order [list [$box yMin] $group]
      } else {
        set placed [expr {[$box yMin] == [$die yMin] && [$box getTechLayer] in $pin_layers}]
        lappend order [list [$box xMin] $group]
      }
      if {!$placed} {
        incr misplaced
        if {$misplaced <= 3} {
          puts "       [$bterm getName] is off its edge or its layer"
        }
      }
    }
  }
}
check {$misplaced == 0} "$misplaced signal pins off their edge or layer"
foreach {items expected direction} [list $order $::setup(pin_order) "west to east" $east_order $east_groups "south to north"] {
  set sequence {}
  foreach item [lsort -integer -index 0 $items] {
    set group [lindex $item 1]
    if {[lindex $sequence end] ne $group} {
      lappend sequence $group
    }
  }
  check {$sequence eq $expected} "pin groups from $direction: $sequence"
}

# routing layers and reserved tracks
check {[dict get $settings MIN_ROUTING_LAYER] eq [lindex $::signal_layers($::setup(level)) 0]
  && [dict get $settings MAX_ROUTING_LAYER] eq [lindex $::signal_layers($::setup(level)) 1]} \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
check {[dict get $settings RULE_LEVEL] eq $::setup(level)} "rule level [dict get $settings RULE_LEVEL]"
set file [open $::env(PLATFORM_DIR)/rules/fastroute_$::setup(level).tcl]
set routing [read $file]
close $file
set clock_range [join $::clock_layers($::setup(level)) -]
check {[string first "-clock $clock_range" $routing] >= 0} "non-leaf clock nets on $clock_range"
set reserved_layer [dict get $::reserved($::setup(level)) layer]
set tracks [track_positions $reserved_layer]
set taken 0
foreach position [reserved_positions $::setup(level)] {
  if {[lsearch -exact -integer -sorted $tracks $position] >= 0} {
    incr taken
  }
}
check {$taken == 0 && [llength $tracks] > 0} "no $reserved_layer track on a reserved position ($taken found)"

# scan chains: each from scan_in to scan_out through SI and QN, every scan flop on one chain
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# follow a scan net through buffer trees to the next SI pin or to a scan_out port
proc follow {net} {
  set queue [list $net]
  set seen 0
  while {[llength $queue] && $seen < 200} {
    set queue [lassign $queue net]
    incr seen
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [next_loads $net] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return {}
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr plain_flops
  }
}
set on_chains 0
set lengths {}
for {set chain 0} {$chain < $::setup(scan_chains)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set step [follow $net]
    if {[lindex $step 0] ne "flop"} break
    incr length
    set net [[[lindex $step 1] findITerm QN] getNet]
    if {$length > $scan_flops} break
  }
  set closed [expr {[lindex $step 0] eq "port" && [[lindex $step 1] getName] eq "scan_out\[$chain\]"}]
  check {$closed && $length > 0} "chain $chain: $length flops from scan_in\[$chain\] to [expr {$closed ? "scan_out\[$chain\]" : "nowhere"}]"
  lappend lengths $length
  incr on_chains $length
}
check {$plain_flops == 0} "$plain_flops flops without scan"
check {$on_chains == $scan_flops} "$on_chains of $scan_flops scan flops on the chains"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
