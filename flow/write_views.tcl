# ----------------------------------------------------------------------------
# write_views.tcl : LEF and timing views of a partition
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl
source $::env(GDE_ROOT)/flow/extract.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set corner  $::env(GDE_CORNER)
set stage   [expr {[info exists ::env(GDE_STAGE)] ? $::env(GDE_STAGE) : "3_place"}]
set view    [dict get {SS slow TT typical FF fast} $corner]

read_db $results/$stage.odb

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
read_corner_libraries $corner $level
source_wire_rc $level

# Without the port driver, which write_timing_model would count into every
# arc of the view.
set gde_views 1
if {$stage eq "3_place"} {
  read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
  estimate_parasitics -placement
} else {
  # the routed tree, extracted before the SDC takes its mean arrival, so
  # that the view carries its delay
  if {[info exists ::env(GDE_VIEWS_SPEF)]} {
    read_spef $::env(GDE_VIEWS_SPEF)
  } else {
    read_extracted views_$corner
  }
  set ::clock_tree_built 1
  read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$view ${level}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level.lef
}
