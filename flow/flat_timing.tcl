# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the whole hierarchy
# ----------------------------------------------------------------------------

set root   $::env(GDE_ROOT)
set out    $::env(GDE_OUT)
set mode   $::env(GDE_MODE)
set corner $::env(GDE_CORNER)
set stage  $::env(GDE_FLAT_STAGE)
set spef   [expr {$::env(GDE_FLAT_SPEF) ne "none"}]
set here   [pwd]
set run    ${mode}_$corner

# A session that cannot read its inputs still leaves its row, so that the
# summary shows which session stopped and why.
proc give_up {reason} {
  global mode corner run out
  set reason [string map [list $out/ {} "Error: " {}] [lindex [split $reason \n] 0]]
  set stream [open $run.txt w]
  puts $stream [format "%-6s %-6s FAIL (%s)" $mode $corner $reason]
  close $stream
  puts "Error: $reason"
  exit 1
}

proc attempt {args} {
  if {[catch {uplevel #0 $args} message]} {
    give_up $message
  }
}

file delete $run.txt

# ============================================================================
# Inputs
# ============================================================================

# Each partition copy's module, and each module's build and sign-off
# folders, from the design's map (GDE_PARTITIONS: instance, module, build and
# sign-off folder; GDE_TOP_*). Without it the base design is read under
# GDE_OUT. The partitions' netlists are read before the top's.
set copies  [dict create]
set folders [dict create]
if {[info exists ::env(GDE_PARTITIONS)]} {
  foreach {copy module build signoff} $::env(GDE_PARTITIONS) {
    if {[dict exists $folders $module] && [dict get $folders $module] ne [list $build $signoff]} {
      give_up "$module has two folders in the map"
    }
    dict set copies $copy $module
    dict set folders $module [list $build $signoff]
  }
  set top $::env(GDE_TOP_MODULE)
  dict set folders $top [list $::env(GDE_TOP_BUILD) $::env(GDE_TOP_SIGNOFF)]
} else {
  foreach {copy module} {u_slice0 gde_slice u_slice1 gde_slice u_slice2 gde_slice u_slice3 gde_slice u_cal gde_cal} {
    dict set copies $copy $module
    dict set folders $module [list $out/$module $out/signoff/$module]
  }
  set top gde_top
  dict set folders $top [list $out/gde_top $out/signoff/gde_top]
}

proc netlist {module} {
  global folders stage
  return [lindex [dict get $folders $module] 0]/${module}_$stage.v
}

proc parasitics {module} {
  global folders corner
  return [lindex [dict get $folders $module] 1]/parasitics/$corner.spef
}

set inputs {}
foreach module [dict keys $folders] {
  lappend inputs [netlist $module]
  if {$spef} {
    lappend inputs [parasitics $module]
  }
}
set missing {}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing [string map [list $out/ {}] $file]
  }
}
if {[llength $missing]} {
  give_up "missing [join $missing {, }]"
}

# ============================================================================
# Libraries
# ============================================================================

# OpenSTA takes a clock gate's clock arc as off once its enable or test
# enable is held at 1, so in shift mode every register behind a gate would go
# untimed. The sequential libraries are read from copies without the arc's
# condition, as sign-off reads them.
file mkdir lib
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      set file lib/[file tail $file]
      set stream [open $file w]
      puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $stream
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Netlists
# ============================================================================

foreach module [dict keys $folders] {
  attempt read_verilog [netlist $module]
}
attempt link_design $top

# Taps, fillers and decaps have no timing view. Any other cell without one
# would silently become a black box.
set cells [dict create]
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr cells [get_property $instance ref_name]
  }
}
foreach cell [dict keys $cells] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell] && ![llength [get_lib_cells -quiet */$cell]]} {
    give_up "no timing view of $cell"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# Drivers without parasitics, counted by the partition copy that holds them,
# or by the top. The list goes to the file, where one is named.
proc unannotated {{file ""}} {
  global copies
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {$file ne ""} {
    set stream [open $file w]
    puts $stream $text
    close $stream
  }
  set counts [dict create top 0]
  foreach copy [dict keys $copies] {
    dict set counts $copy 0
  }
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> pin]} {
      continue
    }
    set copy [lindex [split $pin /] 0]
    if {![dict exists $copies $copy]} {
      set copy top
    }
    dict incr counts $copy
  }
  return $counts
}

