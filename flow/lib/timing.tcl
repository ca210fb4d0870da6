# the kit's Liberty at one corner (SS, TT or FF) for the Vt flavours in use, and the macro's
# typical-only view
proc read_libraries {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavor {LVT SLVT} {
    foreach library [glob $directory/asap7sc7p5t_*_${flavor}_${corner}_*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $directory/fakeregfile_128x64.lib
}
