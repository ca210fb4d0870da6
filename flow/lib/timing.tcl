# the kit's Liberty at one corner (SS, TT or FF) for the Vt flavours in use, and the macro's
# typical-only view
proc read_libraries {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavor {LVT SLVT} {
    foreach library [glob $directory/asap7sc7p5t_*_${flavor}_${corner}_*.lib*] {
      read_liberty $library
    }
  }
  # regular-Vt buffers and inverters come only from the Vt swap stage
  read_liberty [glob $directory/asap7sc7p5t_INVBUF_RVT_${corner}_*.lib*]
  read_liberty $directory/fakeregfile_128x64.lib
}

# write_timing_model counts a clock port's driving cell into every arc, so views are timed from
# the constraints with the clock ports left undriven. The driver may be set in a file that the
# SDC sources, so set_driving_cell leaves out the clock ports while the SDC is read.
proc read_sdc_undriven_clocks {sdc} {
  rename ::set_driving_cell ::set_driving_cell_as_written
  set ::undriven_clock_ports 0
  proc ::set_driving_cell {args} {
    set plain [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $plain} {
        lappend kept $port
      } else {
        incr ::undriven_clock_ports
      }
    }
    if {[llength $kept]} {
      ::set_driving_cell_as_written {*}[lrange $args 0 end-1] $kept
    }
  }
  set code [catch {read_sdc $sdc} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_as_written ::set_driving_cell
  if {$code} {
    error $message
  }
  if {!$::undriven_clock_ports} {
    error "$sdc sets no driving cell on a clock port"
  }
}
