source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]

# box: five columns and two rows of lane slots, with a channel of at most 12 um between slots
# and at every edge
#
# Each lane origin lies on the top's own M4 to M7 track grids (0.864 um in x, 0.192 um in y),
# so the lane's M6 supply groups, its reserved M6 tracks and its M5 pins line up with the top's
# tracks. The slot pitch is rounded down to those grids, which keeps every channel within 12 um.
set lane [[ord::get_db] findMaster $::setup(lane)]
set slot_width [$lane getWidth]
set slot_height [$lane getHeight]
set channel [expr {round($::setup(channel) * $units)}]
set margin [expr {round($::setup(margin) * $units)}]
set align_x [expr {round(0.864 * $units)}]
set align_y [expr {round(0.192 * $units)}]
set first_x [expr {$channel / $align_x * $align_x}]
set first_y [expr {$channel / $align_y * $align_y}]
set pitch_x [expr {($slot_width + $channel) / $align_x * $align_x}]
set pitch_y [expr {($slot_height + $channel) / $align_y * $align_y}]
set width [expr {$first_x + ($::setup(columns) - 1) * $pitch_x + $slot_width + $first_x}]
set height [expr {$first_y + $pitch_y + $slot_height + $first_y}]
set width [expr {($width + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
set height [expr {($height + 2 * [$site getHeight] - 1) / (2 * [$site getHeight]) * 2 * [$site getHeight]}]
puts [format "floorplan: box %.2f x %.2f um, %.3f to 1, channels %.3f and %.3f um" \
  [expr {double($width) / $units}] [expr {double($height) / $units}] [expr {double($width) / $height}] \
  [expr {double($pitch_x - $slot_width) / $units}] [expr {double($pitch_y - $slot_height) / $units}]]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site [$site getName] -die_area [list 0 0 [microns $width] [microns $height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$width - $margin}]] [microns [expr {$height - $margin}]]]
source $::env(MAKE_TRACKS)

# lanes, all unflipped with their pins facing south
dict for {name slot} $::setup(slots) {
  lassign $slot column row_index
  set x [expr {$first_x + $column * $pitch_x}]
  set y [expr {$first_y + $row_index * $pitch_y}]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0
}

# the packet buffer's corner is no part of this block
set corner_x [expr {$first_x + [lindex $::setup(buffer_columns) 0] * $pitch_x - $channel / 2}]
set corner_y [expr {$first_y + $slot_height + $channel / 2}]
set blockage [odb::dbBlockage_create $block $corner_x $corner_y $width $height]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $corner_x $corner_y $width $height
}

# pins: records on the south edge in port order under their lanes, the rest on the west edge
for {set port 0} {$port < 8} {incr port} {
  set lane_x [[[$block findInst u_lane$port] getBBox] xMin]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match "rec${port}_*" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set_io_pin_constraint -region "bottom:[microns $lane_x]-[microns [expr {$lane_x + $slot_width}]]" -pin_names $names
}
set west {}
foreach bterm [$block getBTerms] {
  if {![string match rec* [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -region "left:*" -pin_names $west
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
