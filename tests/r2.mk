# LAYOUT REVISION 2: MODEL, CASES AND THEIR COMPARISON
# The product's model, its case generator and its tests are built from the patched copy in the product's build
# folder. Each step runs again only when the content of its inputs changes, and prints its last result.
R2_MODEL_BUILD = $(R2_DIR)/model
R2_CASES = $(R2_DIR)/cases
R2_MODEL_FILES = $(R2_SRC)/model/*.c $(R2_SRC)/model/*.h $(R2_SRC)/model/Makefile
R2_NEW_RUNS = rounding edge_modes
R2_FAULTS = $(sort $(wildcard tests/cases/r2_compare/*/*.hex))

.PHONY: r2-model-test r2-cases r2-compare r2-compare-faults r2-compare-fault-cases

# MODEL TESTS
# The locked self-test expects the ID of a revision 1 block in its reads of the block's own ID. The copy that the
# patched model runs expects revision 2 there and is the locked file in every other line.
$(R2_DIR)/model_test.sum: $(R2_SRC)/applied FORCE
	$(call checksum,$(R2_MODEL_FILES) tests/cases/model_selftest.txt,model test)
$(R2_DIR)/model_test.log: $(R2_DIR)/model_test.sum
	@mkdir -p $(R2_MODEL_BUILD)
	$(MAKE) -s -C $(R2_SRC)/model BUILD=$(abspath $(R2_MODEL_BUILD)) all
	sed -E '/^cfgread 0x000 /s/=> 0x565001/=> 0x565002/' tests/cases/model_selftest.txt \
	  > $(R2_MODEL_BUILD)/model_selftest.txt
	@moved=$$(grep -c '^cfgread 0x000 => 0x565001' tests/cases/model_selftest.txt); \
	selftest=$$($(R2_MODEL_BUILD)/vpu_selftest $(R2_MODEL_BUILD)/model_selftest.txt 2>&1); status=$$?; \
	rounding=$$($(R2_MODEL_BUILD)/vpu_rounding_test 2>&1); status=$$((status | $$?)); \
	{ echo "locked self-test, with $$moved reads of the own ID at layout revision 2: $$selftest"; \
	  echo "rounding tests: $$rounding"; } > $@.new; \
	if [ $$status -ne 0 ]; then cat $@.new; rm -f $@.new; echo "FAIL r2-model-test"; exit 1; fi
	@echo "PASS r2-model-test" >> $@.new
	@mv $@.new $@
r2-model-test: $(R2_DIR)/model_test.log
	@cat $<

# CASES
# Every run that the product's model writes, each with the seed of its locked twin where it has one.
$(R2_DIR)/cases.sum: $(R2_SRC)/applied FORCE
	$(call checksum,$(R2_MODEL_FILES),cases)
$(R2_DIR)/cases.log: $(R2_DIR)/cases.sum
	@mkdir -p $(R2_MODEL_BUILD) $(R2_CASES)
	$(MAKE) -s -C $(R2_SRC)/model BUILD=$(abspath $(R2_MODEL_BUILD)) $(abspath $(R2_MODEL_BUILD))/gen_cases
	rm -f $(R2_CASES)/*.hex
	$(R2_MODEL_BUILD)/gen_cases $(R2_CASES) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
r2-cases: r2-src $(R2_DIR)/cases.log
	@cat $(R2_DIR)/cases.log

# CASE COMPARISON
$(R2_DIR)/compare.sum: $(R2_DIR)/cases.log FORCE
	$(call checksum,$(R2_CASES)/*.hex tests/cases/*.hex scripts/compare_cases.py,$(R2_NEW_RUNS))
$(R2_DIR)/compare.log: $(R2_DIR)/compare.sum
	python3 scripts/compare_cases.py tests/cases $(R2_CASES) $(addprefix --new ,$(R2_NEW_RUNS)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
r2-compare: $(R2_DIR)/compare.log
	@cat $<

# Each faulty case names the record at which the comparison must fail. The target passes only when the comparison
# fails on every one of them, there and nowhere earlier.
$(R2_DIR)/compare_faults.sum: FORCE
	$(call checksum,$(R2_FAULTS) tests/cases/*.hex scripts/compare_cases.py,compare faults)
$(R2_DIR)/compare_faults.log: $(R2_DIR)/compare_faults.sum
	@test -n "$(R2_FAULTS)" || { echo "FAIL r2-compare-faults: no faulty case in tests/cases/r2_compare"; exit 1; }
	@rm -f $@.new
	@failed=0; \
	for fault in $(R2_FAULTS); do \
	  test=$$(basename $$fault .hex); \
	  record=$$(sed -n '1s/.*must fail at \(record [0-9]*\).*/\1/p' $$fault); \
	  output=$$(python3 scripts/compare_cases.py tests/cases $$(dirname $$fault) --only $$test); \
	  status=$$?; \
	  first=$$(echo "$$output" | grep -m 1 '^FAIL'); \
	  if [ $$status -ne 0 ] && [ -n "$$record" ] && echo "$$first" | grep -q "$$record[ )]"; then \
	    echo "PASS $$fault: the comparison failed at $$record: $$first" >> $@.new; \
	  else \
	    echo "FAIL $$fault: expected a failure at $$record, the comparison gave status $$status: $$first" >> $@.new; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then cat $@.new; rm -f $@.new; echo "FAIL r2-compare-faults"; exit 1; fi
	@echo "PASS r2-compare-faults: the comparison failed on all $(words $(R2_FAULTS)) faulty cases" >> $@.new
	@mv $@.new $@
