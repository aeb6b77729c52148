# ----------------------------------------------------------------------------
# report_place.tcl : cells, utilization and slack of a placed level
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set stage   [expr {[info exists ::env(GDE_STAGE)] ? $::env(GDE_STAGE) : "3_place"}]

read_db $results/$stage.odb
read_corner_libraries SS $level
source_wire_rc $level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# ============================================================================
# Cells and utilization
# ============================================================================

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

lappend lines [format "%-28s %s" level $level]
lappend lines [format "%-28s %.3f x %.3f" "die (um)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
lappend lines [format "%-28s %.3f x %.3f" "core (um)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "%-28s %d" "cells" $cells]
lappend lines [format "%-28s %d" "flip-flops" $flops]
lappend lines [format "%-28s %.1f" "cell area (um2)" $cell_area]
lappend lines [format "%-28s %.1f" "macro area (um2)" $macro_area]
lappend lines [format "%-28s %.1f" "utilization (%)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
lappend lines [format "%-28s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / max($cells, 1)}]]

# ============================================================================
# Setup slack in the functional mode
# ============================================================================

proc time_functional {level period} {
  global gde_mode dfe_period
  set gde_mode func
  set dfe_period $period
  read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
  estimate_parasitics -placement
}

proc count_near {margin} {
  set file near_ends.txt
  report_checks -path_delay max -slack_max $margin -group_path_count 1000000 -format end > $file
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

time_functional $level 930
lappend lines [format "%-28s %.1f" "WNS at 930 ps (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "%-28s %.1f" "TNS at 930 ps (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 5 > paths_930.txt

time_functional $level 893
lappend lines [format "%-28s %.1f" "WNS at 893 ps (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "%-28s %.1f" "TNS at 893 ps (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "%-28s %d" "endpoints under 40 ps at 893" [count_near 40]]
report_checks -path_delay max -group_path_count 5 > paths_893.txt

set out [open report.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
