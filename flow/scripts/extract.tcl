# parasitics of a routed database, in a session of its own
# extraction rewrites the wires in memory without the router's patches, so a stage that keeps wires and writes
# its database again must not extract in its own session
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
