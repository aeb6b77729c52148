# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed level
# ----------------------------------------------------------------------------

set level    $::env(GDE_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set name     [expr {[info exists ::env(GDE_NAME)] ? $::env(GDE_NAME) : "placed"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [glob -nocomplain $::env(GDE_OUT)/gde_slice/gde_slice.lef $::env(GDE_OUT)/gde_cal/gde_cal.lef] {
  if {$level eq "gde_top"} {
    read_lef $lef
  }
}

read_def ${level}_$name.def

# Cells and macros, without the supply mesh that would hide them.
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  ${level}_$name.png
