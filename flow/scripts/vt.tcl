# slvt to lvt where timing has room
# synthesis picks slvt on paths with hundreds of ps to spare, and the share of slvt cells is capped at 28%
proc recover_slvt {threshold_ps} {
  set swapped 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $threshold_ps} {
      replace_cell $inst [regsub {_SL$} $master _L]
      incr swapped
    }
  }
  return $swapped
}

proc report_flavours {block} {
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  dict for {flavour count} $flavours {
    puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}
