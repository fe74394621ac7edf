# m7 straps out of the north port band
# over u_bank1 and u_bank2 every m7 track is needed by a north port wire, and a routing cell that holds a
# strap has no room left, so the straps stop at the upper partitions' edge inside the band; the partitions'
# m6 straps still reach m7 on both sides of it
proc clear_north_band {block} {
  set dbu [$block getDbUnitsPerMicron]
  set band_left 1e12
  set band_right -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^(issue|rfwrite)} [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set band_left [expr {min($band_left, [$box xMin])}]
        set band_right [expr {max($band_right, [$box xMax])}]
      }
    }
  }
  set margin [expr {round(1.0 * $dbu)}]
  set band_left [expr {$band_left - $margin}]
  set band_right [expr {$band_right + $margin}]
  set m7 [[[$block getDataBase] getTech] findLayer M7]

  # straps are cut over the upper partitions and dropped north of them, since the margin there holds no rows
  set cut 0
  set removed_vias 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    set partition [$inst getBBox]
    set left [expr {max($band_left, [$partition xMin])}]
    set right [expr {min($band_right, [$partition xMax])}]
    if {$left >= $right} continue
    set bottom [$partition yMin]
    set top [$partition yMax]
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
              odb::dbSBox_destroy $box
              incr removed_vias
            }
          } elseif {[$box getTechLayer] eq $m7} {
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            odb::dbSBox_destroy $box
            if {$y1 < $bottom} { odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $bottom STRIPE }
            incr cut
          }
        }
      }
    }
  }
  puts [format "north band: x %.3f to %.3f um, %d m7 straps cut over the partitions, %d vias removed" \
    [expr {$band_left / double($dbu)}] [expr {$band_right / double($dbu)}] $cut $removed_vias]
}
