source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The flow reads the partition without its M5 and M6 obstructions (abstract.tcl). Above a
# macro's M5 obstruction the router would halve M6 as well, though the partition leaves most of
# M6 free (design review R34), so M5 is closed over the partition's M5 obstruction by a
# capacity adjustment instead, and M6 keeps its tracks less the partition's supply pins, which the
# flow's LEF holds. A probe can set LANE_M6_ADJUSTMENT to model a partition that keeps more of M6.
set m6_adjustment 0.0
if {[info exists ::env(LANE_M6_ADJUSTMENT)] && $::env(LANE_M6_ADJUSTMENT) ne ""} {
  set m6_adjustment $::env(LANE_M6_ADJUSTMENT)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::setup(lane)} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
  set_global_routing_region_adjustment $area -layer M6 -adjustment $m6_adjustment
}
foreach placed [partition_obstruction_rects $::setup(lane) $::env(LANE_LEF) M5] {
  set_global_routing_region_adjustment [lmap value $placed {expr {double($value) / $units}}] -layer M5 -adjustment 1.0
}

# With ALLOW_CONGESTION=1 a pass that still overflows goes on to detailed routing, so that the
# router's violations can be read. The flow's incremental rounds after the first route pass no
# -allow_congestion of their own and would stop on GRT-0116, so every call gets it here.
if {$::env(ALLOW_CONGESTION) && [info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    # Without repair and power recovery the flow's incremental round has no net to route, yet after
    # a congested route it left none for the parasitics that follow (EST-0005, top-x11), so it is
    # left out.
    if {$::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && [lsearch -regexp $args {^-(start|end)_incremental$}] >= 0} {
      puts "global route: incremental round left out"
      return
    }
    global_route_stock {*}$args
  }
}
