set clk_period 943
set scan_case 0
source [file join [file dirname [info script]] sfm_lane.sdc]
