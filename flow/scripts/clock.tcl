# sinks by the clock gate or macro that heads their branch
# a branch is traced from each register's clock pin back through the tree's buffers and inverters
proc clock_branches {clock skip} {
  set branches [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    if {[[[$iterm getInst] getMaster] getName] in $skip} continue
    set head $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set net [$iterm getNet]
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
        set head root
      }
    }
    dict lappend branches $head [get_full_name $pin]
  }
  return $branches
}

# lift early branches toward the registers' median arrival
# the builder balances gated branches only coarsely, so a delay buffer goes ahead of the clock pin of each gate,
# or of each macro, whose sinks arrive early; a branch that is late, and the ungated registers, keep their tree
# a small buffer into a macro's clock pin steps by 90 ps, so macros get a larger one
# the timer counts a hardened partition among the registers, so its master is named in skip, else its clock pin
# would be taken for an early branch and delayed
proc balance_clock_branches {clock tolerance buffer macro_buffer {skip {}} {passes 8}} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    set means [dict create]
    dict for {head pins} [clock_branches $clock $skip] {
      set total 0.0
      foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        lappend arrivals $arrival
        set total [expr {$total + $arrival}]
      }
      dict set means $head [expr {$total / [llength $pins]}]
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set early {}
    dict for {head mean} $means {
      if {$head ne "root" && $mean < $target - $tolerance} { lappend early $head }
    }
    puts [format "clock branches: pass %d, %d branches, median %.1f ps, from %.1f to %.1f ps, %d early" \
      $pass [dict size $means] $target [lindex $arrivals 0] [lindex $arrivals end] [llength $early]]
    if {[llength $early] == 0} break
    foreach iterm $early {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_buffer : $buffer}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name clk_branch_delay_$inserted -net_name clk_branch_delay_$inserted
      incr inserted
    }
    detailed_placement
  }
  puts "clock branches: $inserted delay buffers"
}
