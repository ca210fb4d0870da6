source [file join [file dirname [file normalize [info script]]] .. lib timing.tcl]
read_db $::env(IR_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_libraries TT
set views [file join $::env(PROJECT_DIR) build flow lane_abstract]
read_liberty [file join $views sfm_lane_typical.lib]
read_sdc [file join $::env(PROJECT_DIR) constraints balaka_sfm_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] upper_layer_rc.tcl]

# cell power as in the partition's analysis, each lane at its own estimate
set_power_activity -input -activity 0.2
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $power_report
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> cell_power
source [file join $views sfm_lane_power.tcl]
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::setup(lane)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
    incr lanes
  }
}

# static drop from bumps on M9
#
# Every M9 node as a source shows almost nothing, so the grid is fed from a bump array of
# 140 um pitch, each bump 10 um wide on the straps.
set supply 0.70
set_pdnsim_source_settings -bump_dx 140 -bump_dy 140 -bump_size 10
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages [file join [file dirname $::env(IR_DB)] ir_$net.csv]
  file delete $voltages
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $voltages

  # the analysis prints its summary past Tcl, so the drop is read back from the pin voltages
  set file [open $voltages]
  gets $file
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set kind [expr {[string match u_lane* $inst] ? "lanes" : "cells"}]
    if {![dict exists $drops $kind] || $drop > [dict get $drops $kind]} {
      dict set drops $kind $drop
    }
  }
  close $file
  if {![dict exists $drops lanes] || ![dict exists $drops cells]} {
    error "ir: no lane or cell voltages for $net"
  }
  dict for {kind drop} $drops {
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "ir: %s worst static drop at the %s %.2f mV, %.3f%% of %.2f V" $net $kind [expr {1000 * $drop}] $percent $supply]
    set worst [expr {max($worst, $percent)}]
  }
}
puts [format "ir: top cells %.2f mW, %d lanes at %.2f mW" [expr {1000 * $cell_power}] $lanes [expr {1000 * $lane_power}]]

set limit 1.5
if {$worst > $limit} {
  puts [format "IR FAIL: %.3f%% against %.1f%%" $worst $limit]
  exit 1
}
puts [format "IR PASS: %.3f%% against %.1f%%" $worst $limit]
