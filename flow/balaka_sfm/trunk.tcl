proc to_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# gaps between the lanes' columns and between their rows, as {low high} in microns
proc lane_gaps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::setup(lane)} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
    lappend rows [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
  }
  foreach axis {x y} spans [list $columns $rows] high [list [to_microns [$die xMax]] [to_microns [$die yMax]]] {
    set edge 0.0
    set gaps {}
    foreach span [lsort -unique -real -index 0 $spans] {
      lappend gaps [list $edge [lindex $span 0]]
      set edge [lindex $span 1]
    }
    lappend gaps [list $edge $high]
    set ::gaps($axis) $gaps
  }
}

proc gap_index {axis value} {
  set index 0
  foreach gap $::gaps($axis) {
    lassign $gap low high
    if {$value >= $low - 0.5 && $value <= $high + 0.5} {
      return $index
    }
    incr index
  }
  return -1
}

proc gap_centre {axis index} {
  lassign [lindex $::gaps($axis) $index] low high
  expr {($low + $high) / 2.0}
}

# centre line of a row gap at one x, below a blockage that narrows the gap there
proc row_centre {row x} {
  lassign [lindex $::gaps(y) $row] low high
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set bottom [to_microns [$box yMin]]
    if {[to_dbu $x] > [$box xMin] && [to_dbu $x] < [$box xMax] && $bottom > $low && $bottom < $high} {
      set high $bottom
    }
  }
  expr {($low + $high) / 2.0}
}

proc inside_blockage {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[to_dbu $x] > [$box xMin] && [to_dbu $x] < [$box xMax] && [to_dbu $y] > [$box yMin] && [to_dbu $y] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A sink in a row gap belongs to the stretch of that gap under one lane column, and any other
# sink to the stretch of its column gap beside one lane row.
proc clock_region {x y} {
  set row [gap_index y $y]
  if {$row >= 0} {
    set column 0
    foreach gap [lrange $::gaps(x) 1 end-1] {
      if {$x > ([lindex $gap 0] + [lindex $gap 1]) / 2.0} {
        incr column
      }
    }
    return h${row}_$column
  }
  set row 0
  foreach gap [lrange $::gaps(y) 1 end] {
    if {$y > [lindex $gap 0]} {
      incr row
    }
  }
  return v[gap_index x $x]_$row
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [to_microns $x] [to_microns $y]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc place_clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  return $net
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# the sink nearest the centre of a group, which keeps the cell in a channel
proc place_at_centre {inst sinks} {
  set points [lmap sink $sinks {pin_position $sink}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best {}
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$point]
    }
  }
  $inst setLocation [to_dbu [lindex $best 1]] [to_dbu [lindex $best 2]]
  $inst setPlacementStatus PLACED
}

# A gate whose registers lie in more than one region keeps the largest group and gets a clone
# for each other one, so that no gated tree leaves its channel. The tree builder would put the
# root of a wider tree at its centre, which is often inside a lane.
proc clone_clock_gates {clock_net} {
  set block [ord::get_db_block]
  set clones 0
  foreach iterm [net_sinks $clock_net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
      continue
    }
    set groups [dict create]
    foreach sink [net_sinks [[$gate findITerm GCLK] getNet]] {
      dict lappend groups [clock_region {*}[pin_position $sink]] $sink
    }
    set sizes {}
    dict for {region sinks} $groups {
      lappend sizes [list $region [llength $sinks]]
    }
    set sizes [lsort -decreasing -integer -index 1 $sizes]
    place_at_centre $gate [dict get $groups [lindex $sizes 0 0]]
    foreach size [lrange $sizes 1 end] {
      set region [lindex $size 0]
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      move_sinks [dict get $groups $region] [new_clock_net [$clone getName]_clock [$clone findITerm GCLK]]
      place_at_centre $clone [dict get $groups $region]
      incr clones
    }
  }
  puts "clock: $clones clock gate clones"
}

