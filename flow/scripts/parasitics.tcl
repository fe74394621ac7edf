# extracted parasitics, read back into each corner
# the timer's view of parasitics that extract_parasitics leaves in the session is far lighter than the same
# parasitics read from SPEF into each corner, which is how the sign-off command reads them: on the routed top the
# session reads the clock arrivals over 150 ps early and setup over 180 ps optimistic. The port budgets count from the
# register nearest the mean arrival, which the constraints choose when they are read, so the constraints are
# read after this
proc load_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
