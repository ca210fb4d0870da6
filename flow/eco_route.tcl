set out $::env(ECO_OUT)
set work $::env(ECO_WORK)
set results {6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc}
file mkdir $out $work
foreach name [concat $results 6_final.gds 6_1_merged.gds] {
  file delete [file join $out $name]
}

# libraries and database
define_corners slow fast
set directory $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner kit} {slow SS fast FF} {
  foreach flavor {LVT SLVT} {
    foreach library [glob $directory/asap7sc7p5t_*_${flavor}_${kit}_*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $directory/fakeregfile_128x64.lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_SETUP)

# The constraints place the port delays at the registers' mean clock arrival, so the
# parasitics are read first and the reference register is the one sign-off picks.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SFM_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# slack in ps
proc worst_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return inf
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc hold_misses {corner} {
  llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}

proc report_corners {label} {
  set summary [dict create \
    setup_slow [worst_slack slow max] setup_fast [worst_slack fast max] \
    hold_slow [worst_slack slow min] hold_fast [worst_slack fast min] \
    misses_slow [hold_misses slow] misses_fast [hold_misses fast]]
  puts [format "%-8s setup slow %7s fast %7s   hold slow %7s fast %7s   hold misses slow %4d fast %4d" $label \
    [dict get $summary setup_slow] [dict get $summary setup_fast] [dict get $summary hold_slow] \
    [dict get $summary hold_fast] [dict get $summary misses_slow] [dict get $summary misses_fast]]
  return $summary
}

set before [report_corners before]

# cells and connections as routed
set block [ord::get_db_block]
remove_fillers
proc net_terms {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  lsort $names
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_terms $net]
  }
}

global_route -start_incremental

# slew, capacitance and fanout
repair_design

# hold repair
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_corners repaired

# Delay cells go in front of each endpoint that still misses, one a round. A cell goes in only
# where the endpoint keeps the setup margin after the largest setup cost that a cell has had so
# far, because a buffer can't be taken out again here: the router has no entry for a local net
# that the removal would merge back (GRT-0013). The margin covers the new wires, which are
# estimated from the global routes until the final extraction.
set delay_cell BUFx2_ASAP7_75t_L
set setup_margin 5.0
set setup_cost 20.0
set hold_target 2.0
set rounds $::env(ECO_ROUNDS)
set added 0
puts [format "%5s %8s %8s %8s %10s %10s %11s" round misses inserted refused "hold slow" "hold fast" "setup slow"]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_target] {
    dict set ends [get_full_name [$end pin]] [$end pin]
  }
  if {![dict size $ends]} {
    break
  }
  set inserted 0
  set refused 0
  foreach pin [dict values $ends] {
    set slack [get_property $pin slack_max]
    if {$slack < $setup_margin + $setup_cost} {
      incr refused
      continue
    }
    incr added
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    set setup_cost [expr {max($setup_cost, $slack - [get_property $pin slack_max])}]
    incr inserted
  }
  puts [format "%5d %8d %8d %8d %10s %10s %11s" $round [dict size $ends] $inserted $refused \
    [worst_slack slow min] [worst_slack fast min] [worst_slack slow max]]
  if {!$inserted} {
    break
  }
}
# Routing takes most of the run, so a block that still misses on the estimated wires stops here.
proc stop_on {failures} {
  if {[llength $failures]} {
    puts "eco: FAIL: [join $failures {, }]"
    exit 1
  }
}
set buffered [report_corners buffered]
set failures {}
foreach corner {slow fast} {
  if {[dict get $buffered misses_$corner]} {
    lappend failures "[dict get $buffered misses_$corner] hold misses at $corner"
  }
}
if {[dict get $buffered setup_slow] < 0} {
  lappend failures "setup slow [dict get $buffered setup_slow] ps"
}
stop_on $failures

# Clock loads beside their stretch
#
# The detailed router joins a pin under an M5 supply strap from a drop beside the strap, and
# two pins 2 to 3 um apart directly, both on M3 or M4 outside the guides. A load cell at one
# end of such a stretch moves along it to 1 um from the other end before the net is routed
# again, and the legalizer takes it to the nearest free site.
lassign $::clock_layers($::setup(level)) clock_bottom clock_top
set tech [ord::get_db_tech]
set clock_level [[$tech findLayer $clock_bottom] getRoutingLevel]
set units [$block getDbUnitsPerMicron]
set long [expr {2 * $units}]
set reach [expr {$units / 10}]
set kept [expr {$units}]
set moved {}
set stretched {}
proc near_box {inst x y reach} {
  set box [$inst getBBox]
  expr {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach}
}
# ECO_CLOCK_LIFT=0 leaves the clock nets as routed and repairs hold alone
set lift_nets [expr {$::env(ECO_CLOCK_LIFT) ? [$block getNets] : {}}]
foreach net $lift_nets {
  if {[$net getSigType] ne "CLOCK" || [is_leaf_clock $net]} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[$layer getRoutingLevel] >= $clock_level || $length <= $long} continue
    dict set stretched [$net getName] $net
    if {$x1 - $x0 > $y1 - $y0} {
      set centre [expr {($y0 + $y1) / 2}]
      set ends [list [list $x0 $centre 1 0] [list $x1 $centre -1 0]]
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      set ends [list [list $centre $y0 0 1] [list $centre $y1 0 -1]]
    }
    set load NULL
    foreach end $ends {
      lassign $end x y dx dy
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]
          && [near_box $inst $x $y $reach]} {
          set load $inst
          break
        }
      }
      if {$load ne "NULL"} break
    }
    if {$load eq "NULL"} {
      puts "eco: no load to move at the stretch of [$net getName] on [$layer getName]"
      continue
    }
    set step [expr {$length - $kept}]
    lassign [$load getLocation] lx ly
    $load setLocation [expr {$lx + $dx * $step}] [expr {$ly + $dy * $step}]
    dict set moved [$load getName] 1
    puts [format "eco: %s moved %.3f um along the %.3f um %s stretch of %s" [$load getName] \
      [expr {double($step) / $units}] [expr {double($length) / $units}] [$layer getName] [$net getName]]
  }
}
puts "eco: [dict size $moved] clock loads moved"
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![is_leaf_clock $net]} {
      dict set stretched [$net getName] $net
    }
  }
}

