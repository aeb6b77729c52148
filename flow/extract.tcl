# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database for the timer
# ----------------------------------------------------------------------------

# The extraction reaches the timer through a SPEF, written beside the caller.
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $name.spef
  read_spef $name.spef
}
