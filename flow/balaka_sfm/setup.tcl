set ::block_dir [file dirname [file normalize [info script]]]
foreach library [glob [file join $::block_dir .. lib *.tcl]] {
  source $library
}

# floorplan
set ::setup(level) top
set ::setup(lane) sfm_lane
set ::setup(columns) 5
set ::setup(channel) 12.0
set ::setup(margin) 1.08
# the rows stop this far from a lane, as MACRO_ROWS_HALO_X and _Y in config.mk
set ::setup(macro_halo) 0.54
# slot of each lane as {column row}; the packet buffer holds the north slots of columns 3 and 4
set ::setup(slots) {
  u_lane0 {0 0} u_lane1 {0 1}
  u_lane2 {1 0} u_lane3 {1 1}
  u_lane4 {2 0} u_lane5 {2 1}
  u_lane6 {3 0} u_lane7 {4 0}
}
set ::setup(buffer_columns) {3 4}
# Verdict ports on the west edge from the south up, in each group of rows: the south row's verdicts
# reach the west channel along the south channel and the north row's along the middle channel, so
# the ports of the furthest lanes stand nearest those channels.
set ::setup(verdict_order) {south {7 6 4 2 0} north {1 3 5}}
# the lane's VDD and VSS groups of M6 supply pins repeat every 2.56 um
set ::setup(supply_period) 2.56
# The units of lanes 6 and 7 would take the east 45 um of the middle channel under lane 5 and
# the whole channel below the corner, 1,886 um2 of rows.
set ::setup(corner_share) 45.0
set ::setup(corner_depth) 135.0
# Fences applied after global placement. The corner fence of R9 holds 1,468 um2 of cells in
# its 1,886 um2 (78% before padding), and the detailed placer leaves 391 of them unplaced
# (DPL-0034), so the crossing is carried over the lanes' reserved M6 tracks instead, and the
# units of banks and lanes 6 and 7 stand where global placement puts them.
set ::setup(fences) {west register north lane0 lane1 lane2 lane3 lane4 lane5}
# Fences whose members spread evenly along the fence's long side in their placed order. The
# linear map kept global placement's clusters: after ten extra iterations of top-x5's global route,
# 3,658 of the overflow lay in the north channel at x = 200 to 280 um, where the threshold
# controller and the timers stood together in 23% of the fence, and 2,366 in the west channel at
# y = 30 to 150 um beside the verdict buffers.
set ::setup(spread_fences) {north west}
if {[info exists ::env(SPREAD_FENCES)]} {
  set ::setup(spread_fences) $::env(SPREAD_FENCES)
}

# scan: three chains in clk and one in reg_clk, numbered after the lanes' 32
set ::setup(scan_enable) scan_en
set ::setup(scan_chains) {clk {32 3} reg_clk {35 1}}
set ::setup(scan_band_rows) 10

# clock tree
set ::setup(clock_port) clk
set ::setup(tap_buffer) BUFx24_ASAP7_75t_L
set ::setup(tree_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::setup(trunk_buffer) BUFx12f_ASAP7_75t_L
set ::setup(branch_buffer) BUFx16f_ASAP7_75t_L
set ::setup(lane_buffer) BUFx16f_ASAP7_75t_L
# the smallest step of delay that leaf balancing adds, about 15 ps at SS
set ::setup(balance_buffer) BUFx2_ASAP7_75t_L
# Mean insertion of the top's registers at SS: 600 ps less the late tail of about 25 ps that
# leaf balancing leaves. Lanes 6 and 7 need about 595 ps to line up, so they run about 20 ps
# late against the top.
set ::setup(clock_target) 570
set ::setup(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# the legalizer's reach, as DETAIL_PLACEMENT_ARGS in config.mk, which the flow clears after placement
set ::setup(placement_args) {-max_displacement {2000 400}}
# The tree step's own legalization calls detailed_placement without arguments, and at the default
# reach it left 171 cells of the west fence unplaced (DPL-0036, top-g9), so a call without
# arguments takes the block's reach.
if {[info commands ::detailed_placement_stock] eq "" && [info commands ::detailed_placement] ne ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args $::setup(placement_args)
    }
    ::detailed_placement_stock {*}$args
  }
}

open_session
