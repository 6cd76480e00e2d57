# TIMING MODEL
# One corner a session, so no other corner's delays reach the model. The parasitics are sign-off's at that corner,
# and the session times the gates as sign-off's timer does.
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set corners [dict create $corner [string toupper $corner]]
read_db $::env(FLOW_DIR)/$::env(LAYOUT).odb
source flow/corners.tcl
source $::env(SIGNOFF_TIMING_HOOK)
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(VIEW_DIR)/${top}_$corner.lib
