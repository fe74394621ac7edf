# slow corner liberty, every flavour the flow may use, and the sram's only view
proc read_slow_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] { read_liberty $lib }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}
