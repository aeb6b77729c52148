# ----------------------------------------------------------------------------
# fronthaul_lane.tcl : flat slack of the fronthaul lane into a slice
# ----------------------------------------------------------------------------

set root    $::env(GDE_ROOT)
set out     $::env(GDE_OUT)
set corner  $::env(GDE_CORNER)
set stage   $::env(GDE_FLAT_STAGE)
set slice   $::env(GDE_LANE_SLICE)
set periods $::env(GDE_LANE_PERIODS)
set here    [pwd]

# ============================================================================
# Inputs
# ============================================================================

# A revision reads its own folder, sign-off runs and SDCs. A top-only
# revision takes its partitions from the folders that GDE_PARTITION_OUT and
# GDE_PARTITION_SIGNOFF name.
set signoff       $out/signoff
set partition_out $out
set sdc_dir       constraints
foreach {name variable} {signoff GDE_SIGNOFF partition_out GDE_PARTITION_OUT sdc_dir GDE_SDC_DIR} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set partition_signoff $signoff
if {[info exists ::env(GDE_PARTITION_SIGNOFF)]} {
  set partition_signoff $::env(GDE_PARTITION_SIGNOFF)
}

# The design's map, where given, names each partition copy's module and
# folders and the top's (GDE_PARTITIONS: instance, module, build and sign-off
# folder; GDE_TOP_*). The partitions' netlists are read before the top's.
set copies   [dict create]
set netlists [dict create]
set spefs    [dict create]
if {[info exists ::env(GDE_PARTITIONS)]} {
  foreach {copy module build signoff_folder} $::env(GDE_PARTITIONS) {
    dict set copies $copy $module
    dict set netlists $module $build/${module}_$stage.v
    dict set spefs $module $signoff_folder/parasitics/$corner.spef
  }
  set top $::env(GDE_TOP_MODULE)
  dict set netlists $top $::env(GDE_TOP_BUILD)/${top}_$stage.v
  dict set spefs $top $::env(GDE_TOP_SIGNOFF)/parasitics/$corner.spef
} else {
  set copies [dict create u_slice0 gde_slice u_slice1 gde_slice u_slice2 gde_slice u_slice3 gde_slice u_cal gde_cal]
  set top gde_top
  foreach level {gde_slice gde_cal gde_top} {
    set own [expr {$level eq "gde_top"}]
    dict set netlists $level [expr {$own ? $out : $partition_out}]/$level/${level}_$stage.v
    dict set spefs $level [expr {$own ? $signoff : $partition_signoff}]/$level/parasitics/$corner.spef
  }
}
set levels [dict keys $netlists]

foreach level $levels {
  foreach file [list [dict get $netlists $level] [dict get $spefs $level]] {
    if {![file isfile $file] || [file size $file] == 0} {
      puts "Error: missing $file"
      exit 1
    }
  }
}

# ============================================================================
# Libraries
# ============================================================================

# Clock gates lose their clock arc's condition, as in flat_timing.tcl.
file mkdir lib
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      set file lib/[file tail $file]
      set stream [open $file.[pid] w]
      puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $stream
      file rename -force $file.[pid] $file
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach level $levels {
  read_verilog [dict get $netlists $level]
}
link_design $top

# The timing graph is built before the parasitics are read, as in
# flat_timing.tcl.
with_output_to_variable before {
  report_parasitic_annotation
}

read_spef [dict get $spefs $top]
dict for {copy level} $copies {
  read_spef -path $copy [dict get $spefs $level]
}
report_parasitic_annotation

# ============================================================================
# Lane
# ============================================================================

# The lane's ports, as gde_top.sv connects them to the slice
set index [string range $slice end end]
set names {}
foreach {bus width} {fh_valid 1 fh_first 1 fh_ant 3 fh_i 16 fh_q 16} {
  for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
}
set lane [get_ports $names]

# ============================================================================
# Slack at each period
# ============================================================================

