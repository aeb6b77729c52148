# ----------------------------------------------------------------------------
# exception_cover.tcl : endpoints that each timing exception covers
# ----------------------------------------------------------------------------

set root   $::env(GDE_ROOT)
set out    $::env(GDE_OUT)
set level  $::env(GDE_LEVEL)
set mode   $::env(GDE_MODE)
set corner $::env(GDE_CORNER)
set stage  $::env(GDE_COVER_STAGE)
set run    ${level}_$mode

# ============================================================================
# Inputs
# ============================================================================

# A revision reads its own folder, sign-off runs and SDCs. A top-only
# revision takes its partitions from the folders that GDE_PARTITION_OUT and
# GDE_PARTITION_SIGNOFF name.
set signoff       $out/signoff
set partition_out $out
set sdc_dir       constraints
set revision      A
foreach {name variable} {signoff GDE_SIGNOFF partition_out GDE_PARTITION_OUT sdc_dir GDE_SDC_DIR revision GDE_REVISION} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set partition_signoff $signoff
if {[info exists ::env(GDE_PARTITION_SIGNOFF)]} {
  set partition_signoff $::env(GDE_PARTITION_SIGNOFF)
}

set top     [expr {$level eq "gde_top"}]
set netlist [expr {$top ? $out : $partition_out}]/$level/${level}_$stage.v
set spef    [expr {$top ? $signoff : $partition_signoff}]/$level/parasitics/$corner.spef
set view    [dict get {SS slow FF fast TT typical} $corner]
set blocks  {}
if {$level eq "gde_top"} {
  foreach block {gde_slice gde_cal} {
    lappend blocks $partition_out/$block/${block}_$view.lib
  }
}
foreach file [list $netlist $spef {*}$blocks] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "Error: missing $file"
    exit 1
  }
}

# ============================================================================
# Libraries
# ============================================================================

# Clock gates lose their clock arc's condition, as in flat_timing.tcl, so
# that the registers behind them stay timed in shift mode. Each session
# writes its copy under its own name first, because sessions of several
# levels share the folder.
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
foreach file $blocks {
  read_liberty $file
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

read_verilog $netlist
link_design $level
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# Every exception command is logged with the file and line that gave it,
# then applied as written. Case analysis is logged apart: it is no exception.
namespace eval cover {
  variable exceptions {}
  variable cases {}
}

proc cover::origin {} {
  for {set depth [info frame]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return [list [info script] $::sta::include_line]
}

proc cover::relative {file} {
  set prefix [file normalize $::root]/
  set file [file normalize $file]
  if {[string first $prefix $file] == 0} {
    return [string range $file [string length $prefix] end]
  }
  return $file
}

# OpenSTA reads the command text of every frame as a list, so the wrappers
# keep their calls free of braces and expansion.
proc cover::exception {command args} {
  lassign [cover::origin] file line
  lappend cover::exceptions [list [cover::relative $file]:$line $command $args]
  set call [linsert $args 0 cover::real_$command]
  uplevel 1 $call
}

proc cover::case {value pins} {
  lassign [cover::origin] file line
  set names [lmap pin $pins {get_full_name $pin}]
  lappend cover::cases [list [cover::relative $file]:$line $value $names]
  set call [list cover::real_set_case_analysis $value $pins]
  uplevel 1 $call
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command cover::real_$command
  interp alias {} $command {} cover::exception $command
}
rename set_case_analysis cover::real_set_case_analysis
interp alias {} set_case_analysis {} cover::case

set here [pwd]
cd $root
if {[catch {source $sdc_dir/${level}_$mode.sdc} message]} {
  puts $::errorInfo
  exit 1
}
cd $here
set_propagated_clock [all_clocks]

# ============================================================================
# Endpoints
# ============================================================================

# The path query repeats the exception's own points and takes the sides
# (setup or hold) that the exception acts on.
proc cover::query {command arguments} {
  set points {}
  set sides {}
  set hold [expr {"-hold" in $arguments}]
  set setup [expr {"-setup" in $arguments}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
      -rise_through - -fall_through {
        incr index
        lappend points $word [lindex $arguments $index]
      }
      -comment {
        incr index
      }
    }
  }
  switch -- $command {
    set_max_delay {set sides max}
    set_min_delay {set sides min}
    set_multicycle_path {set sides [expr {$hold ? "min" : "max"}]}
    set_false_path {
      if {$hold && !$setup} {
        set sides min
      } elseif {$setup && !$hold} {
        set sides max
      } else {
        set sides {max min}
      }
    }
  }
  return [list $points $sides]
}

# Register name with its bit indices and the synthesis cell suffix taken
# out, then the pin. A path can also stop at an input of an unnamed gate,
# where case analysis has turned off every arc to the output: that end is
# named by the gate's cell as blocked.
proc cover::group {endpoint} {
  set pin ""
  set name $endpoint
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> name pin]} {
    set pin /$pin
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    set edges [get_timing_edges -from [get_pins $endpoint]]
    set open [lmap edge $edges {expr {[$edge is_disabled_constant] ? [continue] : 1}}]
    set kind [expr {[llength $edges] && ![llength $open] ? "blocked" : "gate"}]
    return "$kind:[get_property [get_cells $name] ref_name]$pin"
  }
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name$pin
}

set table [open cover_$run.tsv w]
set text  [open cover_$run.txt w]
puts $text [format "%s %s mode at %s, revision %s, %s netlist, %s, %s" $level $mode $corner $revision $stage \
  [file tail $spef] $sdc_dir/${level}_$mode.sdc]
puts $text ""

foreach exception $cover::exceptions {
  lassign $exception location command arguments
  lassign [cover::query $command $arguments] points sides
  set ends [dict create]
  # A false path is lifted for the query and set again after it, because
  # the timer keeps no arrival on the paths that it removes.
  set false [expr {$command eq "set_false_path"}]
  if {$false} {
    set flags [lmap flag {-setup -hold -rise -fall} {expr {$flag in $arguments ? $flag : [continue]}}]
    unset_path_exceptions {*}$flags {*}$points
  }
  foreach side $sides {
    set paths [find_timing_paths -path_delay $side {*}$points -unconstrained \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {$false} {
    cover::real_set_false_path {*}$arguments
  }

  set groups [dict create]
  foreach end [lsort [dict keys $ends]] {
    set group [cover::group $end]
    dict incr groups $group
    puts $table [join [list $level $mode $location $command $group $end] \t]
  }
  puts $text [format "%-32s %-20s %-8s %6d endpoints" $location $command [join $sides /] [dict size $ends]]
  foreach group [lsort [dict keys $groups]] {
    puts $text [format "    %6d  %s" [dict get $groups $group] $group]
  }
  puts [format "%s %s %s %s %d" $level $mode $location $command [dict size $ends]]
}
if {![llength $cover::exceptions]} {
  puts $text "no timing exception"
  puts $table [join [list $level $mode - none - -] \t]
}

puts $text ""
foreach case $cover::cases {
  lassign $case location value pins
  puts $text [format "%-32s %-20s %s on %s (no exception)" $location set_case_analysis $value [join $pins { }]]
}
close $table
close $text
