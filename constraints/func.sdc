# PERIODS
# clk's period in the functional mode, in ps: 1,250 for the released block, or a speed grade's from the environment's
# FUNC_CLK_PERIOD_PS. It bounds the resets and the crossings in both modes.
set functional_period [expr {[info exists ::env(FUNC_CLK_PERIOD_PS)] ? $::env(FUNC_CLK_PERIOD_PS) : 1250}]
# clk's period in this mode: the functional period.
set clk_period $functional_period

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift is off in the functional mode, which also holds the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 10 [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_tag* mem_req_wdata* mem_req_wstrb* mem_rsp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical model only, so their own delays carry 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# COMMAND AND RESPONSE PORTS
set core_inputs [get_ports {cmd_valid cmd_inst* cmd_rs1* cmd_rs2* cmd_tag* rsp_ready}]
set core_outputs [get_ports {cmd_ready rsp_valid rsp_data* rsp_flags* rsp_tag*}]
set_input_delay {*}$core_clock -max 440 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 440 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# MEMORY PORT
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag* mem_rsp_rdata*}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_tag* mem_req_wdata* mem_req_wstrb* mem_rsp_ready}]
set_input_delay {*}$core_clock -max 625 $memory_inputs
set_input_delay {*}$core_clock -min 0 $memory_inputs
set_output_delay {*}$core_clock -max 625 $memory_outputs
set_output_delay {*}$core_clock -min 0 $memory_outputs

# CONFIGURATION CHAIN
set chain_inputs [get_ports {cfg_id* cfg_s_req cfg_s_write cfg_s_addr* cfg_s_wdata* cfg_n_ack cfg_n_err cfg_n_rdata*}]
set chain_outputs [get_ports {cfg_s_ack cfg_s_err cfg_s_rdata* cfg_n_req cfg_n_write cfg_n_addr* cfg_n_wdata*}]
set_input_delay {*}$config_clock -max 5000 $chain_inputs
set_input_delay {*}$config_clock -min 0 $chain_inputs
set_output_delay {*}$config_clock -max 5000 $chain_outputs
set_output_delay {*}$config_clock -min 0 $chain_outputs

# SCAN PORTS
# The scan ports carry nothing in this mode. Stacked instances join scan_out to the next scan_in by abutment, so they
# take the memory port's budget, 625 ps on each side whatever the clk period, also on chain 0, whose cfg_clk is slower.
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 625 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 625 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$config_clock -max 625 [get_ports {scan_in[0]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$config_clock -max 625 [get_ports {scan_out[0]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[0]}]

# ASYNCHRONOUS RESETS
# Both resets enter through two-flop synchronizers, so only their wire to the first stage is bounded, to one functional clk period.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers take any arrival, so the reset inputs have no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Every crossing between clk and cfg_clk goes through a two-flop synchronizer or holds its data stable behind one, so its delay is bounded to one functional clk period.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The reverse direction has the same synchronizers and the same bound.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same holds from cfg_clk to clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
