# ----------------------------------------------------------------------------
# check_gp.tcl : checks after global placement, under laypnr's guards
# ----------------------------------------------------------------------------
# laypnr runs this under --no-guess, so that a constraint that names nothing
# stops the run. The run ends on the clock and timing checks alone: before
# the tree and legalization the others read ideal clocks and loose rows.

check_run {clocked timed}

source $::env(GDE_ROOT)/flow/check_gp.tcl
