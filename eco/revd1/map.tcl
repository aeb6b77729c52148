# ----------------------------------------------------------------------------
# map.tcl : revision D1 change mapped onto revision D's spares
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/revc/eco.tcl

read_db $::env(GDE_ECO_FROM)
read_eco_corners $level
source_wire_rc $level
time_eco $level $::env(GDE_ECO_SPEF_SS) $::env(GDE_ECO_SPEF_FF)
record_slack before

set block  [ord::get_db_block]
set before [take_inventory]
set dbu    [$block getDbUnitsPerMicron]

# The change is routed on M2 to M4, the layers of the local nets that it
# reuses, so that M5 to M7 stay as in revision D. The global router is given
# no room above M4 for the changed nets; the detailed router keeps the
# level's range, because the top's pins on M5 and above need it to find
# their access points (DRT-0073).
set eco_top_layer M4
set eco_top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set_global_routing_layer_adjustment M5-M7 1.0

# ============================================================================
# Nets of revision D, by query
# ============================================================================

proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_.*$} $plain {}] eq $name} {
      return $inst
    }
  }
  error "no register $name"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The literals of a net whose cone is only AND gates and buffers over
# register outputs, so that the net is their conjunction; {} for any other
# net. A literal is a register's name, with ~ for its complement.
proc literals {net} {
  global literal_memo
  if {[info exists literal_memo($net)]} {
    return $literal_memo($net)
  }
  set literal_memo($net) {}
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set result {}
  if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
    set result [list ~[regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]]
  } elseif {[regexp {^BUF} $master]} {
    set result [literals [lindex $inputs 0]]
  } elseif {[regexp {^INV} $master]} {
    set inner [literals [lindex $inputs 0]]
    if {[llength $inner] == 1} {
      set literal [lindex $inner 0]
      if {[string index $literal 0] eq "~"} {
        set result [list [string range $literal 1 end]]
      } else {
        set result [list ~$literal]
      }
    }
  } elseif {[regexp {^AND[2-5]x} $master]} {
    foreach input $inputs {
      set inner [literals $input]
      if {![llength $inner]} {
        set result {}
        break
      }
      lappend result {*}$inner
    }
    set result [lsort -unique $result]
  }
  set literal_memo($net) $result
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Routing level of the highest wire of a net
proc top_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $level
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# The net of the top that is exactly the conjunction of the given literals,
# among those wired no higher than the change's top layer, nearest the point.
# A rerouted net loses its old wires, so a net with wires above that layer
# would change those masks too.
proc nets_equal_to {wanted point} {
  global block eco_top_level
  set wanted [lsort -unique $wanted]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[literals $net] eq $wanted && [top_level $net] <= $eco_top_level} {
      lappend found [list [span [centre [[driver_of $net] getInst]] $point] $net]
    }
  }
  if {![llength $found]} {
    error "no net of revision D wired at or below level $eco_top_level is [join $wanted { & }]"
  }
  lindex [lsort -real -index 0 $found] 0 1
}

# ============================================================================
# Spares
# ============================================================================

# Spare cells still unused: every input on its group's tie nets
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(dff|inv|nand|nor|aoi21|aoi22|oai21|oai22|xor|buf|tiehi|tielo)(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}

set log [open metal_spares.txt w]
puts $log [format "%-8s %-6s %-16s %10s  %s" gate kind spare distance_um "placed near"]

