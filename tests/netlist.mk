# NETLIST SIMULATIONS
# Both targets read the netlist named by NETLIST and fail when it is missing.
NETLIST ?= $(FLOW_DIR)/$(LAYOUT).v
NETSIM_DIR ?= build/netsim
SCAN_SEED ?= 1
NETSIM = SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) tools/netsim.sh

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
OWN_MODELS = tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: scan-test reset-x-test

# File list of one bench: folder, testbench
define netsim_files
	@test -f $(NETLIST) || { echo "netlist $(NETLIST) not found"; exit 1; }
	@test -f $(CELL_MODEL_DIR)/empty.v || { echo "cell models not found in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(1)
	@python3 tests/cell_wrappers.py $(NETLIST) $(1)/cell_flavors.v $(CELL_MODELS) $(OWN_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(OWN_MODELS) $(1)/cell_flavors.v $(NETLIST) $(2) > $(1)/files.f
endef

# The chain trace gives each chain's length and polarity to the testbench. A broken chain gets length 0, and
# the simulation still runs, so that both results are reported.
scan-test:
	$(call netsim_files,$(NETSIM_DIR)/scan,tests/scan_shift_tb.sv)
	@python3 tests/scan_trace.py $(NETLIST) $(NETSIM_DIR)/scan/chains.args > $(NETSIM_DIR)/scan/trace.log; \
	  trace=$$?; cat $(NETSIM_DIR)/scan/trace.log; \
	  $(NETSIM) $(NETSIM_DIR)/scan/files.f scan_shift_tb $(NETSIM_DIR)/scan/sim.log \
	    -f $(NETSIM_DIR)/scan/chains.args +seed=$(SCAN_SEED); \
	  simulation=$$?; grep -E '^(chain [0-9]|SCAN SHIFT)|rror' $(NETSIM_DIR)/scan/sim.log; \
	  [ $$trace -eq 0 ] && [ $$simulation -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(NETSIM_DIR)/scan/sim.log

reset-x-test:
	$(call netsim_files,$(NETSIM_DIR)/reset,tests/reset_x_tb.sv)
	@$(NETSIM) $(NETSIM_DIR)/reset/files.f reset_x_tb $(NETSIM_DIR)/reset/sim.log; \
	  simulation=$$?; grep -E '^(reset-x|RESET X)|rror' $(NETSIM_DIR)/reset/sim.log; \
	  [ $$simulation -eq 0 ] && grep -q '^RESET X PASS' $(NETSIM_DIR)/reset/sim.log
