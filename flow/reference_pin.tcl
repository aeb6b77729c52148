# ----------------------------------------------------------------------------
# reference_pin.tcl : the port budgets' reference register under one timer
# ----------------------------------------------------------------------------
# Reads one layout with one corner's parasitics, reads the SDC as the rounds
# and the sign-off run do, and prints the mean clock arrival that the SDC's
# helper measured, the number of registers it counted, and the setup path to
# one endpoint with the register whose clock pin the input delays count from.
# Run it in the layout tool and in OpenROAD on the same files to compare the
# two timers.
#
#   GDE_ROOT, FLOW_HOME  as for the flow
#   GDE_REF_LEVEL        level, for its libraries
#   GDE_REF_ODB          database that the running program reads
#   GDE_REF_SPEF         SS parasitics
#   GDE_REF_SDC          functional SDC
#   GDE_REF_END          endpoint pin of a port path

source $::env(GDE_ROOT)/flow/libraries.tcl

read_db $::env(GDE_REF_ODB)
read_corner_libraries SS $::env(GDE_REF_LEVEL)
read_spef $::env(GDE_REF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GDE_REF_SDC)
set_propagated_clock [all_clocks]

# The helper has one branch for OpenSTA's inner commands and one for
# programs without them; each measures the registers its own way.
if {[info commands ::clock_arrival::measure] ne ""} {
  lassign [::clock_arrival::measure dfe_clk] name pins means
  dict for {corner mean} $means {
    puts [format "reference: mean %.4f ps over %d registers" [expr {$mean * 1e12}] [dict size $pins]]
  }
} else {
  dict for {corner pins} [::clock_arrival::sinks dfe_clk] {
    puts [format "reference: mean %.4f ps over %d registers" [::clock_arrival::mean $pins] [dict size $pins]]
  }
}
report_checks -path_delay max -to [get_pins $::env(GDE_REF_END)] \
  -format full_clock_expanded -digits 4