# Every region gets a tap for its registers and one for its clock gates, on the channel's centre
# line. The gated trees are deeper, so the trunk pads each tap on its own.
proc build_regions {clock_net tap_master} {
  set groups [dict create]
  foreach iterm [net_sinks $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::setup(lane)} {
      continue
    }
    set region [clock_region {*}[pin_position $iterm]]
    dict lappend groups [expr {[is_clock_gate $inst] ? "${region}_gates" : $region}] $iterm
  }
  dict for {group sinks} $groups {
    set points [lmap sink $sinks {pin_position $sink}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    scan $group {%[hv]%d_} kind gap
    if {$kind eq "h"} {
      set y [row_centre $gap $x]
    } else {
      set x [gap_centre x $gap]
    }
    set tap [place_clock_cell $tap_master clock_tap_$group $x $y]
    [$tap findITerm A] connect $clock_net
    move_sinks $sinks [new_clock_net clock_region_$group [$tap findITerm Y]]
    puts [format "clock: region %s, %d sinks, tap at %.1f %.1f" $group [llength $sinks] $x $y]
  }
}

# Roots for the tree builder are the taps' nets, the ports of the other clocks and every gated
# net below them, which the tree builder does not look for once it is given roots.
proc tree_roots {port} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend roots [[$inst findITerm Y] getNet]
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] ne $port} {
        lappend roots [[$block findBTerm [get_full_name $source]] getNet]
      }
    }
  }
  # A net of one or two sinks needs no tree, and the tree builder kept only one of two clock gates
  # whose clock pins it read at one point (the tap of lane 5's verdict gates in the middle channel,
  # top-x9), so such a net is driven as it stands.
  set names {}
  while {[llength $roots]} {
    set roots [lassign $roots net]
    if {[llength [net_sinks $net]] > 2} {
      lappend names [$net getName]
    }
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend roots [[$inst findITerm GCLK] getNet]
      }
    }
  }
  join [lsort -unique $names] " "
}

proc disconnect_lanes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::setup(lane)} {
      [$inst findITerm clk] disconnect
    }
  }
}

# everything between the clock port and the taps, as the tree builder's repair left it
proc clear_trunk {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set removed 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {![string match clock_tap_* [$inst getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
        error "clock: [$inst getName] stands between $port and the taps"
      }
    }
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match clock_tap_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "clock: $removed buffers removed between $port and the taps"
}

# Each lane's clock buffer stands where the trunk turns into the row gap of the lane's clock
# pin, at the column gap west of the lane.
proc lane_buffers {master} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::setup(lane)} {
      continue
    }
    set pin [$inst findITerm clk]
    set x [gap_centre x [gap_index x [to_microns [[$inst getBBox] xMin]]]]
    set y [row_centre [gap_index y [lindex [pin_position $pin] 1]] $x]
    set buffer [place_clock_cell $master clock_lane_[$inst getName] $x $y]
    new_clock_net [$buffer getName]_clock [$buffer findITerm Y]
    $pin connect [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  return $buffers
}

# The trunk runs east along the middle row gap with a buffer at each column gap, up to the
# column of the last lane. A branch buffer beside each trunk buffer drives the feeds near it and
# a rib to the south and the north row gap, where one more buffer drives the feeds there.
proc trunk_nodes {trunk_master branch_master last} {
  set nodes [dict create]
  set middle [row_centre 1 0.0]
  set parent port
  set distance 0.0
  set previous 0.0
  for {set column 0} {$column < [llength $::gaps(x)]} {incr column} {
    set x [gap_centre x $column]
    set y [row_centre 1 $x]
    set distance [expr {$distance + $x - $previous}]
    set previous $x
    set name clock_trunk_$column
    if {$column == $last + 1} {
      set parent ${parent}_branch
    }
    dict set nodes $name [list x $x y $y parent $parent distance $distance master $trunk_master trunk [expr {$column <= $last}]]
    dict set nodes ${name}_branch [list x $x y $y parent $name distance $distance master $branch_master trunk 0]
    set parent $name
    foreach side {south north} end [list [gap_centre y 0] [gap_centre y end]] {
      if {[inside_blockage $x [expr {($middle + $end) / 2.0}]]} {
        continue
      }
      dict set nodes ${name}_$side [list x $x y $end parent ${name}_branch distance [expr {$distance + abs($end - $y)}] master $trunk_master trunk 0]
    }
  }
  return $nodes
}

