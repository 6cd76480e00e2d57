# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 60                ;# ps, all sinks
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40   ;# um
set clock_small_tree_buffer BUFx4_ASAP7_75t_L
set sram_leaf_choices 6              ;# nearest leaf buffers, whose registers set the SRAM's aim
set sram_clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_max_slew 50                 ;# ps at SS on SRAM clock pins, where leaves reach about 45 at their flops
set sram_pin_gates 0                 ;# SRAM clock pins with gates of their own are aimed through them

# Trunks get twice the width and spacing of the layer on every routing layer.
set clock_trunk_rule clock_trunk
set clock_trunk_width *2
set clock_trunk_spacing *2

# TIMING REPAIR
set setup_margin 10                  ;# ps
set hold_margin 0                    ;# ps, the route stage repairs to its own margin
set hold_buffer_limit 30             ;# percent of cells

set settings_group cts
source flow/settings/variant.tcl