set annotated -

if {$spef} {
  set drivers [unannotated]

  # The top goes first. Read after the partitions, its nets into them are
  # counted as only partly annotated.
  attempt read_spef [parasitics $top]
  dict for {copy module} $copies {
    attempt read_spef -path $copy [parasitics $module]
  }

  # A driver only partly annotated counts as not annotated.
  set missing [unannotated ${run}_unannotated.rpt]
  set annotated 100.0
  dict for {part count} $drivers {
    set share [expr {100.0 * (1.0 - double([dict get $missing $part]) / max($count, 1))}]
    puts [format "annotated drivers %-9s %6d of %6d  %5.1f%%" $part [expr {$count - [dict get $missing $part]}] $count $share]
    set annotated [expr {min($annotated, $share)}]
    if {$share < 95.0} {
      give_up [format "%s annotated at %.1f%%" $part $share]
    }
  }
} else {
  puts "NOTE: no SPEF is read. Wires are not annotated, and this is no flat sign-off."
}

# ============================================================================
# Constraints
# ============================================================================

# The committed SDC, read from the project root as sign-off reads it. Before
# the tree (placed netlists) the clocks stay ideal.
set tree [expr {$stage ne "placed"}]
set ::clock_tree_built $tree
proc constrain {file} {
  global root here tree
  cd $root
  read_sdc $file
  cd $here
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # The partitions' own SDCs give their SRAMs twice the cell derate, because
  # the views are typical only. The top's SDC holds no SRAM, so the derate is
  # set here again.
  set srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram_32x46}]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

constrain constraints/gde_top_$mode.sdc

# ============================================================================
# Setup and hold
# ============================================================================

proc slack {side} {
  set value [sta::worst_slack_cmd $side]
  if {$value > 1e30} {
    return -
  }
  format %.1f [sta::time_sta_ui $value]
}

proc negative {side} {
  format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${run}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > ${run}_hold.rpt
report_worst_slack -max
report_tns -max
report_wns -max
report_worst_slack -min
report_tns -min
report_wns -min

set setup_wns [slack max]
set setup_tns [negative max]
set hold_wns  [slack min]
set hold_tns  [negative min]

# ============================================================================
# Gap to the faster period
# ============================================================================

# The main run keeps the base period, and the faster revisions are judged
# here at their own (893 ps unless GDE_FLAT_PERIOD says otherwise).
set gap_period [expr {[info exists ::env(GDE_FLAT_PERIOD)] ? $::env(GDE_FLAT_PERIOD) : 893}]
set wns_gap  -
set near_gap -
if {$mode eq "func" && $corner eq "SS"} {
  set gde_mode   func
  set dfe_period $gap_period
  set apb_period 10000
  constrain constraints/gde_top.sdc
  report_clock_properties dfe_clk
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${run}_setup_$gap_period.rpt
  set wns_gap [slack max]

  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 40 -group_path_count 1000000] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  set near_gap [dict size $ends]
}

# ============================================================================
# Clock insertion
# ============================================================================

# Earliest and latest dfe_clk arrival at every register and SRAM clock pin,
# measured through the whole tree rather than added up level by level, and
# without the derates, like the clock check of each level.
set insertion_low  -
set insertion_high -
if {$tree && $mode eq "func" && $corner eq "SS"} {
  unset_timing_derate
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock dfe_clk] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set insertion_low  [format %.1f [tcl::mathfunc::min {*}$early]]
  set insertion_high [format %.1f [tcl::mathfunc::max {*}$late]]
}

# ============================================================================
# Result
# ============================================================================

set verdict PASS
foreach value [list $setup_wns $hold_wns] {
  if {$value ne "-" && $value < 0} {
    set verdict FAIL
  }
}
if {$spef} {
  set annotated [format %.1f $annotated]
} else {
  set verdict "$verdict (no SPEF)"
}

set stream [open $run.txt w]
puts $stream [format "%-6s %-6s %9s %11s %9s %11s %9s %7s %7s %7s %7s  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $wns_gap $near_gap $insertion_low $insertion_high $annotated $verdict]
close $stream
