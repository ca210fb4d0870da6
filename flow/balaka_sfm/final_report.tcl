# The kit gives M8 and M9 no resistance, and the final report's drop analysis of the top's grid
# stops on them (PSM-0021), so they take the extraction rules' figures, as in ir_drop.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
