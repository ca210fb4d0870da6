source [file join [file dirname [file normalize [info script]]] setup.tcl]

# fences first, so that the chains are stitched where the cells finally sit
if {$::env(FENCES)} {
  source [file join $::block_dir fences.tcl]
}
source [file join $::block_dir scan.tcl]
