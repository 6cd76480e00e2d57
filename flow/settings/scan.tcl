set scan_chains 8
set config_clock_port cfg_clk
set core_clock_port clk
set strip_height 2.16                     ;# height of the strips that each chain crosses in alternate directions
set scan_pin_x {}                         ;# chain to pin x in um; empty: each pair over its chain's median x
set scan_cut_legal 0                      ;# 1: chains are cut on legalized flop positions
set asynchronous_inputs {rst_n cfg_rst_n}  ;# resets that enter through synchronizers

set settings_group scan
source flow/settings/variant.tcl
