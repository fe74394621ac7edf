# sinks by the clock gate or macro that heads their branch
# a branch is traced from each register's clock pin back through the tree's buffers and inverters
# with leaves set, an ungated register's branch is its leaf buffer rather than the root
proc clock_branches {clock skip {leaves 0}} {
  set branches [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    if {[[[$iterm getInst] getMaster] getName] in $skip} continue
    set head $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set net [$iterm getNet]
      set leaf {}
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set head [$inst findITerm CLK]
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
        if {$leaf eq ""} { set leaf [$inst findITerm A] }
        set head [expr {$leaves ? $leaf : "root"}]
      }
    }
    dict lappend branches $head [get_full_name $pin]
  }
  return $branches
}

# mean arrival of each branch, and the median of every sink
proc clock_branch_means {clock skip leaves} {
  set arrivals {}
  set means [dict create]
  dict for {head pins} [clock_branches $clock $skip $leaves] {
    set total 0.0
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      lappend arrivals $arrival
      set total [expr {$total + $arrival}]
    }
    dict set means $head [expr {$total / [llength $pins]}]
  }
  set arrivals [lsort -real $arrivals]
  return [list $means [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
}

# lift early branches toward the registers' median arrival, or toward a given target
# the builder balances gated branches only coarsely, so a delay buffer goes ahead of the clock pin of each gate,
# or of each macro, whose sinks arrive early; a branch that is late, and the ungated registers, keep their tree
# a small buffer into a macro's clock pin steps by 90 ps, so macros get a larger one
# the timer counts a hardened partition among the registers, so its master is named in skip, else its clock pin
# would be taken for an early branch and delayed
# with leaves set, early leaf buffers of the ungated registers are lifted too, and a branch far below the target
# gets one buffer for every step of delay in one pass
# offsets gives a branch whose registers match a pattern a goal that many picoseconds after the target (useful skew)
proc balance_clock_branches {clock tolerance buffer macro_buffer {skip {}} {passes 8} {target {}} {leaves 0} {step 0} {offsets {}}} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    lassign [clock_branch_means $clock $skip $leaves] means median earliest latest
    set goal [expr {$target eq "" ? $median : $target}]
    set early {}
    set branches [clock_branches $clock $skip $leaves]
    dict for {head mean} $means {
      set branch_goal $goal
      dict for {pattern offset} $offsets {
        if {[string match $pattern [lindex [dict get $branches $head] 0]]} { set branch_goal [expr {$goal + $offset}] }
      }
      if {$head ne "root" && $mean < $branch_goal - $tolerance} { lappend early $head [expr {$branch_goal - $mean}] }
    }
    puts [format "clock branches: pass %d, %d branches, median %.1f ps, from %.1f to %.1f ps, %d early of %.1f ps" \
      $pass [dict size $means] $median $earliest $latest [expr {[llength $early] / 2}] $goal]
    if {[llength $early] == 0} break
    foreach {iterm deficit} $early {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_buffer : $buffer}]
      set count [expr {$step > 0 ? max(1, int($deficit / $step)) : 1}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -buffer_name clk_branch_delay_$inserted -net_name clk_branch_delay_$inserted
        incr inserted
      }
    }
    detailed_placement
  }
  puts "clock branches: $inserted delay buffers"
}

# a clock buffer whose loads see more than the given slew takes the next larger buffer
proc size_clock_buffers {block limit {passes 3}} {
  set larger {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {![dict exists $larger [$master getName]]} continue
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$slew > $limit} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $larger [$master getName]]]
        incr resized
      }
    }
    puts "clock slew: pass $pass, $resized drivers resized"
    if {$resized == 0} break
  }
}

# far clock sinks
# a sink far from its net's driver sees the slew of the long wire to it: a register of the partition's setup stage,
# 52.6 um from its leaf's BUFx12 while the leaf's other seven sinks lay within 10 um of it, read 63.46 ps at the
# typical corner in sign-off against the 60 ps limit, and upsizing the driver moved the estimate only from 43.7 to
# 40.4 ps; each register, clock gate or macro clock pin farther than the distance (Manhattan, centre to centre)
# from its driver gets a buffer beside it, shared with the net's other far sinks within a fifth of that distance,
# so that the long wire drives one small input
proc split_far_clock_sinks {block distance cell} {
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [inst_centre [$driver getInst]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} continue
      lassign [inst_centre [$iterm getInst]] x y
      if {(abs($x - $dx) + abs($y - $dy)) / $dbu > $distance} {
        lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    # greedy groups: each ungrouped far sink takes the others near it
    while {[llength $far]} {
      lassign [lindex $far 0] name x y
      set group [list $name]
      set rest {}
      foreach sink [lrange $far 1 end] {
        lassign $sink other ox oy
        if {(abs($ox - $x) + abs($oy - $y)) / $dbu <= $distance / 5.0} {
          lappend group $other
        } else {
          lappend rest $sink
        }
      }
      lappend groups [list [$net getName] $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set far $rest
    }
  }
  set inserted 0
  foreach entry $groups {
    lassign $entry net_name pins x y
    set pin_list {}
    foreach name $pins { lappend pin_list [sta::find_pin $name] }
    insert_buffer -buffer_cell $cell -load_pins $pin_list -location [list $x $y] \
      -buffer_name clk_far_$inserted -net_name clk_far_net_$inserted
    # the command appends a number to the names given, so the new net is found from a load pin
    set new_net [[sta::sta_to_db_pin [lindex $pin_list 0]] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net_name} { error "split_far_clock_sinks: no new net at [lindex $pins 0]" }
    $new_net setSigType CLOCK
    puts [format "clock far sinks: %s, %d pins at (%.1f, %.1f) behind %s" $net_name [llength $pins] $x $y [$new_net getName]]
    incr inserted
  }
  puts "clock far sinks: $inserted buffers"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
