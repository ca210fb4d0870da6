source [file join [file dirname [file normalize [info script]]] setup.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the channels, M8 and M9 over the whole box
#
# The top has no M7 straps: M7 carries only the via stacks from M8 down to the lanes' M6
# groups, and the rule report holds them to the free M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.144 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.752 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: the M8 straps reach each lane's M6 supply groups through stacked V7 and V6
define_pdn_grid -name lanes -macro -cells $::setup(lane) -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M8} -cut_pitch {0.34 0.08}
