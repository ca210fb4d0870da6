set clk_period 943
set reg_clk_period 4000
set scan_case 0
source [file join [file dirname [info script]] balaka_sfm.sdc]
