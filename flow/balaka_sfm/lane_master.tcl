# The top routes on sfm_lane_flow.lef and models the partition's M5 and M6 obstructions itself, but
# its final database must carry the hand-off master. The swap changes no wire, since both masters have
# the same pins, and the check step reads the result again in a session of its own.
source [file join [file dirname [file normalize [info script]]] .. lib rules.tcl]

# A LEF macro as sorted lines in database units: its size, each pin's direction and shapes, and
# each obstruction. The LEF's first MACRO is taken. A pin's use is left out, because reading Liberty
# marks a clock pin CLOCK in the database whatever its LEF says.
proc lef_macro_lines {lef_file} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file
  set name ""
  set section ""
  set pin ""
  set layer ""
  set out {}
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    if {$name eq ""} {
      if {$key eq "MACRO"} {
        set name [lindex $words 1]
      }
      continue
    }
    switch -- $key {
      SIZE {
        lappend out [format "size %d %d" [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
      }
      ORIGIN {
        if {[lindex $words 1] != 0 || [lindex $words 2] != 0} {
          error "lane master: $lef_file: $name has its origin at [lrange $words 1 2]"
        }
      }
      PIN {
        if {$section eq ""} {
          set section pin
          set pin [lindex $words 1]
          set direction ""
        }
      }
      DIRECTION {
        if {$section eq "pin"} {
          set direction [lindex $words 1]
        }
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set rect [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
        if {$section eq "pin"} {
          lappend out "pin_shape $pin $layer [join $rect]"
        } elseif {$section eq "obs"} {
          lappend out "obstruction $layer [join $rect]"
        }
      }
      POLYGON {
        error "lane master: $lef_file: $name has a polygon, which this check does not read"
      }
      END {
        set what [lindex $words 1]
        if {$section eq "pin" && $what eq $pin} {
          lappend out "pin $pin $direction"
          set section ""
        } elseif {$section eq "obs" && $what eq ""} {
          set section ""
        } elseif {$what eq $name} {
          break
        }
      }
    }
  }
  if {$name eq ""} {
    error "lane master: $lef_file has no MACRO"
  }
  return [list $name [lsort $out]]
}

# the same lines for a master of the database
proc master_lines {master} {
  set out [list [format "size %d %d" [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend out "pin $name [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend out "pin_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $out]
}

# lines of one list missing from the other, each way, as "-" (LEF only) and "+" (database only)
proc line_differences {expected actual} {
  set counts {}
  foreach line $expected {
    dict incr counts $line 1
  }
  foreach line $actual {
    dict incr counts $line -1
  }
  set differences {}
  dict for {line count} $counts {
    if {$count > 0} {
      lappend differences "- $line"
    } elseif {$count < 0} {
      lappend differences "+ $line"
    }
  }
  return $differences
}

proc print_differences {label differences} {
  puts "lane master: $label: [llength $differences] lines differ"
  set by_kind {}
  foreach line $differences {
    lassign $line sign kind
    set layer [expr {$kind in {obstruction} ? [lindex $line 2] : ""}]
    dict incr by_kind "$sign $kind $layer"
  }
  dict for {kind count} $by_kind {
    puts "  $kind: $count"
  }
  foreach line [lrange $differences 0 9] {
    puts "  $line"
  }
}

# the LEF's lines without its obstructions on the model's layers: the flow LEF of abstract.tcl
proc without_model_layers {lines} {
  set layers [dict keys [lane_blockage_model]]
  set kept {}
  foreach line $lines {
    if {[lindex $line 0] ne "obstruction" || [lindex $line 1] ni $layers} {
      lappend kept $line
    }
  }
  return $kept
}

proc lane_instances {name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "lane master: no instance of $name"
  }
  return $insts
}

# the masters of the partition instances: one master, whose lines are returned
proc lane_master_of {insts} {
  set masters [lsort -unique [lmap inst $insts {$inst getMaster}]]
  if {[llength $masters] != 1} {
    error "lane master: the partition instances have [llength $masters] masters"
  }
  return [lindex $masters 0]
}

# The blockages of detail_route.tcl, as {layer x0 y0 x1 y1} in database units. A LEF without an
# obstruction on one of the model's layers (the flow LEF, or a placed partition's without M6)
# has none there.
proc model_blockages {master_name lef_file} {
  set rects {}
  dict for {layer_name pullback} [lane_blockage_model] {
    if {[catch {lef_obstructions $lef_file $layer_name}]} continue
    foreach rect [partition_obstruction_rects $master_name $lef_file $layer_name $pullback] {
      lappend rects [list $layer_name {*}$rect]
    }
  }
  return $rects
}

proc obstruction_line {obstruction} {
  set box [$obstruction getBBox]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the block's obstructions that are the model's, by their line
proc model_obstructions_present {master_name lef_file} {
  set model {}
  foreach rect [model_blockages $master_name $lef_file] {
    dict set model $rect 1
  }
  set present {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set line [obstruction_line $obstruction]
    if {[dict exists $model $line]} {
      dict lappend present $line $obstruction
    }
  }
  return [list [dict size $model] $present]
}

# Inventory of the database as sorted lines: everything that the step must not change, with a
# checksum for each net's routing. The partition master's library is left out, since the step
# changes it.
proc crc {items} {
  format %08x [zlib crc32 [join $items \n]]
}

proc inventory {} {
  set block [ord::get_db_block]
  set lines {}
  set die [$block getDieArea]
  lappend lines "block [$block getName] [$block getDbUnitsPerMicron] die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set core [$block getCoreArea]
  lappend lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach row [$block getRows] {
    lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing] [$row getDirection]"
  }
  foreach grid [$block getTrackGrids] {
    lappend lines "tracks [[$grid getTechLayer] getName] [crc [list [$grid getGridX] [$grid getGridY]]]"
  }
  foreach inst [$block getInsts] {
    set region [$inst getRegion]
    set group [$inst getGroup]
    set halo [$inst getHalo]
    lappend lines [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getOrigin] \
      [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch] \
      [expr {$region eq "NULL" ? "-" : [$region getName]}] [expr {$group eq "NULL" ? "-" : [$group getName]}] \
      [expr {$halo eq "NULL" ? "-" : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]]]
  }
  set guides 0
  foreach net [$block getNets] {
    set terms [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {list port [$bterm getName]}]]]
    set rule [$net getNonDefaultRule]
    lappend lines [join [list net [$net getName] [$net getSigType] [$net getWireType] [$net isSpecial] [$net isDoNotTouch] \
      [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [crc $terms] [llength $terms]]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes {}
      foreach item [wire_items $net] {
        lappend shapes $item
      }
      lappend lines "wire [$net getName] [llength $shapes] [crc [lsort $shapes]]"
    }
    set swires {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend swires [list via [$via getName] [$box getViaXY] [$box getWireShapeType]]
        } else {
          lappend swires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    if {[llength $swires]} {
      lappend lines "swire [$net getName] [llength $swires] [crc [lsort $swires]]"
    }
    incr guides [llength [$net getGuides]]
  }
  lappend lines "guides $guides"
  foreach bterm [$block getBTerms] {
    set pins {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [list [$pin getPlacementStatus] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set net [$bterm getNet]
    lappend lines [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}] [lsort $pins]]]
  }
  foreach obstruction [$block getObstructions] {
    lappend lines "obstruction [obstruction_line $obstruction] [$obstruction isSlotObstruction] [$obstruction isFillObstruction] [$obstruction isPushedDown]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]"
  }
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend lines "region [$region getName] [$region getRegionType] [lsort $boxes] [llength [$region getRegionInsts]]"
  }
  foreach group [$block getGroups] {
    lappend lines "group [$group getName] [llength [$group getInsts]]"
  }
  foreach rule [$block getNonDefaultRules] {
    lappend lines "ndr [$rule getName]"
  }
  foreach via [$block getVias] {
    lappend lines "block_via [$via getName] [crc [lsort [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]]"
  }
  lappend lines "fills [llength [$block getFills]]"
  lappend lines "markers [llength [$block getMarkerCategories]]"
  return [lsort $lines]
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

