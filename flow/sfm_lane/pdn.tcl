source [file join [file dirname [file normalize [info script]]] setup.tcl]

# pdngen builds the rails and straps from the definitions below. Sourced again once pdngen has
# run, the file adds the M6 supply pins.
set power_net [[ord::get_db_block] findNet VDD]
set supply_built [expr {$power_net ne "NULL" && [llength [$power_net getSWires]] > 0}]

if {!$supply_built} {
  # supplies
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails and M5 straps
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $::setup(strap_width) -spacing $::setup(strap_spacing) \
    -pitch $::setup(strap_pitch) -offset $::setup(strap_offset)
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # macros
  #
  # The macro's rails are M4 stripes across its width, so M5 straps over it pick them up. The
  # M6 supply pins that cross the macro join these straps.
  define_pdn_grid -name macro -macro -cells $::setup(macro) -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid macro -layer M5 -width $::setup(strap_width) -spacing $::setup(strap_spacing) \
    -pitch 2.7 -offset 0.6
  add_pdn_connect -grid macro -layers {M4 M5}
} else {
  # M6 supply pins, a VDD and a VSS group of three wires each every supply_pitch
  add_supply_groups $::setup(level) {VDD VSS} $::setup(supply_pitch) 0.06
}
