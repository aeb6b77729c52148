# ----------------------------------------------------------------------------
# correlate.tcl : worst setup endpoints under one SPEF
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl

set level $::env(GDE_LEVEL)

read_db $::env(GDE_CORRELATE_ODB)
read_corner_libraries SS $level
read_spef $::env(GDE_CORRELATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GDE_CORRELATE_SDC)
set_propagated_clock [all_clocks]

# Endpoints
# Without a list, the worst 100 setup endpoints of every group; with one,
# the worst path of any group to each endpoint of the list.
if {[info exists ::env(GDE_CORRELATE_ENDS)]} {
  set paths {}
  set ends [open $::env(GDE_CORRELATE_ENDS)]
  foreach line [split [read $ends] \n] {
    if {[llength $line] == 0} {
      continue
    }
    set end [get_pins -quiet [lindex $line 0]]
    if {$end eq ""} {
      set end [get_ports [lindex $line 0]]
    }
    set found [find_timing_paths -path_delay max -to $end]
    if {[llength $found] == 0} {
      error "no setup path to [lindex $line 0]"
    }
    lappend paths [lindex [lsort -command {apply {{one two} {
      expr {[get_property $one slack] < [get_property $two slack] ? -1 : 1}
    }}} $found] 0]
  }
  close $ends
} else {
  set paths [lrange [lsort -real -index 1 [lmap path [find_timing_paths -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {list $path [get_property $path slack]}]] 0 99]
  set paths [lmap pair $paths {lindex $pair 0}]
}

# Nets of each path, by their drivers
set out [open $::env(GDE_CORRELATE_OUT) w]
foreach path $paths {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set driver [expr {[get_property $pin direction] eq "output" || ([get_property $pin is_port] && [get_property $pin direction] eq "input")}]
    if {$driver} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  puts $out [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] [join $nets ,]]
}
close $out
