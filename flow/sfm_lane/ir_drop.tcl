source [file join [file dirname [file normalize [info script]]] .. lib timing.tcl]
read_db $::env(IR_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_libraries TT
read_sdc [file join $::env(PROJECT_DIR) constraints sfm_lane_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cell power at the typical corner with inputs toggling every fifth cycle, and 2.0 mW for
# each macro
set_power_activity -input -activity 0.2
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $power_report
set cell_power 0.0
foreach group {Sequential Combinational Clock} {
  regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> group_power
  set cell_power [expr {$cell_power + $group_power}]
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::setup(macro)} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
    incr macro_count
  }
}

# static drop, fed over the M6 supply pins as the top's straps will feed them
set supply 0.70
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file [file join [file dirname $::env(IR_DB)] ir_$net.csv]
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> drop]} {
    error "ir: no drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "ir: %s worst static drop %.2f mV, %.3f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply]
  set worst [expr {max($worst, $percent)}]
}
puts [format "ir: cells %.2f mW, %d macros at 2.0 mW" [expr {1000 * $cell_power}] $macro_count]

set limit 0.5
if {$worst > $limit} {
  puts [format "IR FAIL: %.3f%% against %.1f%%" $worst $limit]
  exit 1
}
puts [format "IR PASS: %.3f%% against %.1f%%" $worst $limit]
