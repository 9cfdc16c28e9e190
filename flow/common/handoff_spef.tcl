read_db $::env(ODB)

# The platform's rules hold a single process corner, so every corner's file is
# written from the one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach spef $::env(SPEFS) {
  write_spef $spef
}
