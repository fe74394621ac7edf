# m7 straps
# vdd and vss alternate every 5.4 um across the die, with the die centre midway between two straps, so the
# north and south port wires take the free tracks between them
set m7_strap_width 0.544
set m7_strap_step 5.4

proc m7_first_strap {block} {
  global m7_strap_width m7_strap_step
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set first [expr {fmod($centre - $m7_strap_step / 2, $m7_strap_step)}]
  if {$first < $m7_strap_width} {
    set first [expr {$first + $m7_strap_step}]
  }
  return $first
}

# m7 tracks that a port wire can take, every second one, clear of the straps
proc m7_free_tracks {block centre count} {
  global m7_strap_width m7_strap_step
  set first [m7_first_strap $block]
  set clearance [expr {$m7_strap_width / 2 + 0.016 + 0.064}]
  set middle [expr {2 * round(($centre - 0.016) / 0.128)}]
  set below {}
  set above {}
  for {set step 0} {[llength $below] < $count / 2 || [llength $above] < $count - $count / 2} {incr step} {
    foreach track [list [expr {$middle - 2 - 2 * $step}] [expr {$middle + 2 * $step}]] {
      set x [expr {0.016 + 0.064 * $track}]
      set offset [expr {fmod($x - $first, $m7_strap_step)}]
      if {$offset < 0} { set offset [expr {$offset + $m7_strap_step}] }
      if {$offset < $clearance || $m7_strap_step - $offset < $clearance} continue
      if {$track < $middle && [llength $below] < $count / 2} {
        lappend below $x
      } elseif {$track >= $middle && [llength $above] < $count - $count / 2} {
        lappend above $x
      }
    }
  }
  return [concat [lreverse $below] $above]
}

# spine between the two rows of partitions, over the whole width of the die
proc spine_box {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bottom [$die yMin]
  set top [$die yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
}
