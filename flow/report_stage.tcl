# ----------------------------------------------------------------------------
# report_stage.tcl : slack, area and routing of one stage at one corner
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl
source $::env(GDE_ROOT)/flow/extract.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set stage   $::env(GDE_STAGE)
set corner  $::env(GDE_CORNER)

read_db $results/$stage.odb
read_corner_libraries $corner $level
source_wire_rc $level

# ============================================================================
# Parasitics by stage
# ============================================================================

# The SDC takes its port budgets from the registers' mean clock arrival at
# the time it is read, so the wires are annotated first.
proc time_functional {level period} {
  global gde_mode dfe_period stage
  if {![info exists ::gde_annotated]} {
    if {[string match 5_1_grt* $stage]} {
      estimate_parasitics -global_routing
    } elseif {[string match 4_* $stage] || [string match 3_* $stage]} {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    } else {
      read_extracted report_${stage}_$::corner
    }
    set ::gde_annotated 1
  }
  set gde_mode func
  set dfe_period $period
  # before the tree, clocks stay ideal
  set placed [string match 3_* $stage]
  set ::clock_tree_built [expr {!$placed}]
  read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
  if {!$placed} {
    set_propagated_clock [all_clocks]
  }
}

set lines {}
proc record {name value} {
  global lines corner
  lappend lines [format "%-34s %s" "$name ($corner)" $value]
}

# ============================================================================
# Slack
# ============================================================================

# The base reports at its sign-off and build periods, and the derivative
# at its own (GDE_REPORT_PERIODS, the hold period last).
set periods {930 893}
if {[info exists ::env(GDE_REPORT_PERIODS)]} {
  set periods $::env(GDE_REPORT_PERIODS)
}

if {$corner eq "SS"} {
  foreach period $periods {
    time_functional $level $period
    record "WNS at $period ps (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    record "TNS at $period ps (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    report_checks -path_delay max -group_path_count 5 > paths_${stage}_$period.txt
  }
} else {
  time_functional $level [lindex $periods 0]
  record "worst hold (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay min -group_path_count 5 > paths_${stage}_hold_$corner.txt
}

# ============================================================================
# Cells and area
# ============================================================================

if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed [expr {$fixed + $size}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  record "cells" $cells
  record "cell area (um2)" [format %.1f $area]
  record "utilization (%)" [format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]]
}

set out [open report_${stage}_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
