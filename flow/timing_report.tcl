source [file join [file dirname [file normalize [info script]]] lib timing.tcl]
read_db $::env(TIMING_DB)
read_libraries SS

# with the tree built, port budgets count from the registers' mean clock arrival
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# failing endpoints by the hierarchy of their start and end registers
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[join [lrange [split $start /] 0 end-2] /] -> [join [lrange [split $end /] 0 end-2] /]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 $start $end]
  }
  lassign [dict get $groups $key] count worst first_start first_end
  set slack [get_property $path slack]
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $first_start $first_end]
}
puts "failing endpoints by unit (start -> end): count, worst slack"
set rows {}
foreach {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst start end
  puts [format "%6d %8.1f  %s\n                 e.g. %s -> %s" $count $worst $key $start $end]
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
