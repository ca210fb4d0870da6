read_db $::env(ECO_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $::block_dir .. eco_round.tcl]
