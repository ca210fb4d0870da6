# the flow reads this file without a mode file, so scan_en and test_mode stay free and the
# shift paths get hold repair together with the functional ones
if {![info exists clk_period]} {
  set clk_period 943
}
if {![info exists reg_clk_period]} {
  set reg_clk_period 4000
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty 120 [get_clocks reg_clk]

# test controls
if {[info exists scan_case]} {
  # scan_en and test_mode hold one value for a whole mode: 0 in function, 1 in shift
  set_case_analysis $scan_case [get_ports {scan_en test_mode}]
} else {
  # test_mode only selects where the resets come from, and rst_n has no hold check in either
  # mode, so the flow times the functional source alone
  set_case_analysis 0 [get_ports test_mode]
}

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeregfile_128x64 has a typical view only, so its arcs take 10% at every corner. The
# macros are inside the lanes and are absent while the top is built on their abstracts.
set macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# records from the parser
set inputs [get_ports -filter "direction == input" rec*]
set_input_delay {*}$core -max 380 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports -filter "direction == output" rec*]
set_output_delay {*}$core -max 380 $outputs
set_output_delay {*}$core -min 0 $outputs

# verdicts to the packet editor
set inputs [get_ports -filter "direction == input" vrd*]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports -filter "direction == output" vrd*]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port
set inputs [get_ports -filter "direction == input" csr*]
set_input_delay {*}$register -max 1800 $inputs
set_input_delay {*}$register -min 0 $inputs
set outputs [get_ports -filter "direction == output" csr*]
set_output_delay {*}$register -max 1800 $outputs
set_output_delay {*}$register -min 0 $outputs

# scan_en and test_mode change only between test phases, so they take no share of the cycle
# and their fanout trees get all of it
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]

# scan, chains 0 to 34 in clk and chain 35 in reg_clk
set inputs {}
set outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend inputs [get_ports scan_in[$chain]]
  lappend outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max [expr {$clk_period / 2}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {$clk_period / 2}] $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$register -max [expr {$reg_clk_period / 2}] [get_ports scan_in[35]]
set_input_delay {*}$register -min 0 [get_ports scan_in[35]]
set_output_delay {*}$register -max [expr {$reg_clk_period / 2}] [get_ports scan_out[35]]
set_output_delay {*}$register -min 0 [get_ports scan_out[35]]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous and go to their own domain's sfm_sync (in test mode
# straight to the reset pipelines). One period of that domain bounds their delay, so a reset
# edge is never older than a cycle when it is sampled. In shift mode that period is the
# shift clock's. They have no hold relation to a clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clk and reg_clk crossings
#
# Address and write data (reg_clk to clk) and read data (clk to reg_clk) are held by the
# handshake until its request or acknowledgment has passed a two-stage sfm_sync, which takes
# at least one period of the capturing clock after the first stage samples it. A bound of one
# clk period (943 ps, 5 ns in shift mode) from launch to capture, clock latency ignored,
# therefore keeps every crossing bit settled before it is read, and keeps the synchronizers'
# inputs short too.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]

# the two clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