# the node with the shortest path from the port to a pin, where the unbuffered last stretch
# counts twice
proc nearest_node {nodes x y} {
  set best {}
  dict for {name node} $nodes {
    set length [expr {[dict get $node distance] + 2.0 * (abs([dict get $node x] - $x) + abs([dict get $node y] - $y))}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $name]
    }
  }
  lindex $best 1
}

# Feeds are the input pins of the taps and the lane buffers. Only the lane farthest from the
# port, which sets the target of every other feed, hangs on the trunk itself.
proc build_trunk {port trunk_master branch_master feeds} {
  set block [ord::get_db_block]
  set origin [[$block findBTerm $port] getBBox]
  set port_y [to_microns [expr {([$origin yMin] + [$origin yMax]) / 2}]]
  set farthest {}
  foreach feed $feeds {
    if {[string match clock_lane_* [[$feed getInst] getName]]} {
      lassign [pin_position [lindex [net_sinks [[[$feed getInst] findITerm Y] getNet]] 0]] x y
      set length [expr {$x + abs($y - $port_y)}]
      if {$farthest eq "" || $length > [lindex $farthest 0]} {
        set farthest [list $length $feed]
      }
    }
  }
  set farthest [lindex $farthest 1]
  set nodes [trunk_nodes $trunk_master $branch_master [gap_index x [lindex [pin_position $farthest] 0]]]

  # each feed to its node, and every node on the way from the port marked as used
  set used [dict create]
  set loads [dict create]
  foreach feed $feeds {
    if {$feed eq $farthest} {
      set allowed [dict filter $nodes script {name node} {dict get $node trunk}]
    } elseif {[string match clock_lane_* [[$feed getInst] getName]]} {
      set allowed [dict filter $nodes key *_branch]
    } else {
      set allowed [dict filter $nodes script {name node} {expr {![dict get $node trunk]}}]
    }
    set node [nearest_node $allowed {*}[pin_position $feed]]
    dict lappend loads $node $feed
    while {$node ne "port"} {
      dict set used $node 1
      set node [dict get $nodes $node parent]
    }
  }

  set nets(port) [[$block findBTerm $port] getNet]
  dict for {name node} $nodes {
    if {![dict exists $used $name]} {
      continue
    }
    set inst [place_clock_cell [dict get $node master] $name [dict get $node x] [dict get $node y]]
    set nets($name) [new_clock_net ${name}_clock [$inst findITerm Y]]
    [$inst findITerm A] connect $nets([dict get $node parent])
  }
  dict for {node pins} $loads {
    foreach pin $pins {
      $pin connect $nets($node)
    }
  }
  set ::trunk_nodes [dict filter $nodes script {name node} {dict exists $used $name}]
  set ::trunk_loads $loads
  puts "clock: [dict size $used] trunk buffers for [llength $feeds] feeds"
}

proc clock_feeds {} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]] || [string match clock_lane_* [$inst getName]]} {
      lappend feeds [$inst findITerm A]
    }
  }
  return $feeds
}