# Delay of a path up to the last point in the top and over the rest. The net
# that crosses into the slice is counted apart, since the top's and the
# slice's parasitics meet on it.
proc split_path {path slice} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set last_top $start
  set first_slice ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[string match $slice/* $pin]} {
      if {$first_slice eq ""} {
        set first_slice $arrival
      }
    } else {
      set last_top $arrival
    }
  }
  set end [get_property [lindex $points end] arrival]
  return [list [expr {$last_top - $start}] [expr {$first_slice - $last_top}] [expr {$end - $first_slice}] $end]
}

# The SDC is read as flat_timing.tcl reads it: the revision's functional
# mode first, then the top's file at each period, so that the port delays
# refer to a propagated clock.
cd $root
read_sdc $sdc_dir/gde_top_func.sdc
cd $here
set_propagated_clock [all_clocks]

set starts [dict create]
foreach port $lane {
  dict set starts [get_full_name $port] 1
}

set rows {}
foreach period $periods {
  set gde_mode   func
  set dfe_period $period
  set apb_period 10000
  cd $root
  read_sdc constraints/gde_top.sdc
  cd $here
  set_propagated_clock [all_clocks]

  # The top's SDC holds no SRAM, so their derate is set here as in
  # flat_timing.tcl.
  set srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram_32x46}]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
  report_worst_slack -max

  # The timer (OpenSTA 3.1.0) stopped at times on this flat design, among
  # other places in a query from the lane's ports. The lane's paths are
  # therefore picked out of every endpoint's worst path. The timer frees the
  # paths of one query at the next, so each is read at once.
  set ends {}
  set every {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 400] {
    lappend every [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {[dict exists $starts [get_full_name [get_property $path startpoint]]]} {
      lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] {*}[split_path $path $slice]]
    }
  }
  set ends [lsort -real -index 0 $ends]
  lassign [lindex $ends 0] setup start end top crossing inside arrival
  set under [llength [lmap row $ends {expr {[lindex $row 0] < 40 ? 1 : [continue]}}]]

  set hold -
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 600] {
    if {[dict exists $starts [get_full_name [get_property $path startpoint]]]} {
      set hold [expr {$hold eq "-" ? [get_property $path slack] : min($hold, [get_property $path slack])}]
    }
  }
  set required [expr {$setup + $arrival}]
  lappend rows [list $period $setup $hold $top $crossing $inside $arrival $required $under [llength $ends] $start $end]
  dict set worst_paths $period $every
}

# ============================================================================
# Path groups
# ============================================================================

# Worst setup slack of further groups, named with start and end patterns in
# GDE_LANE_GROUPS, among the endpoints' worst paths at each period: the
# derivative's record compares them with revision D1's.
if {[info exists ::env(GDE_LANE_GROUPS)]} {
  set stream [open groups.txt w]
  puts $stream [format "%-7s %-24s %8s %6s  %s" period group setup ends "worst path"]
  foreach period $periods {
    foreach group $::env(GDE_LANE_GROUPS) {
      lassign $group name from to
      set found {}
      foreach row [dict get $worst_paths $period] {
        lassign $row slack start end
        set start_in 0
        set end_in 0
        foreach pattern $from {
          set start_in [expr {$start_in || [string match $pattern $start]}]
        }
        foreach pattern $to {
          set end_in [expr {$end_in || [string match $pattern $end]}]
        }
        if {$start_in && $end_in} {
          lappend found $row
        }
      }
      if {![llength $found]} {
        puts $stream [format "%-7s %-24s %8s %6d  none" $period $name - 0]
        continue
      }
      lassign [lindex [lsort -real -index 0 $found] 0] slack start end
      puts $stream [format "%-7s %-24s %8.1f %6d  %s -> %s" $period $name $slack [llength $found] $start $end]
    }
  }
  close $stream
}

# ============================================================================
# Result
# ============================================================================

set stream [open lane.txt w]
puts $stream [format "%-7s %8s %8s %8s %9s %8s %8s %9s %7s %5s  %s" \
  period setup hold top crossing slice arrival required under40 ends "worst path"]
foreach row $rows {
  lassign $row period setup hold top crossing inside arrival required under ends start end
  if {$hold ne "-"} {
    set hold [format %.1f $hold]
  }
  puts $stream [format "%-7s %8.1f %8s %8.1f %9.1f %8.1f %8.1f %9.1f %7d %5d  %s -> %s" \
    $period $setup $hold $top $crossing $inside $arrival $required $under $ends $start $end]
}
close $stream

# ============================================================================
# Path excerpts
# ============================================================================

# Last, so that a stop of the timer here leaves the figures written.
foreach row $rows {
  lassign $row period
  set end [lindex $row end]
  set gde_mode   func
  set dfe_period $period
  cd $root
  read_sdc constraints/gde_top.sdc
  cd $here
  set_propagated_clock [all_clocks]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
  report_checks -path_delay max -to [get_pins $end] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > lane_$period.rpt
}
