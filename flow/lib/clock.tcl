# the clock gate that a register's clock passes last, or the clock port's name
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock: [$inst getName] has an undriven clock"
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc register_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend arrivals [clock_branch $inst] $arrival
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tree builder balances the branches behind clock gates only coarsely, and a gated branch
# can reach its registers 50 ps ahead of the rest. Port budgets count from the mean arrival,
# so every branch that is early by more than the tolerance gets buffers ahead of its gate.
proc balance_clock_branches {buffer_master tolerance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set all {}
    dict for {branch values} $arrivals {
      lappend all {*}$values
    }
    set target [mean $all]
    set early 0
    dict for {branch values} $arrivals {
      set gate [$block findInst $branch]
      if {$gate eq "NULL"} {
        continue
      }
      set lag [expr {$target - [mean $values]}]
      if {$lag <= $tolerance} {
        continue
      }
      incr early
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set name clock_balance_$added
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr added
      puts [format "clock: pass %d, %s %.1f ps early, one buffer ahead of its gate" $pass $branch $lag]
    }
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "clock: pass %d, mean %.1f ps, spread %.1f ps, %d early branches" $pass $target $spread $early]
    if {$early == 0} {
      break
    }
  }
  puts "clock: $added balancing buffers"
}
