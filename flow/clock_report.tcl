proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "clock report: $name names $path, which can't be read"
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

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set corner [need CLOCK_CORNER]
if {$corner ni {slow fast}} {
  error "clock report: CLOCK_CORNER is $corner, not slow or fast"
}
set netlist [need_file CLOCK_NETLIST]
set spef [need_file CLOCK_SPEF]
set block [expr {[info exists ::env(CLOCK_BLOCK)] ? $::env(CLOCK_BLOCK) : ""}]
if {$block ne ""} {
  set block_netlist [need_file CLOCK_BLOCK_NETLIST]
  set block_spef [need_file CLOCK_BLOCK_SPEF]
}
set sdc [need_file CLOCK_SDC]
set design [need CLOCK_DESIGN]
set skew_limit [need CLOCK_SKEW_LIMIT]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 600}]
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]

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
      error "clock report: expected one $group $flavor $tag library in $library_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
# regular-Vt buffers and inverters come only from the Vt swap stage
set found [glob -nocomplain $library_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
if {[llength $found] != 1} {
  error "clock report: expected one INVBUF RVT $tag library in $library_dir, found [llength $found]"
}
read_liberty [lindex $found 0]
read_liberty $library_dir/fakeregfile_128x64.lib

# design
#
# A top is timed flat, with each copy of the hardened block read from the block's own netlist
# and parasitics. A netlist written from a database keeps the tap cells, which have no view and
# no pins. Any other black box, and any port that the block's netlist lacks, stops the run.
read_verilog $netlist
if {$block ne ""} {
  read_verilog $block_netlist
}
set linked [captured {
  link_design $design
}]
foreach line [split $linked \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning 198: .* Creating black box for (\S+)\.$} $line -> name]} {
    set pins [[sta::find_instance $name] pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {!$connected} {
      continue
    }
  }
  puts $line
  error "clock report: $design does not link cleanly"
}
if {![llength [get_cells -quiet clkbuf*]]} {
  error "clock report: $design has no clock tree"
}
set copies {}
if {$block ne ""} {
  set copies [lsort -dictionary [lmap copy [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $copy}]]
  if {![llength $copies]} {
    error "clock report: $design has no instance of $block"
  }
}

# parasitics, the top's first because each copy's file joins its port nets to the top's nets
read_spef $spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# constraints
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# every driver with a load must be annotated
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
  error "clock report: [llength $missing] loaded nets are unannotated"
}

# sinks
#
# The walk follows the clock through wires, buffers, inverters and clock gates. A pin where it
# stops and that clocks a register or times a check is a sink, so the write clock of a macro
# counts. A clock gate's input is listed apart, because it passes the clock on.
proc clock_sinks {clock} {
  set sinks {}
  set gates {}
  set seen {}
  set queue [$clock sources]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set passes 0
    set active ""
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set next [$edge to_pin]
        if {$role in {wire combinational} && [sta::is_clock $next]} {
          set passes 1
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        } elseif {$active eq "" && $role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
          set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
      }
      $edges finish
    }
    if {$active eq ""} {
      continue
    }
    if {$passes} {
      lappend gates $pin $active
    } else {
      lappend sinks $pin $active
    }
  }
  list $sinks $gates
}

# Each latency is midway between the early and late arrival, so the 5% derates widen neither
# the skew nor the insertion.
proc latencies {pins clock_name} {
  set rows {}
  foreach {pin edge} $pins {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq $clock_name} {
        lappend early $time
      }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock_name} {
        lappend late $time
      }
    }
    if {![llength $early] || ![llength $late]} {
      error "clock report: no arrival of $clock_name at [get_full_name $pin]"
    }
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    lappend rows [list [ps [expr {($early + $late) / 2}]] [get_full_name $pin] [ps $early] [ps $late]]
  }
  lsort -real -index 0 $rows
}

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "clock report: $sdc defines no clock $clock_name"
}

# arrivals are found on demand
sta::worst_slack_cmd max
lassign [clock_sinks $clock] sink_pins gate_pins
set sinks [latencies $sink_pins $clock_name]
set gates [latencies $gate_pins $clock_name]
if {![llength $sinks]} {
  error "clock report: $clock_name reaches no register or macro clock pin"
}
set reached {}
foreach sink $sinks {
  dict set reached [lindex $sink 1] 1
}

# a register that the timer clocks but the walk missed, or one with no clock, would bias the figures
set stray 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap other [get_property $pin clocks] {get_name $other}]
  if {![llength $clocks] || ($clock_name in $clocks && ![dict exists $reached [get_full_name $pin]])} {
    incr stray
  }
}
if {$stray} {
  error "clock report: $stray register clock pins are unclocked or not reached through the tree"
}

# registers on port paths
set port_pins {}
set inputs_timed [all_inputs -no_clocks]
set ends [find_timing_paths -from $inputs_timed -path_delay max -group_path_count [llength $sinks] -endpoint_path_count 1]
foreach end $ends {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_pins [get_full_name $pin] 1
}
set port_sinks {}
foreach sink $sinks {
  if {[dict exists $port_pins [lindex $sink 1]]} {
    lappend port_sinks $sink
  }
}

proc spread {rows} {
  set latencies [lmap row $rows {lindex $row 0}]
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  list [llength $latencies] $least $mean $most [expr {$most - $least}]
}

# report
set macro_sinks [llength [lsearch -all -regexp [lmap sink $sinks {lindex $sink 1}] {/u_macro/[rw]clk$}]]
puts ""
puts "clock $clock_name of $design at the $corner corner ($tag), propagated, [file tail $spef]"
if {[llength $copies]} {
  puts "flat, with [llength $copies] copies of $block from [file tail $block_netlist] and [file tail $block_spef]"
}
puts "[llength $sinks] sinks, $macro_sinks of them macro clock pins"
puts "fakeregfile_128x64 has a typical view only"
puts ""
puts [format "%-20s %6s %8s %8s %8s %8s" "sinks (ps)" count min mean max skew]
lassign [spread $sinks] count least mean most skew
puts [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" "all" $count $least $mean $most $skew]
if {[llength $port_sinks]} {
  puts [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" "port registers" {*}[spread $port_sinks]]
} else {
  puts [format "%-20s %6d" "port registers" 0]
}
set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
puts [format "%-20s %6s %8.1f %8s %8.1f %8.1f" "all, derated" "" $earliest "" $latest [expr {$latest - $earliest}]]
if {[llength $gates]} {
  puts [format "%-20s %6d %8.1f %8.1f %8.1f" "clock gate inputs" {*}[lrange [spread $gates] 0 3]]
}
puts ""
puts "earliest sinks"
foreach sink [lrange $sinks 0 4] {
  puts [format "  %8.1f  %s" {*}[lrange $sink 0 1]]
}
puts "latest sinks"
foreach sink [lrange $sinks end-4 end] {
  puts [format "  %8.1f  %s" {*}[lrange $sink 0 1]]
}
puts ""

set failures {}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps is over %s ps" $skew $skew_limit]
}
if {$most > $insertion_limit} {
  lappend failures [format "insertion %.1f ps is over %s ps" $most $insertion_limit]
}
if {[llength $failures]} {
  puts "clock report FAIL: [join $failures {, }]"
  exit 2
}
puts [format "clock report PASS: skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" $skew $skew_limit $most $insertion_limit]
