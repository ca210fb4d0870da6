# the flow reads this file without a mode file, so scan_en and test_mode stay free and the
# shift paths get hold repair together with the functional ones
if {![info exists clk_period]} {
  set clk_period 943
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {[info exists scan_case]} {
  # scan_en and test_mode hold one value for a whole mode: 0 in function, 1 in shift
  set_case_analysis $scan_case [get_ports {scan_en test_mode}]
}

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeregfile_128x64 has a typical view only, so its arcs take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# every port, against the registers' mean clock arrival
#
# Each port is one register and its buffers inside the lane. The lane keeps 200 ps of the
# 943 ps cycle at each boundary: clock to output of SDFHx1 (49 ps at SS) or its setup (27 ps),
# two BUFx4 (65 ps), the wire to the south edge and the 30 ps setup uncertainty. The top gets
# the other 743 ps from its own register to the lane pin, or from the lane pin to its
# register. After its register's clock to output and setup (about 76 ps) that leaves 667 ps,
# 71% of the period, for the top's wire and logic. Where the top passes a port straight to a
# top pin (rec), the 380 ps outside the die leave 363 ps for the wire in the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lane_budget 200
set top_budget [expr {943 - $lane_budget}]

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode"} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max $top_budget $inputs

# Every input comes from one of the top's registers, 27 ps from clock to output at FF with the
# early derate, and the top pads the rest of the 50 ps on its side of the pin. Hold buffers in
# the lane would cost three times their FF delay at SS, out of its 200 ps share.
set_input_delay {*}$outside -min 50 $inputs

set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
set_output_delay {*}$outside -max $top_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan_en and test_mode change only between test phases, so they take no share of the cycle
# and their fanout trees get all of it
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]

# the chains' own ports carry data in shift mode only and run straight to the top's pins, so
# they split the cycle evenly with the top
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
