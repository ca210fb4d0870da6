source [file join [file dirname [file normalize [info script]]] setup.tcl]

# pdngen builds the rails and straps from the definitions below; the same file, sourced again
# once pdngen has run, adds the via stacks down from M8
set power_net [[ord::get_db_block] findNet VDD]
set supply_built [expr {$power_net ne "NULL" && [llength [$power_net getSWires]] > 0}]

if {!$supply_built} {
  # supplies
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails and M5 straps in the channels, M8 and M9 over the whole L
  #
  # Each M5 strap is centred between two reserved M7 tracks (0.432 um plus a multiple of
  # 0.32 um from the die origin), so the M7 stubs of its via stacks stay on free tracks. The M8
  # straps lie over the lanes' M6 supply groups: a VDD strap is centred on a VDD group and its
  # VSS strap 3.84 um higher on a VSS group, and the pitch is three supply periods. pdngen
  # counts an offset from the core's edge to the first strap's centre line.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_y [expr {double([[$block getCoreArea] yMin]) / $units}]
  set lane [$block findInst u_lane0]
  set wires {}
  foreach mpin [[[$lane getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend wires [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set group_centre [tcl::mathop::+ {*}[lrange [lsort -integer $wires] 0 2]]
  set lane_y [expr {([[$lane getBBox] yMin] + $group_centre / 3.0) / $units}]
  set strap_offset [expr {fmod($lane_y - $core_y, 7.68)}]

  define_pdn_grid -name core -voltage_domains CORE -pins {M9}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.424 -pitch 5.12 -offset 0.312
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.24 -pitch 7.68 -offset $strap_offset -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
} else {
  # via stacks: M5 straps and the lanes' M6 supply wires up to the M8 straps
  #
  # pdngen would put wide M6 and M7 pads in these stacks, which the kit allows only on
  # reserved-free tracks at minimum width. Each stack is a single cut a layer on a free M7
  # track, with minimum-width M6 and M7 stubs long enough for the minimum area.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set via56 [block_via [$tech findVia VIA56]]
  set via67 [block_via [$tech findVia VIA67]]
  set via78 [block_via [$tech findVia VIA78]]
  set half_width [expr {[$m7 getWidth] / 2}]
  set stub [expr {round(0.04 * $units)}]
  set track_pitch [$m7 getPitch]

  # free M7 tracks, and every third reserved period for the lanes' stacks
  set free_tracks [track_positions M7]
  set reserved_centres [reserved_positions top]
  set period [expr {[lindex $reserved_centres 1] - [lindex $reserved_centres 0]}]

  proc stack {swire layers x y} {
    upvar m6 m6 m7 m7 stub stub half_width half_width via56 via56 via67 via67 via78 via78
    if {"M5" in $layers} {
      odb::dbSBox_create $swire $via56 $x $y STRIPE
      odb::dbSBox_create $swire $m6 [expr {$x - $stub}] [expr {$y - $half_width}] [expr {$x + $stub}] [expr {$y + $half_width}] STRIPE
    }
    odb::dbSBox_create $swire $via67 $x $y STRIPE
    odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $stub}] [expr {$x + $half_width}] [expr {$y + $stub}] STRIPE
    odb::dbSBox_create $swire $via78 $x $y STRIPE
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set channel_straps {}
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {[$box isVia]} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $m8} {
          lappend straps $rect
        } elseif {[$box getTechLayer] eq $m5} {
          lappend channel_straps $rect
        }
      }
    }

    # channels: two stacks on free tracks 0.128 um apart in each M5 strap, every third M6 track
    # under the M8 strap
    set channel_stacks 0
    set m6_pitch [$m6 getPitch]
    set m6_offset [expr {[lindex [track_positions M6] 0] % $m6_pitch}]
    set step [expr {3 * $m6_pitch}]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      foreach column $channel_straps {
        lassign $column cx0 cy0 cx1 cy1
        if {$cx1 < $sx0 || $cx0 > $sx1 || $cy1 < $sy0 || $cy0 > $sy1} continue
        set xs {}
        foreach track $free_tracks {
          if {$track - $half_width >= $cx0 && $track + $half_width <= $cx1 && $track - $half_width >= $sx0 && $track + $half_width <= $sx1
            && ([llength $xs] == 0 || $track - [lindex $xs end] >= 2 * $track_pitch)} {
            lappend xs $track
          }
        }
        set first [expr {(max($sy0, $cy0) + $stub) / $m6_pitch * $m6_pitch + $m6_offset + $m6_pitch}]
        for {set y $first} {$y + $stub <= min($sy1, $cy1)} {incr y $step} {
          foreach x $xs {
            stack $swire {M5 M6} $x $y
            incr channel_stacks
          }
        }
      }
    }

    # lanes: the first wire of a group and the third share a stub, the middle wire takes the
    # track two over, so neighbouring cuts keep their spacing
    set lane_stacks 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      # every lane stands unflipped, so its pins only move by its origin
      if {[$inst getOrient] ne "R0"} {
        error "supply: [$inst getName] is not in R0"
      }
      lassign [$inst getOrigin] origin_x origin_y
      set wires {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m6} {
            lappend wires [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set covered {}
        foreach wire $wires {
          lassign $wire wx0 wy0 wx1 wy1
          if {$wy0 - $stub >= $sy0 && $wy1 + $stub <= $sy1} {
            lappend covered $wire
          }
        }
        if {![llength $covered]} continue
        set covered [lsort -integer -index 1 $covered]
        lassign [lindex $covered 0] wx0 wy0 wx1 wy1
        set x_low [expr {max($wx0, $sx0) + $units}]
        set x_high [expr {min($wx1, $sx1) - $units}]
        set base [lindex $reserved_centres 0]
        for {set r [expr {$base + (($x_low - $base) / (3 * $period) + 1) * 3 * $period}]} {$r + $period < $x_high} {incr r [expr {3 * $period}]} {
          set x [expr {$r + $track_pitch}]
          foreach wire $covered index {0 1 2} {
            if {$wire eq ""} continue
            lassign $wire wx0 wy0 wx1 wy1
            set y [expr {($wy0 + $wy1) / 2}]
            set track_x [expr {$index == 1 ? $x + 2 * $track_pitch : $x}]
            stack $swire {M6} $track_x $y
            incr lane_stacks
          }
        }
      }
    }
    puts "supply: $net_name has $channel_stacks stacks from M5 and $lane_stacks from the lanes' M6 wires to M8"
    if {$channel_stacks == 0 || $lane_stacks == 0} {
      error "supply: $net_name is not joined to M8 in the channels or in the lanes"
    }
  }
}
