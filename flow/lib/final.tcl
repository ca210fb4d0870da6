# The final files of a routed block in the folder work: the database before the extraction, which
# drops the router's patches, then DEF without obstructions, netlist without physical cells, the
# source database's SDC and the extracted SPEF.
proc write_final_files {work source_db} {
  set block [ord::get_db_block]
  write_db [file join $work 6_final.odb]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def [file join $work 6_final.def]

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $work 6_final.v]
  file copy -force [file join [file dirname $source_db] 6_final.sdc] [file join $work 6_final.sdc]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file join $work 6_final.spef]
}
