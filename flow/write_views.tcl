# ----------------------------------------------------------------------------
# write_views.tcl : LEF and timing views of a placed partition
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set corner  $::env(GDE_CORNER)
set view    [dict get {SS slow TT typical FF fast} $corner]

read_db $results/3_place.odb

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
read_corner_libraries $corner $level
source_wire_rc $level

# Without the port driver, which write_timing_model would count into every
# arc of the view.
set gde_views 1
read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$view ${level}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level.lef
}
