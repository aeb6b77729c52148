# ----------------------------------------------------------------------------
# libraries.tcl : views and wire values of one corner
# ----------------------------------------------------------------------------

# corner is SS, TT or FF; level names the design whose partitions are read too
proc read_corner_libraries {corner level} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  # only the macros that the database holds, which read_db brings first
  foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
    if {[[ord::get_db] findMaster $macro] ne "NULL"} {
      read_liberty $lib_dir/$macro.lib
    }
  }
  if {$level eq "gde_top"} {
    set view [dict get {SS slow TT typical FF fast} $corner]
    foreach partition {gde_slice gde_cal} {
      read_liberty $::env(GDE_OUT)/$partition/${partition}_$view.lib
    }
  }
}

# wire values as the level's placement took them
proc source_wire_rc {level} {
  set own $::env(GDE_ROOT)/flow/$level/wire_rc.tcl
  if {[file exists $own]} {
    uplevel #0 [list source $own]
  } else {
    uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  }
}