# mean of the min and max clock tree paths (rise) of the lane's clock pin in its Liberty view
proc lane_insertion {liberty} {
  set file [open $liberty]
  set inside 0
  set type ""
  set rise 0
  set paths [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set inside [expr {$name eq "clk"}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set rise 0
    } elseif {[regexp {cell_rise} $line]} {
      set rise 1
    } elseif {$rise && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
      dict set paths $type $value
      set rise 0
    }
  }
  close $file
  if {![dict exists $paths min_clock_tree_path] || ![dict exists $paths max_clock_tree_path]} {
    error "clock: $liberty gives clk no clock tree paths"
  }
  mean [list [dict get $paths min_clock_tree_path] [dict get $paths max_clock_tree_path]]
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# arrivals at the registers below a net, and at each lane's clock pin plus the lane's insertion
proc leaf_arrivals {net lane_insertion} {
  set arrivals {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::setup(lane)} {
        lappend arrivals [expr {[pin_arrival $iterm] + $lane_insertion}]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend arrivals [pin_arrival $iterm]
      } else {
        set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $arrivals
}

proc feed_means {feeds lane_insertion} {
  estimate_parasitics -placement
  lmap feed $feeds {mean [leaf_arrivals [[[$feed getInst] findITerm Y] getNet] $lane_insertion]}
}

# first cell of the pad chain in front of a pin, or the pin itself
proc first_pad {pin} {
  while 1 {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

proc pad_count {pin} {
  set count 0
  while {[set first [first_pad $pin]] ne $pin} {
    set pin [[[net_driver [$pin getNet]] getInst] findITerm A]
    incr count
  }
  return $count
}

proc add_pad {pin master name} {
  set first [first_pad $pin]
  set trunk [$first getNet]
  set pad [odb::dbInst_create [ord::get_db_block] $master $name]
  $first disconnect
  $first connect [new_clock_net ${name}_clock [$pad findITerm Y]]
  [$pad findITerm A] connect $trunk
  $pad setLocation {*}[[$pin getInst] getLocation]
  $pad setPlacementStatus PLACED
}

proc remove_pad {pin} {
  set first [first_pad $pin]
  set pad [$first getInst]
  set trunk [$first getNet]
  set net [[$pad findITerm Y] getNet]
  set next [lindex [net_sinks $net] 0]
  $first disconnect
  [$pad findITerm Y] disconnect
  $next disconnect
  $next connect $trunk
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Before the feeds are padded one by one, each branch of the trunk takes the delay that every
# feed below it lacks, so that they share those pads. A margin of one step stays for the feeds.
proc pad_branches {feeds lane_insertion target master step} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach feed $feeds value [feed_means $feeds $lane_insertion] {
    dict set means $feed $value
  }
  set below [dict create]
  dict for {node pins} $::trunk_loads {
    foreach pin $pins {
      for {set at $node} {$at ne "port"} {set at [dict get $::trunk_nodes $at parent]} {
        dict lappend below $at $pin
      }
    }
  }
  set shared [dict create]
  set added 0
  dict for {node info} $::trunk_nodes {
    if {[dict get $info trunk]} {
      continue
    }
    set ahead 0.0
    for {set at [dict get $info parent]} {$at ne "port"} {set at [dict get $::trunk_nodes $at parent]} {
      if {[dict exists $shared $at]} {
        set ahead [expr {$ahead + [dict get $shared $at]}]
      }
    }
    set lags [lmap pin [dict get $below $node] {expr {$target - [dict get $means $pin] - $ahead}}]
    set count [expr {int(floor([tcl::mathfunc::min {*}$lags] / $step)) - 1}]
    if {$count < 1} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      add_pad [[$block findInst $node] findITerm A] [[ord::get_db] findMaster $master] clock_pad_shared_$added
      incr added
    }
    dict set shared $node [expr {$count * $step}]
  }
  puts "clock: $added shared pads"
}

# Pads go in front of each feed until the mean of its leaves is within the tolerance of the
# target. The delay of one pad is measured on each feed after its first change, and every pass
# legalizes the pads before it measures again.
proc pad_feeds {feeds lane_insertion target master tolerance} {
  set pad_master [[ord::get_db] findMaster $master]
  set added 0
  set steps [dict create]
  set last [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set means [feed_means $feeds $lane_insertion]
    set changed 0
    foreach feed $feeds value $means {
      set count [pad_count $feed]
      if {[dict exists $last $feed]} {
        lassign [dict get $last $feed] last_value last_count
        if {$count != $last_count} {
          dict set steps $feed [expr {max(10.0, ($value - $last_value) / ($count - $last_count))}]
        }
      }
      dict set last $feed [list $value $count]
      set lag [expr {$target - $value}]
      if {abs($lag) <= $tolerance || ($lag < 0 && !$count)} {
        continue
      }
      set step [expr {[dict exists $steps $feed] ? [dict get $steps $feed] : 20.0}]
      set change [expr {round($lag / $step)}]
      if {$change == 0} {
        set change [expr {$lag > 0 ? 1 : -1}]
      }
      for {set i 0} {$i < $change} {incr i} {
        add_pad $feed $pad_master clock_pad_$added
        incr added
      }
      for {set i 0} {$i > $change && [pad_count $feed]} {incr i -1} {
        remove_pad $feed
      }
      incr changed
    }
    puts [format "clock: pad pass %d, target %.1f ps, feeds %.1f to %.1f ps, %d changed" $pass $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed]
    if {!$changed} {
      break
    }
    detailed_placement {*}$::setup(placement_args)
  }
  puts "clock: $added pads"
}
