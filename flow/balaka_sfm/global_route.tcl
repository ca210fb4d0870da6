source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The router already halves M6 above the partition's M5 obstruction, where it expects fat M5-M6
# vias, so a further half leaves the quarter of the tracks that the partition reserves. A probe can
# set LANE_M6_ADJUSTMENT to model a partition that leaves more of M6 to the top.
set m6_adjustment 0.5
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

# With ALLOW_CONGESTION=1 a pass that still overflows goes on to detailed routing, so that the
# router's violations can be read. The flow's incremental rounds after the first route pass no
# -allow_congestion of their own and would stop on GRT-0116, so every call gets it here.
if {$::env(ALLOW_CONGESTION) && [info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