set step $::env(LANE_MASTER_STEP)
set lef_file $::env(LANE_LEF)
read_db $::env(LANE_MASTER_DB)
lassign [lef_macro_lines $lef_file] lane_name lef_lines
set insts [lane_instances $lane_name]
set master [lane_master_of $insts]
puts "lane master: [file tail $::env(LANE_MASTER_DB)], [llength $insts] instances of $lane_name from library [[$master getLib] getName], step $step"

switch $step {
  swap {
    lassign [model_obstructions_present $lane_name $lef_file] model_count present
    if {![llength [line_differences $lef_lines [master_lines $master]]] && ![dict size $present]} {
      puts "lane master: the database carries the master of [file tail $lef_file] already"
      exit
    }
    # The routed master must be the flow's: the hand-off LEF without the model's layers. A master
    # of another abstract would need another route.
    set differences [line_differences [without_model_layers $lef_lines] [master_lines $master]]
    if {[llength $differences]} {
      print_differences "the routed master against [file tail $lef_file] without [join [dict keys [lane_blockage_model]] { and }]" $differences
      error "lane master: the database was not routed on the flow LEF of [file tail $lef_file]"
    }
    # the model's blockages, each found once
    set obstructions [llength [[ord::get_db_block] getObstructions]]
    if {[dict size $present] != $model_count} {
      error "lane master: [dict size $present] of the model's $model_count blockages are in the database"
    }
    dict for {line found} $present {
      if {[llength $found] != 1} {
        error "lane master: the model's blockage $line stands [llength $found] times"
      }
      odb::dbObstruction_destroy [lindex $found 0]
    }
    puts "lane master: $model_count model blockages removed, [expr {$obstructions - $model_count}] obstructions kept"
    write_lines $::env(LANE_MASTER_INVENTORY) [inventory]

    # the hand-off master in a library of its own, every instance swapped to it
    set flow_lib [$master getLib]
    set libs [[ord::get_db] getLibs]
    read_lef $lef_file
    set handoff_lib {}
    foreach lib [[ord::get_db] getLibs] {
      if {$lib ni $libs} {
        lappend handoff_lib $lib
      }
    }
    if {[llength $handoff_lib] != 1} {
      error "lane master: reading [file tail $lef_file] made [llength $handoff_lib] libraries"
    }
    set handoff [[lindex $handoff_lib 0] findMaster $lane_name]
    foreach inst $insts {
      if {![$inst swapMaster $handoff]} {
        error "lane master: [$inst getName] did not take the hand-off master"
      }
    }
    # The flow LEF's library goes, so that the database has one master of that name. It must
    # hold nothing else that an instance uses.
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set used [[$inst getMaster] getName] [$inst getMaster]
    }
    foreach other [$flow_lib getMasters] {
      if {[dict exists $used [$other getName]] && [dict get $used [$other getName]] eq $other} {
        error "lane master: [$other getName] of library [$flow_lib getName] is still in use"
      }
    }
    puts "lane master: [llength $insts] instances swapped to library [[lindex $handoff_lib 0] getName], library [$flow_lib getName] removed"
    odb::dbLib_destroy $flow_lib
    write_db $::env(LANE_MASTER_OUT)
  }
  check {
    set failures {}
    set differences [line_differences $lef_lines [master_lines $master]]
    if {[llength $differences]} {
      print_differences "the master against [file tail $lef_file]" $differences
      lappend failures "master differs from [file tail $lef_file]"
    } else {
      puts "lane master: the master equals [file tail $lef_file]: [llength $lef_lines] lines (size, [llength [lsearch -all $lef_lines {pin *}]] pins with [llength [lsearch -all $lef_lines pin_shape*]] shapes, [llength [lsearch -all $lef_lines obstruction*]] obstructions)"
    }
    set masters 0
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib findMaster $lane_name] ne "NULL"} {
        incr masters
      }
    }
    if {$masters != 1} {
      lappend failures "$masters masters named $lane_name"
    }
    lassign [model_obstructions_present $lane_name $lef_file] model_count present
    if {[dict size $present]} {
      lappend failures "[dict size $present] of the model's $model_count blockages left"
    }
    if {[info exists ::env(LANE_MASTER_INVENTORY)]} {
      set before [read_lines $::env(LANE_MASTER_INVENTORY)]
      set differences [line_differences $before [inventory]]
      if {[llength $differences]} {
        puts "lane master: inventory: [llength $differences] lines differ"
        foreach line [lrange $differences 0 19] {
          puts "  $line"
        }
        lappend failures "inventory differs"
      } else {
        set kinds {}
        foreach line $before {
          dict incr kinds [lindex $line 0]
        }
        puts "lane master: inventory unchanged: [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
      }
    }
    if {[llength $failures]} {
      puts "LANE MASTER FAIL: [join $failures {; }]"
      exit 1
    }
    puts "LANE MASTER PASS"
  }
  sdc {
    foreach library $::env(LANE_MASTER_LIBS) {
      read_liberty $library
    }
    read_sdc $::env(LANE_MASTER_SDC)
    write_sdc -no_timestamp $::env(LANE_MASTER_SDC_OUT)
    puts "lane master: constraints of [file tail $::env(LANE_MASTER_SDC)] on [file tail $::env(LANE_MASTER_DB)]: [llength [all_clocks]] clocks"
  }
  default {
    error "lane master: LANE_MASTER_STEP is swap, check or sdc"
  }
}