r2-compare-faults: $(R2_DIR)/compare_faults.log
	@cat $<

# The faulty cases are committed. They are written again from the product's cases only by hand, with this target.
r2-compare-fault-cases: $(R2_DIR)/cases.log
	rm -rf tests/cases/r2_compare
	python3 scripts/compare_faults.py $(R2_CASES) tests/cases/r2_compare

# NEW REGISTERS: CLOCK LEAVES AND SCAN CHAINS
# The layout check runs on the placed database before detailed routing, and on 10_eco_route when NEW_REG_NETLIST and
# NEW_REG_DEF name it. The connection check runs on the patched netlist before placement.
NEW_REG_NETLIST ?= $(R2_DIR)/9_eco_place.v
NEW_REG_DEF ?= $(R2_DIR)/9_eco_place.def
NEW_REG_PATCHED = $(R2_DIR)/patch/patched.v
NEW_REG_CHECK = $(PYTHON_EXE) scripts/check_new_registers.py
NEW_REG_LAYOUT = --def $(NEW_REG_DEF) --synth $(R2_SYNTH_DIR)/1_synth.v --patch $(R2_PATCH) \
  $(addprefix --lef ,$(PICTURE_LEFS))
NEW_REG_CONNECTIONS = connections --released $(R2_BASE_NETLIST) --patched
NEW_REG_FAULTS = $(R2_DIR)/new_register_faults
NEW_REG_FAULT_LOG = $(R2_DIR)/reports/new_register_faults.txt

.PHONY: check-new-registers-r2 check-patch-chains-r2 check-new-registers-faults

check-new-registers-r2:
	@mkdir -p $(R2_DIR)/reports
	@report=$(R2_DIR)/reports/new_registers_$(notdir $(basename $(NEW_REG_NETLIST))).txt; \
	$(NEW_REG_CHECK) layout --netlist $(NEW_REG_NETLIST) $(NEW_REG_LAYOUT) > $$report; status=$$?; \
	cat $$report; exit $$status

check-patch-chains-r2:
	@mkdir -p $(R2_DIR)/reports
	@$(NEW_REG_CHECK) $(NEW_REG_CONNECTIONS) $(NEW_REG_PATCHED) > $(R2_DIR)/reports/patch_chains.txt; status=$$?; \
	cat $(R2_DIR)/reports/patch_chains.txt; exit $$status

# FAULT CASES
# Each faulty input is a good one with one to three pins moved, written at run time. A faulty case passes when the
# check fails on it with exactly the line in its .expect file, and a good case when the check passes.
define new_register_fault
	@$(NEW_REG_CHECK) $(2) > $(NEW_REG_FAULTS)/$(1).txt; status=$$?; \
	expected=$$(cat $(NEW_REG_FAULTS)/$(1).expect); \
	if [ $$status -ne 0 ] && grep -qxF "$$expected" $(NEW_REG_FAULTS)/$(1).txt; then \
	  echo "PASS $(1): the check failed with: $$expected"; \
	else \
	  echo "FAIL $(1): status $$status, the check did not fail with: $$expected"; \
	fi >> $(NEW_REG_FAULT_LOG).new
