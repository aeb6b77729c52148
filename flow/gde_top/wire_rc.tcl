# ----------------------------------------------------------------------------
# wire_rc.tcl : top level wire estimate on M6 and M7
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The partitions block M1 to M5 over four fifths of the die, so the top's
# long nets run on M6 and M7. The estimate takes their values in place of
# the platform's mean of the lower layers.
set_wire_rc -signal -layers {M6 M7}
