# the interface group of a pin, from the block's pin_groups patterns
proc pin_group {name} {
  foreach {group patterns} $::setup(pin_groups) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  error "pin $name belongs to no interface group"
}
