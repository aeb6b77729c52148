# ----------------------------------------------------------------------------
# check_gp.tcl : constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set faults  0

read_db $results/3_3_place_gp.odb
read_corner_libraries SS $level
read_sdc $::env(GDE_ROOT)/constraints/$level.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Unconstrained endpoints
# ============================================================================

check_setup -verbose -unconstrained_endpoints > check_setup.txt
set report [open check_setup.txt]
set text [read $report]
close $report
if {[regexp -nocase {unconstrained} $text]} {
  puts "check_gp: unconstrained endpoints (check_setup.txt)"
  puts $text
  incr faults
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_gp: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_gp: macro $name lies outside the core"
    incr faults
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "check_gp: macros $name and [$other getName] overlap"
      incr faults
    }
  }
}
puts "check_gp: [llength $macros] macros"

# ============================================================================
# Supplies
# ============================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "check_gp: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "check_gp: $open_pins supply pins unconnected"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check_gp: grid $net: $message"
    incr faults
  }
}

if {$faults} {
  puts "check_gp: $faults faults"
  exit 1
}
puts "check_gp: clean"
