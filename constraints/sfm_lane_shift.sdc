set clk_period 5000
set scan_case 1
source [file join [file dirname [info script]] sfm_lane.sdc]