endef
define new_register_good
	@$(NEW_REG_CHECK) $(2) > $(NEW_REG_FAULTS)/$(1).txt; status=$$?; \
	verdict=$$(tail -n 1 $(NEW_REG_FAULTS)/$(1).txt); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^PASS'; then \
	  echo "PASS $(1): the check passed: $$verdict"; \
	else \
	  echo "FAIL $(1): status $$status, the check did not pass: $$verdict"; \
	fi >> $(NEW_REG_FAULT_LOG).new
endef

check-new-registers-faults:
	@rm -rf $(NEW_REG_FAULTS) $(NEW_REG_FAULT_LOG) $(NEW_REG_FAULT_LOG).new
	@mkdir -p $(NEW_REG_FAULTS) $(R2_DIR)/reports
	@$(PYTHON_EXE) scripts/new_register_faults.py --netlist $(NEW_REG_NETLIST) $(NEW_REG_LAYOUT) \
	  --released $(R2_BASE_NETLIST) --patched $(NEW_REG_PATCHED) --out $(NEW_REG_FAULTS) > $(NEW_REG_FAULT_LOG).new \
	  || { cat $(NEW_REG_FAULT_LOG).new; rm -f $(NEW_REG_FAULT_LOG).new; echo "FAIL check-new-registers-faults"; exit 1; }
	$(call new_register_good,good_layout,layout --netlist $(NEW_REG_NETLIST) $(NEW_REG_LAYOUT))
	$(call new_register_good,good_connections,$(NEW_REG_CONNECTIONS) $(NEW_REG_PATCHED))
	$(call new_register_fault,clock_leaf,layout --netlist $(NEW_REG_FAULTS)/clock_leaf.v $(NEW_REG_LAYOUT))
	$(call new_register_fault,scan_chain,layout --netlist $(NEW_REG_FAULTS)/scan_chain.v $(NEW_REG_LAYOUT))
	$(call new_register_fault,scan_input,$(NEW_REG_CONNECTIONS) $(NEW_REG_FAULTS)/scan_input.v)
	@if grep -q '^FAIL' $(NEW_REG_FAULT_LOG).new; then \
	  echo "FAIL check-new-registers-faults" >> $(NEW_REG_FAULT_LOG).new; \
	  mv $(NEW_REG_FAULT_LOG).new $(NEW_REG_FAULT_LOG); cat $(NEW_REG_FAULT_LOG); exit 1; \
	fi
	@echo "PASS check-new-registers-faults: the checks failed on all 3 faulty inputs with the expected line" \
	  "and passed on the good ones" >> $(NEW_REG_FAULT_LOG).new
	@mv $(NEW_REG_FAULT_LOG).new $(NEW_REG_FAULT_LOG)
	@cat $(NEW_REG_FAULT_LOG)

# CHAIN CHECK ON SMALL CASES
# The chain trace that the scan test and the new-register check use must pass a netlist whose chains each keep one
# clock (a gated clk leaf counts as clk) and fail one whose chain 0 takes a clk flop after its cfg_clk flop.
.PHONY: scan-chain-cases
scan-chain-cases:
	@mkdir -p $(R2_DIR)/scan_chains
	@python3 tests/scan_trace.py tests/cases/scan_chains/one_clock.v $(R2_DIR)/scan_chains/one_clock.args \
	  > $(R2_DIR)/scan_chains/one_clock.txt \
	  || { cat $(R2_DIR)/scan_chains/one_clock.txt; echo "FAIL scan-chain-cases: one_clock.v did not pass"; exit 1; }
	@if python3 tests/scan_trace.py tests/cases/scan_chains/mixed_clocks.v $(R2_DIR)/scan_chains/mixed_clocks.args \
	  > $(R2_DIR)/scan_chains/mixed_clocks.txt; then \
	  echo "FAIL scan-chain-cases: mixed_clocks.v passed"; exit 1; fi
	@grep -q '^SCAN TRACE FAIL: chain 0: flops on other clocks: 1 on clk$$' $(R2_DIR)/scan_chains/mixed_clocks.txt \
	  || { cat $(R2_DIR)/scan_chains/mixed_clocks.txt; echo "FAIL scan-chain-cases: mixed_clocks.v failed otherwise"; exit 1; }
	@echo "PASS scan-chain-cases: one_clock.v passes, mixed_clocks.v fails on chain 0's clk flop"
