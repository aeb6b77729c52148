# ----------------------------------------------------------------------------
# route.tcl : routing of the changed nets alone, others held
# ----------------------------------------------------------------------------

foreach lef $::env(GDE_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(GDE_ROUTE_DEF_IN)

set block [ord::get_db_block]
set changed [dict create]
set list [open $::env(GDE_ROUTE_NETS)]
foreach line [split [read $list] \n] {
  if {[llength $line] == 2} {
    dict set changed [lindex $line 1] [lindex $line 0]
  }
}
close $list

# ============================================================================
# Held nets
# ============================================================================

# The router moves the wires of any regular net that is in its way, so every
# net outside the change becomes a special net, its wires special shapes
# that the router must keep clear of.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_net $net
  incr held
}
puts "route: [dict size $changed] nets to route, $held held"

# ============================================================================
# Route
# ============================================================================

set top_layer $::env(GDE_ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc route_drc.rpt -droute_end_iter 24 -verbose 1

write_def $::env(GDE_ROUTE_DEF_OUT)
