# OUTLINE
# Until RTL freeze the core is sized from the netlist. At freeze the printed outline is written here in um.
set core_utilization 0.56
set aspect_ratio 1.5
set core_width 157.950                    ;# frozen at RTL freeze, 56.03% starting utilization
set core_height 105.300
set tap_distance 25.0
set tap_share 0.0055                      ;# of the core, taken by taps and endcaps at this distance
set margin_rows 4                         ;# core to die, in rows; x margin keeps the die at the same aspect

# UNIT BANDS
# West to east along the data flow. Widths are set from each unit's cell area. The adder band holds the register
# file, and the cells at the top level, the reset synchronizers among them, go with the control band.
set unit_bands {
  {control    {vpu_sequencer vpu_config}}
  {multiplier {vpu_multiplier}}
  {adder      {vpu_adder vpu_divider vpu_regfile}}
  {loadstore  {vpu_lsu}}
}
set top_band control
set anchor_band adder                      ;# holds the register-file columns, takes the area the others leave
set multiplier_density_share 0.90         ;# of the other bands' density, for the congestion hot spot

# MACROS
set register_file_master fakeregfile_128x64
set staging_master fakeregfile_64x64
set macro_channel 10.0                    ;# least gap to a core edge or another macro that is not abutted
set macro_halo 2.0                        ;# rows cut round every macro
set pin_keepout 4.0                       ;# placement blockage in front of the pin edge
set pin_shield 0.1                        ;# M5 kept off the macro's pin edge, up to its own M4 obstruction

# PINS
set side_layers_h {M4 M6}
set side_layers_v M5
set chain_pin_range {4.0 20.0}
set chain_pin_pitch 0.192
set pin_length 0.24
set side_pin_margin 4.0                   ;# free at each end of the west and east edges
set west_groups {{cmd_*} {clk rst_n cfg_clk cfg_rst_n scan_en cfg_id*} {rsp_*}}
set east_groups {{mem_req_*} {mem_rsp_*}}
set scan_pin_gap 5.0                       ;# least distance between scan pins of neighbouring chains
set scan_zero_x 3.0                       ;# chain 0 holds the cfg_clk flops, just west of the chain pins

set settings_group floorplan
source flow/settings/variant.tcl
