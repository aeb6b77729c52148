# ----------------------------------------------------------------------------
# check_clock.tcl : dfe_clk insertion delay and skew against the window
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl
source $::env(GDE_ROOT)/flow/extract.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set stage   $::env(GDE_STAGE)
set report  clock_$stage.txt

# A top's partitions by instance: master and build folder. The design's map
# gives them in GDE_PARTITIONS (instance, module, build and sign-off folder);
# without it the base design's are read under GDE_OUT.
set partitions [dict create]
if {$level eq "gde_top"} {
  if {[info exists ::env(GDE_PARTITIONS)]} {
    foreach {instance master folder signoff} $::env(GDE_PARTITIONS) {
      dict set partitions $instance [list $master $folder]
    }
  } else {
    foreach {instance master} {u_slice0 gde_slice u_slice1 gde_slice u_slice2 gde_slice u_slice3 gde_slice u_cal gde_cal} {
      dict set partitions $instance [list $master $::env(GDE_OUT)/$master]
    }
  }
}

read_db $results/$stage.odb

# The partitions' views come from the map's folders, not those that
# read_corner_libraries takes for a top.
read_corner_libraries SS [expr {$level eq "gde_top" ? "partitions" : $level}]
set views {}
dict for {instance partition} $partitions {
  lassign $partition master folder
  set view $folder/${master}_slow.lib
  if {$view ni $views} {
    lappend views $view
    read_liberty $view
  }
}
source_wire_rc $level

set ::clock_tree_built 1
read_sdc $::env(GDE_ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]

# The windows hold the tree's own delay, without the derates for on-chip
# variation that the timing checks add on top.
unset_timing_derate

# ============================================================================
# Parasitics
# ============================================================================

# A routed database is extracted. Before routing the clock wires are taken
# as M5, as the tree was built.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted clock_$stage
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ============================================================================
# Windows
# ============================================================================

# group {low high} in ps, from the top pin or the partition pin at SS. The
# design's table gives them in GDE_CLOCK_WINDOWS and GDE_CLOCK_SKEW.
set windows [dict create sinks {270 330}]
if {$level eq "gde_top"} {
  set windows [dict create partitions {225 265} registers {495 595} flat {495 595}]
}
set skew_limit 100
if {[info exists ::env(GDE_CLOCK_WINDOWS)]} {
  set windows [dict create {*}$::env(GDE_CLOCK_WINDOWS)]
}
if {[info exists ::env(GDE_CLOCK_SKEW)]} {
  set skew_limit $::env(GDE_CLOCK_SKEW)
}

# A window given in the environment replaces the level's own, to show that
# the check can fail. Its report then leaves the real one alone.
if {[info exists ::env(GDE_CLOCK_WINDOW)]} {
  set report clock_${stage}_trial.txt
  foreach group [dict keys $windows] {
    dict set windows $group $::env(GDE_CLOCK_WINDOW)
  }
}

# ============================================================================
# Arrivals at the sinks
# ============================================================================

# Register clock pins take in the SRAM clock pins, whose Liberty marks them
# as clocked. At the top a partition's dfe_clk pin is a sink of its own.
proc partition_pin {pin} {
  dict exists $::partitions [get_full_name [$pin instance]]
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins -clock dfe_clk] {
  set group [expr {$level eq "gde_top" ? "registers" : "sinks"}]
  if {[partition_pin $pin]} {
    continue
  }
  dict lappend arrivals $group [list [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
if {$level eq "gde_top"} {
  foreach pin [get_pins -hierarchical */dfe_clk] {
    if {[partition_pin $pin]} {
      dict lappend arrivals partitions [list [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}

# ============================================================================
# Flat view of the top
# ============================================================================

# Each partition pin adds the spread of the partition's own routed tree, as
# its check recorded it in its build folder.
proc partition_tree {instance} {
  lassign [dict get $::partitions $instance] master folder
  set file $folder/clock_6_final.txt
  if {![file exists $file]} {
    error "no clock check of $master at $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^sinks\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)} $text -> low high]} {
    error "no sinks line in $file"
  }
  list $low $high
}

if {$level eq "gde_top"} {
  foreach entry [dict get $arrivals registers] {
    dict lappend arrivals flat $entry
  }
  foreach entry [dict get $arrivals partitions] {
    lassign $entry name early late
    lassign [partition_tree [get_full_name [[get_pins $name] instance]]] low high
    dict lappend arrivals flat [list "$name (inside)" \
      [expr {$early + $low}] [expr {$late + $high}]]
  }
}

# ============================================================================
# Judgement
# ============================================================================

set lines [list [format "%-12s %6s %8s %8s %8s %14s  %s" group sinks min_ps max_ps skew_ps window result]]
set failed 0
dict for {group window} $windows {
  if {![dict exists $arrivals $group]} {
    lappend lines [format "%-12s %6d %8s %8s %8s %14s  %s" $group 0 - - - $window FAIL]
    incr failed
    continue
  }
  set entries [dict get $arrivals $group]
  set early [lsort -real -index 1 $entries]
  set late  [lsort -real -index 2 $entries]
  set low   [lindex $early 0 1]
  set high  [lindex $late end 2]
  set skew  [expr {$high - $low}]
  lassign $window least most
  set result PASS
  if {$low < $least || $high > $most || ($group ne "partitions" && $skew > $skew_limit)} {
    set result FAIL
    incr failed
  }
  lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %14s  %s" $group [llength $entries] \
    $low $high $skew "$least..$most" $result]
  lappend lines [format "  earliest %s" [lindex $early 0 0]]
  lappend lines [format "  latest   %s" [lindex $late end 0]]
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$failed} {
  puts "check_clock: $failed group(s) outside the window"
  exit 1
}
