source [file join [file dirname [file normalize [info script]]] setup.tcl]

# after the floorplan the flops are swapped, and after global placement they are stitched
if {[llength [scan_flops]] == 0} {
  swap_scan_flops $::setup(scan_enable)
} else {
  stitch_scan_chains 0 $::setup(scan_chains) $::setup(scan_band_rows) [scan_flops]
}
