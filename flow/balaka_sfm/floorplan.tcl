source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# box: five columns and two rows of lane slots, a channel of at most 12 um between slots and
# at every edge
#
# A lane's x origin lies on the top's M5 tracks and on the site grid (0.864 um), so its M5 pins
# line up with the top's tracks. The row pitch is a whole number of the lane's supply periods,
# so one set of M8 straps falls on the supply groups of both rows. Every slot pitch is rounded
# down, which keeps every channel within 12 um.
set lane [[ord::get_db] findMaster $::setup(lane)]
set slot_width [$lane getWidth]
set slot_height [$lane getHeight]
set channel [expr {round($::setup(channel) * $units)}]
set align_x [expr {round(0.864 * $units)}]
set align_y [[[ord::get_db_tech] findLayer M6] getPitch]
set supply_period [expr {round($::setup(supply_period) * $units)}]
set first_x [expr {$channel / $align_x * $align_x}]
set first_y [expr {$channel / $align_y * $align_y}]
set pitch_x [expr {($slot_width + $channel) / $align_x * $align_x}]
set pitch_y [expr {($slot_height + $channel) / $supply_period * $supply_period}]
set width [expr {2 * $first_x + ($::setup(columns) - 1) * $pitch_x + $slot_width}]
set width [expr {($width + $site_width - 1) / $site_width * $site_width}]
set height [expr {2 * $first_y + $pitch_y + $slot_height}]
set height [expr {$height / (2 * $row_height) * 2 * $row_height}]

set channels [dict create \
  west $first_x \
  between [expr {$pitch_x - $slot_width}] \
  east [expr {$width - $first_x - ($::setup(columns) - 1) * $pitch_x - $slot_width}] \
  south $first_y \
  middle [expr {$pitch_y - $slot_height}] \
  north [expr {$height - $first_y - $pitch_y - $slot_height}]]
puts [format "floorplan: box %s x %s um, %.4f to 1" [microns $width] [microns $height] [expr {double($width) / $height}]]
dict for {name value} $channels {
  puts "floorplan: $name channel [microns $value] um"
  if {$value > $channel || $value <= 0} {
    error "floorplan: the $name channel is [microns $value] um"
  }
}

set margin [expr {round($::setup(margin) * $units)}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 [microns $width] [microns $height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$width - $margin}]] [microns [expr {$height - $margin}]]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]

# lanes, all unflipped with their pins facing south
dict for {name slot} $::setup(slots) {
  lassign $slot column row_index
  set x [expr {$first_x + $column * $pitch_x}]
  set y [expr {$first_y + $row_index * $pitch_y}]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0
}

# packet buffer: the north-east corner, 40% of the width by 50% of the height, on the site and
# row grid, no part of this block
set corner_x [expr {round(0.6 * $width / $site_width) * $site_width}]
set corner_y [expr {round(0.5 * $height / $row_height) * $row_height}]
set west_slot [expr {[lindex $::setup(buffer_columns) 0] - 1}]
set leg_east [expr {$first_x + $west_slot * $pitch_x + $slot_width}]
set row_top [expr {$first_y + $slot_height}]
if {$corner_x <= $leg_east || $corner_x >= $leg_east + [dict get $channels between]
  || $corner_y <= $row_top || $corner_y >= $row_top + [dict get $channels middle]} {
  error "floorplan: the packet buffer's corner ([microns $corner_x], [microns $corner_y]) is not in the channels"
}
puts "floorplan: packet buffer from ([microns $corner_x], [microns $corner_y]) um"
odb::dbBlockage_create $block $corner_x $corner_y $width $height

# The routing blockage starts half a row higher, so the rail on the corner's row edge stays
# for the row below it.
set rail_clearance [expr {$row_height / 2}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $corner_x [expr {$corner_y + $rail_clearance}] $width $height
}

# rows stop at the packet buffer, because taps and fillers take no notice of the blockage
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $corner_y || [$box xMax] <= $corner_x} continue
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] x y
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL [expr {($corner_x - $x) / $site_width}] $site_width
}

# pins
#
# Records stand on the south edge under their lane's column, in port order from west to east,
# so two ports that share a column split it. Each lane's four scan chains run straight to top
# pins, and 471 ps do not reach the west edge from lane 7, so they stand with its records.
# Verdicts leave by the west edge near the channel that their lane faces, and the clock and
# core reset enter at the middle channel. The south row's verdicts spread over the west edge up to
# 45 um below the middle channel, since with 60 um their buffers and wires overflowed the
# south-west corner (top-x3).
set column_ports {}
for {set port 0} {$port < 8} {incr port} {
  dict lappend column_ports [lindex [dict get $::setup(slots) u_lane$port] 0] $port
}
dict for {column ports} $column_ports {
  set x0 [expr {$first_x + $column * $pitch_x}]
  set share [expr {$slot_width / [llength $ports]}]
  foreach port $ports {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match "rec${port}_*" $name]
        || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain / 4 == $port)} {
        lappend names $name
      }
    }
    set_io_pin_constraint -region "bottom:[microns $x0]-[microns [expr {$x0 + $share}]]" -pin_names $names
    incr x0 $share
  }
}

set west_groups [dict create south {} north {} clock {} register {} test {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match rec* $name]
    || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain < 32)} continue
  if {[regexp {^vrd(\d)_} $name -> port]} {
    set group [expr {[lindex [dict get $::setup(slots) u_lane$port] 1] ? "north" : "south"}]
  } elseif {$name in {clk rst_n}} {
    set group clock
  } elseif {[string match csr* $name] || [string match reg_* $name]} {
    set group register
  } else {
    set group test
  }
  dict lappend west_groups $group $name
}
set row_bottom [expr {$first_y + $pitch_y}]
set spans [dict create \
  south [list [$core yMin] [expr {$row_top - 45 * $units}]] \
  north [list [expr {$row_top - 40 * $units}] $row_top] \
  clock [list $row_top $row_bottom] \
  register [list $row_bottom [expr {$row_bottom + 40 * $units}]] \
  test [list [expr {$row_bottom + 50 * $units}] [$core yMax]]]
# Within the verdict groups each port takes a span of its own, in proportion to its pins, from the
# south up in the order of verdict_order. The pins are placed before any cell, so without spans
# each port's pins spread over the whole group, and its buffer with them: after five extra
# iterations of top-x5's global route 8,349 of the vertical overflow lay in the west channel
# beside the south row, most of it on the verdict buffers' own nets and their port nets.
dict for {group names} $west_groups {
  lassign [dict get $spans $group] y0 y1
  if {[dict exists $::setup(verdict_order) $group]} {
    set y $y0
    foreach port [dict get $::setup(verdict_order) $group] {
      set port_names [lsearch -all -inline -glob $names "vrd${port}_*"]
      set share [expr {($y1 - $y0) * [llength $port_names] / [llength $names]}]
      set_io_pin_constraint -region "left:[microns $y]-[microns [expr {$y + $share}]]" -pin_names $port_names
      puts "floorplan: [llength $port_names] verdict pins of port $port at y [microns $y] to [microns [expr {$y + $share}]] um"
      set y [expr {$y + $share}]
    }
  } else {
    set_io_pin_constraint -region "left:[microns $y0]-[microns $y1]" -pin_names $names
  }
}
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
