# ----------------------------------------------------------------------------
# port_buffers.tcl : one buffer behind every port, then held
# ----------------------------------------------------------------------------

# Timing-driven placement can rebuffer a port's net and leave the port on
# logic, as it did to the slice's reset pin. A port so left gets a buffer of
# its own again, and every port net is then held against later repair. The
# clock ports are left to the tree.
set block [ord::get_db_block]
set buffer_cell BUFx3_ASAP7_75t_SL
set added 0
set held {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set others {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      lappend others $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT" && ([llength $others] || $buffers > 1)} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name port_buffer -net_name port_buffer
    incr added
  }
  lappend held [get_nets [$net getName]]
}
set_dont_touch $held
puts "port_buffers: $added input ports buffered again, [llength $held] port nets held"
