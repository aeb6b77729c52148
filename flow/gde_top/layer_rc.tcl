# ----------------------------------------------------------------------------
# layer_rc.tcl : M8 and M9 resistance for the supply mesh
# ----------------------------------------------------------------------------

# values of the extraction rules, which the platform's settings leave out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
