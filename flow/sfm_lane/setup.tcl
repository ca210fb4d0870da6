set ::block_dir [file dirname [file normalize [info script]]]
foreach library [glob [file join $::block_dir .. lib *.tcl]] {
  source $library
}

# floorplan
set ::setup(level) partition
set ::setup(utilization) 0.54
# height over width, so that five columns and two rows of partitions with their channels
# make the top's 2:1 box
set ::setup(aspect) 1.25
set ::setup(margin) 1.08
set ::setup(macro) fakeregfile_128x64
# Facing pin edges share a channel. Each side holds the macro's 80 driving registers as padded
# SDFHx1 (one 1.46 um column over its 124 rows) and about five hold buffers an input (1.0 um),
# which at 0.6 density take 4.1 um. With the 1.08 um halo and 1.84 um for the first stage of the
# forward logic a side comes to 7.02 um. The rest of the row's logic spreads below the group.
set ::setup(macro_channel) 14.04
set ::setup(pin_layers) {M5}
set ::setup(pin_order) {rec vrd stat event key cfg clock bank lookup scan}
# Every requester's request reaches every lane, 198 pins with requests in two beats. They stand
# on M4 at the south end of the east edge, which faces a vertical channel in every slot, so that
# the request buses leave the horizontal channels to the response and verdict buses (with 381
# request pins the south edge would have been crowded beyond every second M5 track).
set ::setup(east_pin_layer) M4
set ::setup(east_pin_order) {request}
set ::setup(pin_spacing) 2
# With LANE_PIN_PLAN = south every pin stands on the south edge, on neighbouring M5 tracks, so
# that the request buses run along the horizontal channels instead of up the vertical ones. The
# placer stops on M3 and M5 in turn (PPL-0107).
if {[info exists ::env(LANE_PIN_PLAN)] && $::env(LANE_PIN_PLAN) eq "south"} {
  set ::setup(pin_spacing) 1
  set ::setup(pin_order) {rec vrd stat event key cfg clock request bank lookup scan}
  set ::setup(east_pin_order) {}
}
set ::setup(pin_groups) {
  request {bank_req_*}
  clock {clk rst_n}
  scan {scan_* test_mode}
  key {key_*}
  stat {stat_*}
  event {event_*}
  cfg {cfg_*}
  rec {rec_*}
  vrd {vrd_*}
  lookup {lookup_*}
  bank {bank_*}
}

# power grid
#
# The static drop is set by the number of V5 cuts and V2 to V4 stacks between the M6 supply
# pins and the rails, not by the width of the straps. A VDD and a VSS group every 2.56 um
# each (40 M6 tracks, a whole number of reserved periods, the two nets 1.28 um apart) over M5
# straps every 2.7 um keeps the early analysis under the 0.5% share.
set ::setup(strap_width) 0.216
set ::setup(strap_spacing) 0.144
set ::setup(strap_pitch) 2.7
set ::setup(strap_offset) 1.2
set ::setup(supply_pitch) 2.56

# scan
set ::setup(scan_enable) scan_en
set ::setup(scan_chains) 4
set ::setup(scan_band_rows) 10

# clock tree
set ::setup(clock_port) clk
set ::setup(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# the smallest step of delay that leaf balancing adds, about 15 ps at SS
set ::setup(balance_buffer) BUFx2_ASAP7_75t_L

open_session
