# ----------------------------------------------------------------------------
# finish.tcl : database, parasitics and timing of the spliced DEF
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/revc/eco.tcl

foreach lef $::env(GDE_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(GDE_FINISH_DEF)
write_round

read_eco_corners $level
source_wire_rc $level
time_eco $level $round.spef $round.spef
record_slack after
