proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "flat timing: $name names $path, which can't be read"
  }
  return $path
}

# the output of a script, which with_output_to_variable would lose with the script's errors
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $result
  }
  return $text
}

set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
if {$estimate} {
  puts "ESTIMATE: top wires not extracted"
}
set corner [need FLAT_CORNER]
if {$corner ni {slow fast}} {
  error "flat timing: FLAT_CORNER is $corner, not slow or fast"
}
set top_netlist [need_file FLAT_TOP_NETLIST]
if {$estimate && (![info exists ::env(FLAT_TOP_SPEF)] || $::env(FLAT_TOP_SPEF) eq "")} {
  set top_spef ""
} else {
  set top_spef [need_file FLAT_TOP_SPEF]
}
set block_netlist [need_file FLAT_BLOCK_NETLIST]
set block_spef [need_file FLAT_BLOCK_SPEF]
set sdc [need_file FLAT_SDC]
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "balaka_sfm"}]
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : "sfm_lane"}]

# libraries
#
# The kit's lists for LVT and SLVT at SS (slow) or FF (fast). The macro has a typical view
# only, so that view is read at both corners and the SDC derates it.
set tag [dict get {slow SS fast FF} $corner]
set library_dir [need PLATFORM_DIR]/lib/NLDM
suppress_msg 1212
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "flat timing: expected one $group $flavor $tag library in $library_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
# regular-Vt buffers and inverters come only from the Vt swap stage
set found [glob -nocomplain $library_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
if {[llength $found] != 1} {
  error "flat timing: expected one INVBUF RVT $tag library in $library_dir, found [llength $found]"
}
read_liberty [lindex $found 0]
read_liberty $library_dir/fakeregfile_128x64.lib

# netlists
#
# A netlist written from a database keeps the tap cells, which have no view and no pins. Any
# other black box, and any port that the block's netlist lacks, stops the run.
read_verilog $top_netlist
read_verilog $block_netlist
set linked [captured {
  link_design $design
}]
set physical {}
foreach line [split $linked \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning 198: .* module (\S+) not found\. Creating black box for (\S+)\.$} $line -> module name]} {
    set instance [sta::find_instance $name]
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {!$connected} {
      lappend physical $module
      continue
    }
  }
  puts $line
  error "flat timing: $design does not link cleanly with $block"
}
set copies [lsort -dictionary [lmap copy [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $copy}]]
if {![llength $copies]} {
  error "flat timing: $design has no instance of $block"
}
puts "$design with [llength $copies] copies of $block ([join $copies {, }])"
if {[llength $physical]} {
  puts "left out, having no pins: [join $physical {, }]"
}

set top_tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {!$top_tree && !$estimate} {
  error "flat timing: the top netlist has no clock tree"
}

# parasitics
#
# The top's file goes first. Each copy's file then joins its port nets to the top's nets,
# and reading the top's file later would drop those parts again.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# constraints
#
# An unrouted top has no tree, so its estimate keeps every clock ideal, the copies' trees
# included. That stands for a top tree balanced to the copies' mean insertion.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built $top_tree
source $sdc
if {$top_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "ESTIMATE: clocks ideal, the top has no clock tree"
}

# every driver with a load must be annotated
if {$top_spef eq ""} {
  puts "ESTIMATE: no parasitics for the top's nets"
} else {
  set annotation [captured {
    report_parasitic_annotation -report_unannotated
  }]
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$section eq "partial" || $pin eq "NULL"} {
      lappend missing $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        lappend missing $name
        break
      }
    }
    $connected finish
  }
  if {[llength $missing]} {
    puts "unannotated drivers with loads: [llength $missing]"
    foreach name [lrange $missing 0 19] {
      puts "  $name"
    }
    error "flat timing: [llength $missing] loaded nets are unannotated"
  }
}

# summary
puts ""
puts "flat timing of $design at the $corner corner ($tag)"
puts "top [file tail $top_netlist] [expr {$top_spef eq "" ? "without parasitics" : [file tail $top_spef]}], $block [file tail $block_netlist] [file tail $block_spef]"
puts "fakeregfile_128x64 has a typical view only"
puts ""
puts [format "%-6s %12s %12s %10s" check "worst (ps)" "tns (ps)" violators]
set negative {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  puts [format "%-6s %12.1f %12.1f %10d" $check $worst [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  if {$worst < 0} {
    lappend negative $check
  }
}

# the ten worst paths of the corner's own check
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
proc by_slack {first second} {
  expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}
}
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command by_slack $ends] 0 9]
puts ""
puts "worst $check paths"
puts [format "%10s  %-50s %s" "slack (ps)" startpoint endpoint]
foreach end $ends {
  puts [format "%10.1f  %-50s %s" [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
}

# their full reports, before the next search frees them
set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0
sta::report_path_ends $ends

# the worst paths into and out of each copy
puts ""
puts "worst $check paths across the boundary of each copy"
puts [format "%-8s %-4s %10s  %-50s %s" copy way "slack (ps)" startpoint endpoint]
foreach copy $copies {
  foreach {way direction} {in input out output} {
    set pins [get_pins -filter "direction == $direction" $copy/*]
    set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts [format "%-8s %-4s %10s" $copy $way none]
      continue
    }
    set end [lindex [lsort -command by_slack $found] 0]
    puts [format "%-8s %-4s %10.1f  %-50s %s" $copy $way [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

puts ""
if {[llength $negative]} {
  puts "flat timing FAIL: negative [join $negative { and }] slack[expr {$estimate ? " (ESTIMATE)" : ""}]"
  exit 2
}
if {$estimate} {
  puts "ESTIMATE: top wires not extracted, so this run signs nothing off"
  exit 3
}
puts "flat timing PASS"
