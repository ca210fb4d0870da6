# Hold repair on a routed block by threshold voltage alone: a low-Vt buffer or inverter on an endpoint's
# shortest path takes the regular-Vt cell of the same name, whose layout differs only in its implant, so
# placement and wires stay as routed and the stage writes the final files and a new GDS.
# VT_DB: the routed database, VT_SPEF: its parasitics, VT_OUT: the folder for the results, VT_WORK: the
# work folder, VT_TARGET: the hold slack in ps that an endpoint is brought to at both corners,
# VT_SETUP_MARGIN: the setup slack in ps that every pin of a swapped cell keeps.
set out $::env(VT_OUT)
set work $::env(VT_WORK)
set results {6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc}
file mkdir $out $work
foreach name [concat $results 6_final.gds 6_1_merged.gds] {
  file delete [file join $out $name]
}
set target [expr {$::env(VT_TARGET) * 1e-12}]
set setup_margin [expr {$::env(VT_SETUP_MARGIN) * 1e-12}]

# libraries, the regular-Vt cells among them, and the database
define_corners slow fast
set directory $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner kit} {slow SS fast FF} {
  foreach flavor {LVT SLVT} {
    foreach library [glob $directory/asap7sc7p5t_*_${flavor}_${kit}_*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  # buffers and inverters are the only regular-Vt cells that the stage uses
  read_liberty -corner $corner [glob $directory/asap7sc7p5t_INVBUF_RVT_${kit}_*.lib*]
  read_liberty -corner $corner $directory/fakeregfile_128x64.lib
}
read_db $::env(VT_DB)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_SETUP)
read_spef -corner slow $::env(VT_SPEF)
read_spef -corner fast $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SFM_SDC)
set_propagated_clock [all_clocks]

proc worst {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "vt swap: no $side path at $corner"
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}
proc summary {label} {
  set values [list [worst slow max] [worst fast max] [worst slow min] [worst fast min]]
  puts [format "vt swap: %-7s setup slow %7.1f fast %7.1f   hold slow %7.1f fast %7.1f ps" $label {*}$values]
  return $values
}
proc endpoint_hold {pin} {
  set slack inf
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1]
    if {[llength $ends]} {
      set slack [expr {min($slack, [[lindex $ends 0] slack])}]
    }
  }
  return $slack
}
set before [summary before]

set block [ord::get_db_block]
set db [ord::get_db]
proc regular_master {master} {
  set name [$master getName]
  if {![regexp {^((BUF|INV)\S*_ASAP7_75t_)L$} $name -> stem]} {
    return NULL
  }
  set regular [$::db findMaster ${stem}R]
  if {$regular eq "NULL" || [$regular getWidth] != [$master getWidth] || [$regular getHeight] != [$master getHeight]} {
    return NULL
  }
  return $regular
}
proc swap {inst master} {
  if {![$inst swapMaster $master]} {
    error "vt swap: [$inst getName] could not take [$master getName]"
  }
}

# endpoints below the target, the worst first
set ends {}
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $target] {
    set name [get_full_name [$end pin]]
    if {![dict exists $ends $name] || [$end slack] < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list [$end slack] [$end pin]]
    }
  }
}
puts "vt swap: [dict size $ends] endpoints below [format %.1f $::env(VT_TARGET)] ps of hold"

set swapped {}
set refused 0
foreach name [lsort -command {apply {{a b} {expr {[lindex [dict get $::ends $a] 0] < [lindex [dict get $::ends $b] 0] ? -1 : 1}}}} \
    [dict keys $ends]] {
  set pin [lindex [dict get $ends $name] 1]
  set start [endpoint_hold $pin]
  foreach corner {fast slow} {
    if {[endpoint_hold $pin] >= $target} break
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1] 0]
    # cells of the data path, last first
    set cells {}
    foreach path_pin [[$path_end path] pins] {
      if {[get_property $path_pin direction] ne "output"} continue
      set full [get_full_name $path_pin]
      set split [string last / $full]
      if {$split < 0} continue
      set inst [$block findInst [string range $full 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set cells [linsert $cells 0 [list $inst $path_pin]]
      }
    }
    foreach cell $cells {
      lassign $cell inst output
      if {[endpoint_hold $pin] >= $target} break
      set master [$inst getMaster]
      set regular [regular_master $master]
      if {$regular eq "NULL"} continue
      set held [endpoint_hold $pin]
      swap $inst $regular
      set setup_slack [get_property $output slack_max]
      if {$setup_slack < $setup_margin || [endpoint_hold $pin] <= $held} {
        swap $inst $master
        incr refused
        continue
      }
      lappend swapped [list [$inst getName] [$master getName] [$regular getName]]
    }
  }
  puts [format "vt swap: %s %.1f -> %.1f ps" $name [expr {$start * 1e12}] [expr {[endpoint_hold $pin] * 1e12}]]
}
foreach item $swapped {
  puts "vt swap: [lindex $item 0] [lindex $item 1] -> [lindex $item 2]"
}
puts "vt swap: [llength $swapped] cells swapped, $refused refused for setup or no gain"
set after [summary after]

set failures {}
foreach label {"setup slow" "setup fast" "hold slow" "hold fast"} value $after {
  if {$value < 0} {
    lappend failures "$label $value ps"
  }
}
if {![llength $swapped]} {
  lappend failures "no cell swapped"
}
if {[llength $failures]} {
  puts "vt swap: FAIL: [join $failures {, }]"
  exit 1
}

# final files, written to the work folder and moved once all are written
write_final_files $work $::env(VT_DB)
foreach name $results {
  file rename -force [file join $work $name] [file join $out $name]
}
puts "vt swap: PASS"
