# constrained endpoints
proc check_unconstrained {} {
  if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    error "the constraints leave endpoints or registers untimed"
  }
}

# macros inside the core and on grid
proc check_macros {block} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] is not inside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
      error "macro [$inst getName] is not fixed"
    }
  }
}

# supply connections
proc check_supply {block} {
  global_connect
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
