source [file join [file dirname [file normalize [info script]]] .. lib timing.tcl]
read_db $::env(ABSTRACT_DB)
read_libraries TT
read_sdc [file join $::env(PROJECT_DIR) constraints sfm_lane_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The partition's power for the top's drop analysis, as in its own: the typical corner with
# inputs toggling every fifth cycle, and each macro at 2.0 mW in place of its Liberty figure.
set_power_activity -input -activity 0.2
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
puts $report
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] || ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_power]} {
  error "lane power: no total in the power report"
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set power [expr {$total - $macro_power + 0.002 * $macros}]
puts [format "lane power: %.2f mW, of which %d macros at 2.0 mW" [expr {1000 * $power}] $macros]

set file [open [file join $::env(ABSTRACT_DIR) sfm_lane_power.tcl] w]
puts $file "set lane_power $power"
close $file
