set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(RULES_PLATFORM_DIR)

file delete -force $out
file mkdir $out/rules

# every entry of the kit but config.mk is linked, so the copy follows the installed kit
foreach entry [glob -directory $kit -tails *] {
  if {$entry ne "config.mk"} {
    file link -symbolic $out/$entry $kit/$entry
  }
}

# config.mk takes its tracks and routing layers from the level's rule files
set in [open $kit/config.mk]
set text [read $in]
close $in
set count 0
foreach {pattern replacement} {
  {export MAKE_TRACKS\s+= \$\(PLATFORM_DIR\)/openRoad/make_tracks.tcl}
  {export MAKE_TRACKS = $(PLATFORM_DIR)/rules/make_tracks_$(RULE_LEVEL).tcl}
  {export FASTROUTE_TCL \?= \$\(PLATFORM_DIR\)/fastroute.tcl}
  {export FASTROUTE_TCL = $(PLATFORM_DIR)/rules/fastroute_$(RULE_LEVEL).tcl}
} {
  incr count [regsub -line $pattern $text $replacement text]
}
if {$count != 2} {
  error "config.mk of the kit no longer has the expected MAKE_TRACKS and FASTROUTE_TCL lines"
}
set text "ifeq (\$(RULE_LEVEL),)\n  \$(error RULE_LEVEL must be partition or top)\nendif\n$text"
set file [open $out/config.mk w]
puts -nonewline $file $text
close $file

# cell masters with five or more signal pins
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend padded [$master getName]
    }
  }
}
set padded [lsort $padded]
set file [open $out/rules/padded_masters.tcl w]
puts $file "set padded_masters {"
foreach name $padded {
  puts $file "  $name"
}
puts $file "}"
close $file
puts "padded masters: [llength $padded]"

# stock track grid of a layer in its preferred direction: {offset pitch} in um
set in [open $kit/openRoad/make_tracks.tcl]
set stock [split [read $in] \n]
close $in
proc stock_grid {stock layer} {
  foreach line $stock {
    if {[regexp "^make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" $line -> x_offset x_pitch y_offset y_pitch]} {
      if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        return [list $y_offset $y_pitch]
      }
      return [list $x_offset $x_pitch]
    }
  }
  error "no stock tracks for $layer"
}

# reserved tracks: the track numbered first, and every every-th after it, counted from the die
# origin on the stock grid
set file [open $out/rules/rules.tcl w]
foreach {level layer every first} {partition M6 4 3 top M7 5 4} {
  lassign [stock_grid $stock $layer] offset pitch
  puts $file "set reserved($level) {layer $layer every $every first $first offset $offset pitch $pitch}"
}
puts $file "set clock_layers(partition) {M5 M6}"
puts $file "set clock_layers(top) {M6 M7}"
puts $file "set signal_layers(partition) {M2 M6}"
puts $file "set signal_layers(top) {M2 M7}"
puts $file "set padding_sites 1"
close $file
source $out/rules/rules.tcl

# track files: the stock grid without the reserved tracks
foreach level {partition top} {
  set layer [dict get $reserved($level) layer]
  set every [dict get $reserved($level) every]
  set first [dict get $reserved($level) first]
  set file [open $out/rules/make_tracks_$level.tcl w]
  foreach line $stock {
    if {![regexp "^make_tracks $layer " $line]} {
      puts $file $line
      continue
    }
    regexp {\-x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line -> x_offset x_pitch y_offset y_pitch
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    for {set track 0} {$track < $every} {incr track} {
      if {$track == $first} continue
      if {$direction eq "HORIZONTAL"} {
        set offset [format %.3f [expr {$y_offset + $track * $y_pitch}]]
        set pitch [format %.3f [expr {$every * $y_pitch}]]
        puts $file "make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $offset -y_pitch $pitch"
      } else {
        set offset [format %.3f [expr {$x_offset + $track * $x_pitch}]]
        set pitch [format %.3f [expr {$every * $x_pitch}]]
        puts $file "make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $y_offset -y_pitch $y_pitch"
      }
    }
  }
  close $file

  lassign $signal_layers($level) signal_bottom signal_top
  lassign $clock_layers($level) clock_bottom clock_top
  set file [open $out/rules/fastroute_$level.tcl w]
  puts $file "set_global_routing_layer_adjustment $signal_bottom-$signal_top 0.25"
  puts $file "set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top"
  close $file
}
