# ----------------------------------------------------------------------------
# report_groups.tcl : slack of the top's long paths at one stage
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl
source $::env(GDE_ROOT)/flow/extract.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set stage   $::env(GDE_STAGE)
set period  $::env(GDE_GROUPS_PERIOD)

read_db $results/$stage.odb
read_corner_libraries SS $level
source_wire_rc $level

# ============================================================================
# Parasitics and constraints by stage
# ============================================================================

# Placement is judged with ideal clocks and estimated wires, global route on
# its own estimate, a routed stage on its extraction.
set placed [string match 3_* $stage]
if {$placed} {
  estimate_parasitics -placement
} elseif {[string match 5_1_grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  read_extracted groups_$stage
}
set gde_mode func
set dfe_period $period
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Groups
# ============================================================================

# the fronthaul lane of slice 3, as gde_top.sv connects it
set lane {}
foreach {bus width} {fh_valid 1 fh_first 1 fh_ant 3 fh_i 16 fh_q 16} {
  for {set bit [expr {3 * $width}]} {$bit < 4 * $width} {incr bit} {
    lappend lane "$bus\[$bit\]"
  }
}

set groups [list \
  broadcast_slice0 [get_cells {u_broadcast.* u_coef_store.*}] [get_pins u_slice0/coef_*] \
  broadcast_slice1 [get_cells {u_broadcast.* u_coef_store.*}] [get_pins u_slice1/coef_*] \
  broadcast_slice2 [get_cells {u_broadcast.* u_coef_store.*}] [get_pins u_slice2/coef_*] \
  broadcast_slice3 [get_cells {u_broadcast.* u_coef_store.*}] [get_pins u_slice3/coef_*] \
  estimates_store  [get_pins u_cal/est_*] [get_cells u_coef_store.*] \
  fronthaul_slice3 [get_ports $lane] [get_pins u_slice3/fh_*] \
  cfr_slice0       [get_pins u_slice0/cfr_*] [get_ports cfr_*]]

set lines [list [format "%-18s %9s  %s" group setup "worst path"]]
foreach {name from to} $groups {
  if {![llength $from] || ![llength $to]} {
    error "group $name matches no start or no end"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    lappend lines [format "%-18s %9s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  lappend lines [format "%-18s %9.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open groups_${stage}_$period.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
