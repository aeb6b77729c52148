# ----------------------------------------------------------------------------
# picture_marked.tcl : layout picture with spares or a change marked
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(GDE_PICTURE_NAME)
set mark     $::env(GDE_PICTURE_MARK)
set width    $::env(GDE_PICTURE_WIDTH)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
set partitions {}
foreach lef $::env(GDE_PICTURE_LEFS) {
  read_lef $lef
  lappend partitions [file rootname [file tail $lef]]
}
read_def $::env(GDE_PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Bounding boxes by key, in database units
proc grow {boxes key box} {
  upvar $boxes boxes_by_key
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes_by_key $key]} {
    lassign [dict get $boxes_by_key $key] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes_by_key $key $corners
}

proc spare_group {inst} {
  if {[regexp {^spare_(\d+)_(dff|inv|nand|nor|aoi21|aoi22|oai21|oai22|xor|buf|tiehi|tielo)\d+$} [$inst getName] -> group]} {
    return $group
  }
  return {}
}

# ============================================================================
# Spare field
# ============================================================================

set spares {}
set groups [dict create]
set window [dict create]

if {$mark eq "spares"} {
  foreach inst [$block getInsts] {
    set group [spare_group $inst]
    if {$group ne ""} {
      lappend spares [$inst getName]
      grow groups $group [$inst getBBox]
    }
  }
  if {![llength $spares]} {
    error "no spare cells in $::env(GDE_PICTURE_DEF)"
  }
  puts "picture: [llength $spares] spare cells in [dict size $groups] groups"
}

# ============================================================================
# Metal change
# ============================================================================

# The route step's list gives each changed net as rerouted (new wires) or
# extended (old wires kept, a branch added), and the map step's table names
# the spares taken.
set rerouted {}
set extended {}

if {$mark eq "change"} {
  set list [open $::env(GDE_PICTURE_NETS)]
  foreach line [split [read $list] \n] {
    if {![llength $line]} {
      continue
    }
    lassign $line kind net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $kind ni {rerouted extended}} {
      error "cannot draw '$line' of $::env(GDE_PICTURE_NETS)"
    }
    if {$kind eq "rerouted"} {
      lappend rerouted $net_name
      grow window change [$net getTermBBox]
    } else {
      lappend extended $net_name
    }
  }
  close $list

  set table [open $::env(GDE_PICTURE_CELLS)]
  foreach line [lrange [split [read $table] \n] 1 end] {
    if {![llength $line]} {
      continue
    }
    set inst [$block findInst [lindex $line 2]]
    if {$inst eq "NULL" || [spare_group $inst] eq ""} {
      error "no spare [lindex $line 2] of $::env(GDE_PICTURE_CELLS) in the layout"
    }
    lappend spares [$inst getName]
    grow groups [spare_group $inst] [$inst getBBox]
    grow window change [$inst getBBox]
  }
  close $table

  if {![llength $rerouted] || ![llength $spares]} {
    error "no rerouted net or spare listed"
  }
  puts "picture: [llength $rerouted] nets rerouted, [llength $extended] extended, [llength $spares] spares"
}

# ============================================================================
# Window
# ============================================================================

# The whole die with a rim of 30 pixels, which holds the boxes and numbers
# of groups at its edge, or the change with room around it. Extended nets
# may run out of the change's window.
if {$::env(GDE_PICTURE_AREA) eq "change"} {
  lassign [dict get $window change] x0 y0 x1 y1
  set rim [expr {8 * $dbu}]
} else {
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set rim [expr {30 * ($x1 - $x0) / ($width - 60)}]
}
set area [list [expr {($x0 - $rim) / double($dbu)}] [expr {($y0 - $rim) / double($dbu)}] \
               [expr {($x1 + $rim) / double($dbu)}] [expr {($y1 + $rim) / double($dbu)}]]
set pixel [expr {($x1 - $x0 + 2 * $rim) / double($width)}]

# ============================================================================
# Group boxes
# ============================================================================

# A box stands six pixels clear of its group and is at least 24 pixels
# across, because the viewer draws a smaller marker as a cross.
set margin  [expr {round(6 * $pixel)}]
set minimum [expr {round(24 * $pixel)}]
foreach group [dict keys $groups] {
  lassign [dict get $groups $group] gx0 gy0 gx1 gy1
  set grow_x [expr {max($margin, ($minimum - ($gx1 - $gx0)) / 2)}]
  set grow_y [expr {max($margin, ($minimum - ($gy1 - $gy0)) / 2)}]
  dict set groups $group [list [expr {$gx0 - $grow_x}] [expr {$gy0 - $grow_y}] [expr {$gx1 + $grow_x}] [expr {$gy1 + $grow_y}]]
}

# The boxes are read as markers from a report in the router's format,
# because the marker commands take no box from Tcl.
set report [open ${name}_groups.rpt w]
dict for {group box} $groups {
  puts $report "violation type: spare group $group"
  puts $report "\tsrcs: "
  puts $report [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer M1" \
    {*}[lmap corner $box {expr {$corner / double($dbu)}}]]
}
close $report
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Spare groups" ${name}_groups.rpt]
if {[$category getMarkerCount] != [dict size $groups]} {
  error "[$category getMarkerCount] of [dict size $groups] group boxes read back"
}

# ============================================================================
# Pictures
# ============================================================================

# Two pictures of one window: the layout alone, which is dimmed when the two
# are merged, and the marks alone on black.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -area $area -width $width ${name}_layout.png

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  if {$mark eq "spares"} {
    gui::set_display_controls "Layers/*" visible false
  } else {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach net_name [concat $rerouted $extended] {
      gui::focus_net [$block findNet $net_name]
    }
  }
  # yellow, cyan and magenta
  foreach net_name $rerouted {
    gui::highlight_net $net_name 1
  }
  foreach net_name $extended {
    gui::highlight_net $net_name 2
  }
  foreach inst_name $spares {
    gui::highlight_inst $inst_name [expr {$mark eq "spares" ? 1 : 3}]
  }
  gui::select_marker_category $category

  # Group numbers and partition names
  dict for {group box} $groups {
    lassign $box bx0 by0 bx1 by1
    gui::add_label [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] $group "bottom left" white 14
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst getName] center yellow 14
    }
  }
  save_image -area $area -width $width ${name}_marks.png
} false
