source [file join [file dirname [file normalize [info script]]] .. lib timing.tcl]
read_db $::env(REPORT_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_libraries SS
read_liberty [file join $::env(PROJECT_DIR) build flow lane_abstract sfm_lane_slow.lib]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(SFM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer [lindex $::clock_layers($::setup(level)) 0]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# interface of a path end: a top port group, a lane pin group, or the unit of a register
proc interface {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^(rec|vrd)\d_} $name -> group]} {
    return $group
  }
  if {[regexp {^(csr|scan|reg_|test|clk|rst)} $name -> group]} {
    return $group
  }
  if {[regexp {^u_lane\d/([a-z]+(_req|_rsp)?)} $name -> group]} {
    return "lane $group"
  }
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return [regsub {\[\d+\]} $unit {[*]}]
  }
  return $name
}

puts "ten worst endpoints (slack, start interface -> end interface, endpoint)"
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set key "[interface [get_property $path startpoint]] -> [interface [get_property $path endpoint]]"
  puts [format "%8.1f  %-44s %s" [get_property $path slack] $key [get_full_name [get_property $path endpoint]]]
}

puts "failing endpoints by interface: count, worst slack"
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[interface [get_property $path startpoint]] -> [interface [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_property $path endpoint]]
  }
  lassign [dict get $groups $key] count worst endpoint
  if {$slack < $worst} {
    set worst $slack
    set endpoint [get_property $path endpoint]
  }
  dict set groups $key [list [incr count] $worst $endpoint]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
set rows [lsort -real -index 2 $rows]
foreach row $rows {
  puts [format "%6d %8.1f  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}

# the worst path of each failing interface
foreach row $rows {
  report_checks -path_delay max -to [lindex $row 3] -fields {fanout cap slew} -digits 1
}

# utilization of the channels: cells over the row area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "channels: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / $units / $units}] [expr {$row_area / $units / $units}] [expr {100 * $cell_area / $row_area}]]

# where each unit stands: its cells' centroid and bounding box in um
set units_seen {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^([^/]+)/} $name -> unit] || [string match u_lane* $unit]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $units_seen $unit]} {
    dict set units_seen $unit [list 0 0.0 0.0 $x $y $x $y]
  }
  lassign [dict get $units_seen $unit] count sum_x sum_y x0 y0 x1 y1
  dict set units_seen $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
    [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
puts "unit                   cells  centroid (um)    bounding box (um)"
foreach unit [lsort -dictionary [dict keys $units_seen]] {
  lassign [dict get $units_seen $unit] count sum_x sum_y x0 y0 x1 y1
  puts [format "%-22s %5d  %6.1f %6.1f   %6.1f %6.1f  %6.1f %6.1f" $unit $count \
    [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}] \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

# layout picture with the nets hidden, fine enough to show the cells in the channels
if {[info exists ::env(REPORT_IMAGE)]} {
  save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(REPORT_IMAGE)
}
