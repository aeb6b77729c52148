# ----------------------------------------------------------------------------
# scan_swap.tcl : swap flip-flops for muxed-D scan flip-flops
# ----------------------------------------------------------------------------
# The platform has no scan replacement, so each DFFHQN is rebuilt as the SDFH
# of the same size and threshold, under the same name, with its enable on
# scan_en. scan_stitch.tcl joins the scan inputs after the first global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [$master getName] -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"

# Every flop that a chain must reach is now a scan flop. The reset
# synchronizers have an asynchronous clear and stay out of the chains.
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) stays out of the chains"
  }
}

# Exceptions that name the rebuilt flops went with the old instances, so the
# constraints are read again before the floorplan's SDC is written.
read_sdc $::env(GDE_SDC)
