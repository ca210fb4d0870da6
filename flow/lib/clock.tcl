# the cell that drives a register's clock pin (a leaf buffer or a clock gate), or the clock port
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "clock: [$inst getName] has an undriven clock"
  }
  return [[$driver getInst] getName]
}

# the clock port behind a register, through the tree's buffers and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock: [$inst getName] has an undriven clock"
    }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      error "clock: [$cell getName] in the clock of [$inst getName] is neither a buffer nor a clock gate"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "clock: [$cell getName] ([[$cell getMaster] getName]) in the clock of [$inst getName] has no input net"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# {clock {leaf {arrivals}}} for every register
proc register_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      error "clock: [$inst getName] ([[$inst getMaster] getName]) has no clock net"
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict update arrivals [clock_root $inst] leaves {
      dict lappend leaves [clock_leaf $inst] $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tree builder balances the branches behind clock gates only coarsely, and a leaf can reach
# its registers 45 ps ahead of the mean, which is where port budgets count from. Every leaf that
# is early by more than the tolerance gets a buffer ahead of its driver, one a pass.
proc balance_clock_leaves {buffer_master tolerance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set early 0
    dict for {clock leaves} [register_clock_arrivals] {
      set all {}
      dict for {leaf values} $leaves {
        lappend all {*}$values
      }

      # the first pass fixes each clock's target, so that the leaves moved later do not drag it along
      if {$pass == 1} {
        dict set targets $clock [mean $all]
      }
      set target [dict get $targets $clock]
      dict for {leaf values} $leaves {
        set driver [$block findInst $leaf]
        if {$driver eq "NULL"} {
          continue
        }
        set lag [expr {$target - [mean $values]}]
        if {$lag <= $tolerance} {
          continue
        }
        incr early
        set clock_pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set net [$clock_pin getNet]
        set name clock_balance_$added
        set buffer [odb::dbInst_create $block $master $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        puts [format "clock: pass %d, %s %s %.1f ps early" $pass $clock $leaf $lag]
      }
      set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      puts [format "clock: pass %d, %s target %.1f ps, mean %.1f ps, spread %.1f ps" $pass $clock $target [mean $all] $spread]
    }
    puts "clock: pass $pass, $early early leaves"
    if {$early == 0} {
      break
    }
  }
  puts "clock: $added balancing buffers"
}
