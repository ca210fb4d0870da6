# The kit gives M8 and M9 no resistance, and a drop analysis of the top's grid stops on them
# (PSM-0021), so they take the extraction rules' figures. Sourced by ir_drop.tcl and, as
# PRE_FINAL_REPORT_TCL, by the flow's final report.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
