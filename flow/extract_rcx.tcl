# ----------------------------------------------------------------------------
# extract_rcx.tcl : OpenRCX parasitics of a routed DEF
# ----------------------------------------------------------------------------

# The layout tool's own extractor reads 18 to 24% more capacitance a micron
# on M2 and up to 9% more on M3 to M7 than OpenRCX on the same rules file,
# and the sign-off parasitics come from OpenRCX (runs/r11_correlation.rst).
# ECO rounds therefore take their parasitics from here, through the round's
# DEF.

foreach lef $::env(GDE_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(GDE_EXTRACT_DEF)

# Via resistance
# The platform gives the cut resistances in kilohms for the estimates only.
# OpenRCX reads them off the cut layers, in ohms.
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "no via resistance found in the platform's setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(GDE_EXTRACT_SPEF)
