# the partition's M6 obstruction, put back on its master in the top's final database
# the top is placed and routed with a copy of the partition abstract without its M6 obstruction, and blocks M6
# over each partition itself (flow/lisr_top/bank_views.tcl, flow/lisr_top/pdn.tcl); the final database carries
# the full abstract again, so that it matches the partition's own LEF, against which sign-off compares the layout
proc restore_partition_obstruction {block lef} {
  set source [open $lef]
  set abstract [read $source]
  close $source
  set obs_start [string first "  OBS\n" $abstract]
  if {$obs_start < 0} {
    error "restore_partition_obstruction: $lef has no obstruction section"
  }
  set obs [string range $abstract $obs_start [string first "  END\n" $abstract $obs_start]]
  if {![regexp {    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $obs -> rects]} {
    error "restore_partition_obstruction: $lef has no M6 obstruction"
  }
  set db [ord::get_db]
  set master [$db findMaster lisr_bank]
  set layer [[$db getTech] findLayer M6]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      error "restore_partition_obstruction: the master already has an M6 obstruction"
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $rects] {
    odb::dbBox_create $master $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
    incr count
  }
  puts "partition abstract: $count M6 obstruction rectangles put back"
}
