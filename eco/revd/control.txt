# ----------------------------------------------------------------------------
# control.txt : control registers of each level, by instance name
# ----------------------------------------------------------------------------
# level      pitch_um  patterns

gde_slice    15        u_coef.*
gde_cal      18        u_fit.* u_loop.* u_split.*
gde_top      30        u_apb_bridge.* u_regfile.* u_sequencer.* u_coef_store.* u_broadcast.*
