# A saved top database read again with the partition's present flow LEF, so that a global route can
# judge a change of the partition's abstract on an existing placement and tree. The first session
# writes the design as DEF (RELEF_STEP=def); the second reads the kit's LEFs, the flow LEF of the
# partition and that DEF, and writes the new database (RELEF_STEP=db).
switch $::env(RELEF_STEP) {
  def {
    read_db $::env(RELEF_SRC)
    write_def $::env(RELEF_DEF)
  }
  db {
    set lef_dir [file join $::env(PLATFORM_DIR) lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
      asap7sc7p5t_DFFHQNH2V2X asap7sc7p5t_DFFHQNV2X asap7sc7p5t_DFFHQNV4X asap7sc7p5t_DFHV2X} {
      read_lef [file join $lef_dir $name.lef]
    }
    read_lef $::env(RELEF_LANE_LEF)
    read_def $::env(RELEF_DEF)
    write_db $::env(RELEF_DST)
  }
  default {
    error "relef: RELEF_STEP is def or db"
  }
}