# A spare's tie nets are routed again once it leaves them, so a spare whose
# tie wires climb above the change's top layer is passed over.
proc ties_low {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [top_level $net] > $::eco_top_level} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a kind to the mean of the points that the gate
# will be wired to
proc take_spare {gate kind points reason} {
  global free log dbu
  set target [mean_point $points]
  set best {}
  set best_distance inf
  foreach inst [dict get $free $kind] {
    if {![ties_low $inst]} {
      continue
    }
    set distance [span [centre $inst] $target]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free $kind spare for $gate"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  puts $log [format "%-8s %-6s %-16s %10.1f  %s" $gate $kind [$best getName] [expr {$best_distance / double($dbu)}] $reason]
  return $best
}

# Nets that lose a pin or are new are routed again from nothing. A net of
# revision D that only gains a pin keeps its wires, and the router adds the
# branch to the new pin.
set rerouted {}
set extended {}

# Inputs come off the ties onto the given nets, and the output drives a new
# net of the given name.
proc wire_spare {inst inputs output} {
  global block rerouted extended
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    lappend rerouted [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {![string match eco_* [$net getName]]} {
      lappend extended $net
    }
  }
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  lappend rerouted $net
  return $net
}

# A register's D pin moves from its old net onto the new one.
proc move_d_pin {register net} {
  global rerouted
  set iterm [$register findITerm D]
  lappend rerouted [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

global_route -start_incremental

# ============================================================================
# ID reads 0x4744_0002
# ============================================================================

# The read data is registered in the bridge as ack_rdata, loaded on
# reg_access, and the cone of each bit is the whole read selection. Only the
# difference is mapped at the D pins. Revision D reads bit 0 of ID as 1 and
# bit 1 as 0, so on a read of address 0 bit 0 is cleared and bit 1 set:
#   read = reg_access & addr == 0
#   D0'  = D0 & ~read = ~(~D0 | read)
#   D1'  = D1 ^ read
# Bit 0 takes an inverter and a NOR2 in place of a second XOR, because the
# next free XOR with low tie wires lies 40 um away.

set rdata0 [register u_apb_bridge.ack_rdata\[0\]]
set rdata1 [register u_apb_bridge.ack_rdata\[1\]]
set old_d0 [[$rdata0 findITerm D] getNet]
set old_d1 [[$rdata1 findITerm D] getNet]

set xor1   [take_spare set1 xor [list [centre $rdata1] [centre [[driver_of $old_d1] getInst]]] "ack_rdata\[1\] and its D driver"]
set clear0 [take_spare clear0 nor [list [centre $rdata0] [centre [[driver_of $old_d0] getInst]]] "ack_rdata\[0\] and its D driver"]
set flip0  [take_spare invert0 inv [list [centre $clear0] [centre [[driver_of $old_d0] getInst]]] "the clearing NOR2 and the D driver"]
set select [take_spare select nor [list [centre $xor1] [centre $clear0]] "both D pins' gates"]

set access [nets_equal_to {u_apb_bridge.reg_access} [centre $select]]
set upper  [nets_equal_to {~u_apb_bridge.hold_addr[4] ~u_apb_bridge.hold_addr[5] ~u_apb_bridge.hold_addr[6] ~u_apb_bridge.hold_addr[7] ~u_apb_bridge.hold_addr[8] ~u_apb_bridge.hold_addr[9]} [centre $select]]
set middle [nets_equal_to {~u_apb_bridge.hold_addr[2] ~u_apb_bridge.hold_addr[3]} [centre $select]]

set word_high [take_spare word_hi nand [list [centre $select] [centre [[driver_of $upper] getInst]] [centre [[driver_of $middle] getInst]]] "address bits 9..2 zero"]
set word_low  [take_spare word_lo nand [list [centre $select] [centre [[driver_of $access] getInst]]] "reg_access"]

set bit0 [nets_equal_to {u_apb_bridge.hold_addr[0]} [centre $word_low]]
set bit1 [nets_equal_to {u_apb_bridge.hold_addr[1]} [centre $word_low]]
set low_zero [take_spare low_zero nor [list [centre $word_low] [centre [[driver_of $bit0] getInst]] [centre [[driver_of $bit1] getInst]]] "address bits 1..0"]

set low_zero_net [wire_spare $low_zero [list A $bit0 B $bit1] eco_id_low_zero]
set word_high_net [wire_spare $word_high [list A $upper B $middle] eco_id_high_n]
set word_low_net [wire_spare $word_low [list A $access B $low_zero_net] eco_id_low_n]
set select_net [wire_spare $select [list A $word_high_net B $word_low_net] eco_id_read]
set inverse0_net [wire_spare $flip0 [list A $old_d0] eco_id_rdata0_n]
move_d_pin $rdata0 [wire_spare $clear0 [list A $inverse0_net B $select_net] eco_id_rdata0]
move_d_pin $rdata1 [wire_spare $xor1 [list A $old_d1 B $select_net] eco_id_rdata1]

# ============================================================================
# A write of 0 to COMMIT.arm withdraws the arm
# ============================================================================

# The arm register's next state keeps its whole cone and is cleared by the
# withdrawal. COMMIT is writable, so write_ok there is reg_access & reg_write:
#   D' = D & ~(reg_access & hold_write & addr == 3 & ~hold_wdata[0])
# The fd issue is already in D, so an issue in the cycle of the withdrawal
# still clears the arm and starts its commit.

set arm     [register u_sequencer.arm]
set old_arm [[$arm findITerm D] getNet]

set arm_out  [take_spare arm_inv inv [list [centre $arm]] "arm"]
set arm_gate [take_spare arm_oai oai21 [list [centre $arm_out] [centre [[driver_of $old_arm] getInst]]] "arm's D driver"]

set write    [nets_equal_to {u_apb_bridge.hold_write} [centre $arm_gate]]
set access_w [nets_equal_to {u_apb_bridge.reg_access} [centre $arm_gate]]
set commit   [nets_equal_to {u_apb_bridge.hold_addr[0] u_apb_bridge.hold_addr[1] ~u_apb_bridge.hold_addr[2] ~u_apb_bridge.hold_addr[3] ~u_apb_bridge.hold_addr[4] ~u_apb_bridge.hold_addr[5] ~u_apb_bridge.hold_addr[6] ~u_apb_bridge.hold_addr[7] ~u_apb_bridge.hold_addr[8] ~u_apb_bridge.hold_addr[9]} [centre $arm_gate]]
set data_low [nets_equal_to {~u_apb_bridge.hold_wdata[0]} [centre $arm_gate]]

set arm_write [take_spare arm_wr nand [list [centre $arm_gate] [centre [[driver_of $write] getInst]] [centre [[driver_of $access_w] getInst]]] "reg_access and hold_write"]
set arm_zero  [take_spare arm_zero nand [list [centre $arm_gate] [centre [[driver_of $commit] getInst]] [centre [[driver_of $data_low] getInst]]] "COMMIT decode and hold_wdata\[0\]"]

set arm_write_net [wire_spare $arm_write [list A $access_w B $write] eco_arm_write_n]
set arm_zero_net  [wire_spare $arm_zero [list A $commit B $data_low] eco_arm_zero_n]
set arm_keep_net  [wire_spare $arm_gate [list A1 $arm_write_net A2 $arm_zero_net B $old_arm] eco_arm_next_n]
move_d_pin $arm [wire_spare $arm_out [list A $arm_keep_net] eco_arm_next]

close $log

# ============================================================================
# Routing of the changed nets
# ============================================================================

set rerouted [lsort -unique $rerouted]
set extended [lsort -unique [lmap net $extended {expr {$net in $rerouted ? [continue] : $net}}]]
set out [open metal_nets.txt w]
foreach net $rerouted {
  puts $out "rerouted [$net getName]"
}
foreach net $extended {
  puts $out "extended [$net getName]"
}
close $out

destroy_wires $rerouted
global_route -end_incremental
global_connect

set touched [touched_cells $before]
record_touched $touched [count_removed $before]
write_verilog $round.v
write_def ${round}_open.def

# The changed nets are routed in a session of their own on the DEF, where
# every other net is held, and their wires are spliced into the DEF.
set env(GDE_ROUTE_DEF_IN)    [file normalize ${round}_open.def]
set env(GDE_ROUTE_DEF_OUT)   [file normalize ${round}_routed.def]
set env(GDE_ROUTE_NETS)      [file normalize metal_nets.txt]
set env(GDE_ROUTE_TOP_LAYER) $eco_top_layer
exec {*}$::env(GDE_PNR_RUN) $::env(GDE_ROOT)/eco/revd1/route.tcl > ${round}_route.log 2>@1

# DEF nets by name: the text from the name to the closing semicolon
proc def_nets {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set nets [dict create]
  set body [string range $text [string first \n $text [expr {$start + 1}]] $end]
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $body] {
    regexp {^\n\s*- (\S+)} $entry -> name
    dict set nets $name $entry
  }
  list $text $start $end $nets
}

lassign [def_nets ${round}_open.def] text start end open_nets
lassign [def_nets ${round}_routed.def] - - - routed_nets
set body [string range $text $start $end]
set spliced 0
foreach {kind net} [concat {*}[lmap net $rerouted {list rerouted $net}] {*}[lmap net $extended {list extended $net}]] {
  set name [$net getName]
  set key [lsearch -inline -exact [dict keys $routed_nets] $name]
  if {$key eq ""} {
    error "the routed DEF has no net $name"
  }
  set old [dict get $open_nets $key]
  set index [string first $old $body]
  if {$index < 0} {
    error "net $name not found in ${round}_open.def"
  }
  set body [string replace $body $index [expr {$index + [string length $old] - 1}] [dict get $routed_nets $key]]
  incr spliced
}
set out [open $round.def w]
puts -nonewline $out [string replace $text $start $end $body]
close $out
puts "route: $spliced nets spliced into $round.def"

# ============================================================================
# Outputs
# ============================================================================

# The database is read back from the spliced DEF in a session of its own,
# which also extracts and times it.
set env(GDE_FINISH_DEF) [file normalize $round.def]
exec {*}$::env(GDE_PNR_RUN) $::env(GDE_ROOT)/eco/revd1/finish.tcl > ${round}_finish.log 2>@1
