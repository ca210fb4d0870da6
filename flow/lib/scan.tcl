proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, so each flop is rebuilt under its own
# name rather than swapped in place.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      if {[string match DFF* $master_name]} {
        lappend kept $master_name
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  foreach {master count} [lsort -stride 2 -index 0 [count_names $kept]] {
    puts "scan: $count $master left as they are"
  }
}

proc count_names {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  return $counts
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties scan_out low. The chain's last output takes the place of the tie, behind the
# port buffer that buffer_ports may have put in front of the port.
proc end_chain {port chain_net} {
  set sink [[ord::get_db_block] findBTerm $port]
  set net [$sink getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: $port is not tied low in the netlist"
  }
  $sink disconnect
  $sink connect $chain_net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Chains follow a serpentine through bands of rows, so each one covers one stretch of the core.
proc stitch_scan_chains {chains band_rows} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {$band_rows * [$site getHeight]}]
  set ordered {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band_index [expr {$y / $band}]
    set key [expr {$band_index % 2 ? -$x : $x}]
    lappend ordered [list $band_index $key [$flop getName] $flop]
  }
  # lsort is stable, so the sort by band keeps the serpentine order inside each band
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach item [lrange $ordered $first $last] {
      set flop [lindex $item 3]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $source
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $source
      }
    }

    end_chain "scan_out\[$chain\]" $source
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}
