set clk_period 5000
set reg_clk_period 5000
set scan_case 1
source [file join [file dirname [info script]] balaka_sfm.sdc]
