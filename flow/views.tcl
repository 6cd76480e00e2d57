set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)

# One corner a session, so no other corner's delays reach the model.
set corners [dict create $corner [string toupper $corner]]
read_db $::env(FLOW_DIR)/7_final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $view_dir/view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/7_final.spef

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
