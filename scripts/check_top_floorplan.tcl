set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(TOP_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# placements
set upper {}
set lower {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_bank$index]
  if {$inst eq "NULL"} {
    fail "u_bank$index is missing"
    continue
  }
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "u_bank$index stands at [$inst getOrient], not $wanted"
  }
  if {![$inst isFixed]} {
    fail "u_bank$index is not fixed"
  }
  if {$index < 4} { lappend upper $inst } else { lappend lower $inst }
}

# rows, channels and spine
proc check_row {row name} {
  global dbu
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
      if {$channel <= 0 || $channel > 12.0} {
        fail [format "channel of %.3f um before [$inst getName] in the %s row" $channel $name]
      }
      if {[$box yMin] != [$previous yMin]} {
        fail "[$inst getName] is not level with its row"
      }
    }
    set previous $box
  }
}
check_row $upper upper
check_row $lower lower
if {[llength $upper] == 4 && [llength $lower] == 4} {
  set spine [expr {([[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]) / double($dbu)}]
  puts [format "spine: %.3f um" $spine]
  if {$spine < 60.0} {
    fail [format "the spine is only %.3f um high" $spine]
  }
}

# pin sides
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
      if {[$box yMin] == [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
      if {[$box xMax] == [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
      if {[$box xMin] == [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
    }
  }
  return {none none}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(issue|rfwrite)} { set wanted {north {M7}} }
    {^(texreq|texret)} { set wanted {east {M4 M6}} }
    {^setup} { set wanted {west {M4 M6}} }
    default { set wanted {south {M7}} }
  }
  lassign [pin_side $bterm] side layer
  if {$side ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
    lappend misplaced "$name ($side $layer)"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 9]"
}

# routing layers
if {[[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "M7"} {
  fail "the top routes up to routing level [$block getMaxRoutingLayer], not M7"
}

if {$failures > 0} {
  puts "top floorplan check: $failures failures"
  exit 1
}
puts "top floorplan check: pass"
