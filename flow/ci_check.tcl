source [file join [file dirname [file normalize [info script]]] lib rules.tcl]
source [file join [file dirname [file normalize [info script]]] lib timing.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  FAIL $message"
}

read_db $::env(CI_DB)
read_libraries SS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "ci: [file tail $::env(CI_DB)]"

# constraints: every name matches, every endpoint is constrained
sta::redirect_string_begin
read_sdc $::env(CI_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp -nocase {not found|matches nothing|no .* matched} $line]} {
    fail "sdc: $line"
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
if {[regexp {(\d+) unconstrained endpoint} $messages -> count]} {
  fail "sdc: $count unconstrained endpoints"
  puts [join [lrange [split $messages \n] 0 20] \n]
}
puts "ci: constraints read, [llength [all_registers]] registers"

# macros: inside the core, on the manufacturing grid, fixed, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed [dict get {R0 1 MX X MY Y R180 XY R90 R MXR90 RX MYR90 RY R270 RXY} [$inst getOrient]]
  foreach symmetry [split $allowed ""] {
    if {$symmetry ne "1" && ![$master [dict get {X getSymmetryX Y getSymmetryY R getSymmetryR90} $symmetry]]} {
      fail "macro $name has orientation [$inst getOrient], which its master does not allow"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "ci: [llength $macros] macros"

# supplies: every cell pin on its net, and each grid connected to its pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$iterm getName] is unconnected"
      }
    }
  }
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "grid $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "CI FLOW FAIL ([llength $failures])"
  exit 1
}
puts "CI FLOW PASS"