set locked_masters [dict filter [dict map {name cell} $routed_cells {lindex $cell 0}] script {name master} {
  expr {![dict exists $moved $name]}
}]
legalize_changed_cells $locked_masters

# nets to reroute: new, reconnected, or on a cell that is new, resized or moved
set new_cells [expr {[llength [$block getInsts]] - [dict size $routed_cells]}]
set changed_cells 0
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $routed_nets [$net getName]] || [dict get $routed_nets [$net getName]] ne [net_terms $net])} {
    dict set reroute [$net getName] $net
  }
}
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $reroute {
  unroute $net
}
puts "eco: $new_cells cells added, $changed_cells new, resized or moved, [dict size $reroute] nets to reroute"

# The stretched nets found above, and those of the moved loads, are routed again. The global
# router gives such nets stretches on M2 to M4 next to their pins, so their new guides are
# lifted to the clock layers outside the gcells of the pins.
set lifted {}
foreach net [$block getNets] {
  if {![dict exists $stretched [$net getName]]} continue
  dict set lifted [$net getName] $net
  unroute $net

  # a reconnection marks the net for the incremental global route
  set driver [net_driver $net]
  $driver disconnect
  $driver connect $net
}
puts "eco: [dict size $lifted] clock nets with stretches below $clock_bottom to reroute"

global_route -end_incremental

proc add_guide {net layer box} {
  lassign $box x0 y0 x1 y1
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $layer $rect 0
}

# The gcells of the pins are where the net has M1 guides. There each lower guide stays, and the
# clock layers are added, so the pin's stack reaches them. Elsewhere a lower guide moves to the
# clock layer of its direction.
set upper [dict create]
foreach name [list $clock_bottom $clock_top] {
  dict set upper [[$tech findLayer $name] getDirection] [$tech findLayer $name]
}
dict for {name net} $lifted {
  set guides {}
  set pins {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend guides [list [$guide getLayer] $rect]
    if {[[$guide getLayer] getRoutingLevel] == 1} {
      lappend pins $rect
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set made {}
  foreach item $guides {
    lassign $item layer rect
    set placed [list [list $layer $rect]]
    if {[$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] < $clock_level} {
      set placed [list [list [dict get $upper [$layer getDirection]] $rect]]
      lassign $rect x0 y0 x1 y1
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
          lappend placed [list $layer [list [expr {max($x0, $px0)}] [expr {max($y0, $py0)}] [expr {min($x1, $px1)}] [expr {min($y1, $py1)}]]]
        }
      }
    }
    foreach entry $placed {
      if {![dict exists $made $entry]} {
        dict set made $entry 1
        add_guide $net {*}$entry
      }
    }
  }
  foreach pin $pins {
    foreach layer [dict values $upper] {
      if {![dict exists $made [list $layer $pin]]} {
        dict set made [list $layer $pin] 1
        add_guide $net $layer $pin
      }
    }
  }
}

# detailed routing
# A pin can lose its access points next to the new cells although its own net is untouched.
# The router stops on it (DRT-1231), so that net is unrouted as well and the router runs again.
set_thread_count $::env(ECO_THREADS)
set drc_report [file join $work drt.rpt]
for {set attempt 1} {1} {incr attempt} {
  set drt_log [file join $work drt_$attempt.log]
  if {![catch {tee -file $drt_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    break
  }
  set channel [open $drt_log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin]
  close $channel
  if {!$found || $attempt == 4} {
    error "detailed routing failed: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed routing failed on $pin, which is not an instance pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "eco: [$net getName] unrouted for the access of $pin"
  unroute $net
}

# checks
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations"
if {$violations} {
  lappend failures "$violations routing violations"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets"
}
set antenna_nets [check_antennas -report_file [file join $work antenna.rpt]]
if {$antenna_nets} {
  lappend failures "$antenna_nets nets break antenna rules"
}

# filler
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Results are written to the work folder and moved to ECO_OUT only when every check passes,
# so a failed ECO never leaves a database for sign-off to pick up.
write_final_files $work $::env(ECO_DB)
read_parasitics [file join $work 6_final.spef]

# timing on the new extraction
set after [report_corners after]
puts [format "eco: %d cells added, hold slow %s -> %s, fast %s -> %s, setup slow %s -> %s" $new_cells \
  [dict get $before hold_slow] [dict get $after hold_slow] [dict get $before hold_fast] [dict get $after hold_fast] \
  [dict get $before setup_slow] [dict get $after setup_slow]]
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $after $key] < 0} {
    lappend failures "$key [dict get $after $key] ps"
  }
}
stop_on $failures
foreach name $results {
  file rename -force [file join $work $name] [file join $out $name]
}
puts "eco: PASS"
