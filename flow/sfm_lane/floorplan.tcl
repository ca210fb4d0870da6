source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# core size
#
# Cells count as they will stand after the scan swap (DFFHQNx<n> as SDFHx<n>) and with their
# padding, so the utilization is that of the placed netlist before repair.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set width [$master getWidth]
  if {[is_padded $master]} {
    incr width [expr {2 * $::padding_sites * $site_width}]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $units / $units}]
set macro_area [expr {$macro_area / $units / $units}]
set core_area [expr {($cell_area + $macro_area) / $::setup(utilization)}]

# Width in steps of 0.432 um (site and M5 pitch), height in steps of two rows.
set width_step [expr {8 * $site_width}]
set height_step [expr {2 * $row_height}]
set core_width [expr {int(ceil(sqrt($core_area / $::setup(aspect)) * $units / $width_step)) * $width_step}]
set core_height [expr {int(ceil($core_area * $units * $units / $core_width / $height_step)) * $height_step}]
set margin [expr {round($::setup(margin) * $units)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 with scan and padding, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area [expr {double($core_width) / $units}] [expr {double($core_height) / $units}] \
  [expr {100.0 * ($cell_area + $macro_area) * $units * $units / $core_width / $core_height}]]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $::env(MAKE_TRACKS)

# macros
#
# The four rows of the bank stand in one line along the north edge of the core. They face each
# other in pairs across a channel (pins on the left edge: MY turns them to the right), so the
# registers that drive each pair and the forwarding logic sit in that channel and below it.
set named {}
foreach inst $macros {
  lappend named [list [$inst getName] $inst]
}
set macros [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
if {[llength $macros] != 4} {
  error "floorplan: expected four $::setup(macro), found [llength $macros]"
}
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set channel [expr {round($::setup(macro_channel) * $units)}]
set back_gap [expr {2 * round($::env(MACRO_ROWS_HALO_X) * $units)}]
set group_width [expr {4 * $macro_width + 2 * $channel + $back_gap}]
set core [$block getCoreArea]
set x [expr {(([$core xMin] + [$core xMax] - $group_width) / 2) / $site_width * $site_width}]
# place_macro puts the macro's M4 pins on tracks, so y is rounded down to the M4 pitch to
# keep the group inside the core
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y [expr {([$core yMax] - $macro_height) / $m4_pitch * $m4_pitch}]
foreach inst $macros orientation {MY R0 MY R0} gap [list $channel $back_gap $channel 0] {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
  incr x [expr {$macro_width + $gap}]
}

# pins
#
# Every pin is on the south edge, in groups by interface from west to east in the order of
# pin_order. Each group gets a share of the edge in proportion to its pins.
set groups {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict lappend groups [pin_group [$bterm getName]] [$bterm getName]
}
set pin_count 0
foreach group $::setup(pin_order) {
  incr pin_count [llength [dict get $groups $group]]
}
set edge_start [expr {[$core xMin] + 2 * $units}]
set edge_length [expr {[$core xMax] - [$core xMin] - 4 * $units}]
set x $edge_start
foreach group $::setup(pin_order) {
  set names [lsort -dictionary [dict get $groups $group]]
  set share [expr {$edge_length * [llength $names] / $pin_count}]
  set_io_pin_constraint -region "bottom:[microns $x]-[microns [expr {$x + $share}]]" -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts "floorplan: [llength $names] $group pins at x [microns $x] to [microns [expr {$x + $share}]] um"
  set x [expr {$x + $share}]
}

# east edge, from the south end up, with a quarter of slack over every second M4 track
set y [expr {[$core yMin] + 2 * $units}]
set east_pitch [expr {2 * [[[ord::get_db_tech] findLayer $::setup(east_pin_layer)] getPitch]}]
foreach group $::setup(east_pin_order) {
  set names [lsort -dictionary [dict get $groups $group]]
  set share [expr {[llength $names] * $east_pitch * 5 / 4}]
  set_io_pin_constraint -region "right:[microns $y]-[microns [expr {$y + $share}]]" -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts "floorplan: [llength $names] $group pins at y [microns $y] to [microns [expr {$y + $share}]] um on the east edge"
  set y [expr {$y + $share}]
}
place_pins -hor_layers $::setup(east_pin_layer) -ver_layers $::setup(pin_layers) -min_distance $::setup(pin_spacing) -min_distance_in_tracks
