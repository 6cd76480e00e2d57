.DEFAULT_GOAL := place
include tools/tools.mk
-include flow/back.mk
include tests/netlist.mk

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
REPORT_DIR ?= $(FLOW_DIR)/reports
FLOW_SDC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/saone_vpu.toml

# The released block's layout is made on 8 threads unless the command line names a count, and runs repeat exactly at
# a fixed count.
ifneq ($(origin THREADS),command line)
THREADS = 8
endif

design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); v = d["$(1)"]; print(" ".join(v) if isinstance(v, list) else v)')
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
# A product whose description switches RTL features on lists their defines; the others have none.
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
# Each product names its settings file in FLOW_SETTINGS (flow/settings/variant.tcl); release 1.1.1's layout leaves it
# empty and reads the release's settings alone.
FLOW_SETTINGS ?= flow/settings/block.tcl
SETTINGS_FILES = flow/settings/variant.tcl $(FLOW_SETTINGS)
export DESIGN_TOP RTL_FILES RTL_DEFINES FLOW_DIR REPORT_DIR FLOW_SDC FLOW_SETTINGS
# A speed grade gives clk's functional period in ps, which the constraints read; the released block leaves it unset,
# and its constraints keep 1,250 ps. The stages' input checksums carry it.
FUNC_CLK_PERIOD_PS ?=
ifneq ($(FUNC_CLK_PERIOD_PS),)
export FUNC_CLK_PERIOD_PS
endif
STAGE_TAG = $(DESIGN_TOP)$(if $(FUNC_CLK_PERIOD_PS), clk $(FUNC_CLK_PERIOD_PS) ps)

# RELEASE BASE
# The released block is laid out from the RTL itself. A layout built from an older release's RTL, such as release
# 1.1.1's (TARGET-1.1.1 below), names the folder that holds the files where they differ from rtl/ in BASE_DIR, and
# the patch stage brings the newer function on its spare cells. The RTL of the design description is synthesized
# apart, for the equivalence proof of a patched netlist.
BASE_DIR ?= none
LAYOUT_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(BASE_DIR)/$(file)),$(BASE_DIR)/$(file),$(file)))
RESYNTH_DIR ?= build/resynth

.PHONY: synth resynth floorplan place check-floorplan check-base early ci-flow equiv equiv-base clean-flow FORCE

# INPUT CHECKSUMS
# A stage runs again when the checksum of its inputs changes, whatever their dates. The checksum file is
# rewritten only when its content changes, so its date tells the stage that something changed.
define checksum
	@mkdir -p $(@D) $(REPORT_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(DESIGN_JSON) $(LAYOUT_RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings/platform.tcl \
  flow/settings/floorplan.tcl $(SETTINGS_FILES)
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(FLOW_SDC) flow/read_libraries.tcl flow/floorplan.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl \
  flow/settings/pdn.tcl $(SETTINGS_FILES)
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) flow/read_libraries.tcl flow/place.tcl flow/spares.tcl \
  flow/scan_stitch.tcl flow/slvt_limit.tcl flow/place_reports.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl \
  flow/settings/scan.tcl flow/settings/place.tcl $(SETTINGS_FILES)

RESYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings/platform.tcl \
  flow/settings/floorplan.tcl flow/settings/variant.tcl

$(FLOW_DIR)/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(STAGE_TAG) $(SYNTH_EFFORT))
$(RESYNTH_DIR)/synth.sum: FORCE
	$(call checksum,$(RESYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_EFFORT))
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/1_synth.v FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call checksum,$(PLACE_INPUTS),$(STAGE_TAG))

# STAGES
$(FLOW_DIR)/1_synth.v: export RTL_FILES := $(LAYOUT_RTL_FILES)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	$(SYNTH_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@cat $(REPORT_DIR)/synth_units.txt

# The 1.1 RTL on its own, in a folder of its own.
$(RESYNTH_DIR)/1_synth.v: export FLOW_DIR := $(RESYNTH_DIR)
$(RESYNTH_DIR)/1_synth.v: export REPORT_DIR := $(RESYNTH_DIR)/reports
$(RESYNTH_DIR)/1_synth.v: $(RESYNTH_DIR)/synth.sum
	$(SYNTH_RUN) > $(RESYNTH_DIR)/1_synth.log 2>&1 || { tail -20 $(RESYNTH_DIR)/1_synth.log; exit 1; }
	@cat $(RESYNTH_DIR)/reports/synth_units.txt
resynth: $(RESYNTH_DIR)/1_synth.v

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	@cat $(REPORT_DIR)/floorplan.txt

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sum
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	@cat $(REPORT_DIR)/place_slack.txt $(REPORT_DIR)/place_density.txt $(REPORT_DIR)/scan_chains.txt

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# CHECKS
check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def CHECK_DEF=$(FLOW_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_floorplan.log; exit $$status

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

# A product names more checks of its placed layout in CI_FLOW_CHECKS.
CI_FLOW_CHECKS ?= check-pins-placed
ci-flow: place check-floorplan early $(CI_FLOW_CHECKS)

# The final netlist of a layout built from the RTL itself (a derivative) against that RTL, with the hints of its
# synthesis.
.PHONY: equiv-layout
equiv-layout: export RTL_FILES := $(LAYOUT_RTL_FILES)
equiv-layout: $(FLOW_DIR)/$(LAYOUT).odb
	$(EQUIV_RUN) $(FLOW_DIR)/$(LAYOUT).v $(FLOW_DIR)/equiv

# The placed base against the RTL of BASE_DIR, with the hints of its synthesis.
equiv-base: export RTL_FILES := $(LAYOUT_RTL_FILES)
equiv-base: $(FLOW_DIR)/3_place.odb
	$(EQUIV_RUN) $(FLOW_DIR)/3_place.v $(FLOW_DIR)/equiv_base

# The patched layout against the 1.1 RTL in two proofs, the 1.1 synthesized netlist against the RTL, then the patched
# netlist against that netlist, and in one, the patched netlist straight against the RTL. The patch's spare flop takes
# its register's name as the 1.1 synthesis gives it.
equiv: $(FLOW_DIR)/$(LAYOUT).odb $(RESYNTH_DIR)/1_synth.v
	FLOW_DIR=$(RESYNTH_DIR) $(EQUIV_RUN) $(RESYNTH_DIR)/1_synth.v $(RESYNTH_DIR)/equiv
	EQUIV_GOLDEN=$(RESYNTH_DIR)/1_synth.v EQUIV_RENAME=$(REPORT_DIR)/patch_registers.txt \
	  $(EQUIV_RUN) $(FLOW_DIR)/$(LAYOUT).v $(FLOW_DIR)/equiv
	FLOW_DIR=$(RESYNTH_DIR) EQUIV_NAMES=$(RESYNTH_DIR)/1_synth.v EQUIV_RENAME=$(REPORT_DIR)/patch_registers.txt \
	  $(EQUIV_RUN) $(FLOW_DIR)/$(LAYOUT).v $(FLOW_DIR)/equiv_rtl

# The base is release 1.0's layout when its netlist and final DEF are byte for byte those of the release.
check-base: $(FLOW_DIR)/7_final.odb
	@test -s $(BASE_DIR)/layout.sha256 || { echo "FAIL base: $(BASE_DIR) holds no layout.sha256"; exit 1; }
	cd $(FLOW_DIR) && sha256sum -c $(abspath $(BASE_DIR)/layout.sha256) && echo "PASS base: 1.0 netlist and final DEF" \
	  || { echo "FAIL base: the rebuilt 1.0 layout differs from release 1.0"; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR)

# CONTINUOUS INTEGRATION
# The RTL checks and the flow through global placement, with the floorplan and
# early constraint checks and the full comparison of the pins with the
# released abstract's, and the derivative, the speed grade and the power
# product through global placement with their own floorplan and early checks,
# the grade and the power product also with the comparison of their pins. The locked
# testbench's runs are made in both simulators on the released RTL and on the
# power product's, whose assertions are also run against the faults of
# tests/cases/gating_faults and in the small bench of assert-hazard. Layout
# revision 2 has its model's tests, its cases and their comparison with the
# locked ones, and its bench in both simulators.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_RTL_DIR ?= build/signoff/ci_rtl

.PHONY: ci ci-rtl
ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_RTL_DIR)

ci: ci-rtl bench-sim ci-flow ci-flow-dense ci-flow-900 ci-rtl-lp bench-sim-lp assert-hazard assert-faults-lp \
  ci-flow-lp r2-model-test r2-cases r2-compare r2-compare-faults ci-rtl-r2 bench-sim-r2 scan-chain-cases

# BENCH IN THE PROJECT'S SIMULATOR
# Every run of the locked testbench that sign-off's bench check makes, on the RTL of the design description with its
# defines, in the project's simulator (tools/bench_sim.sh), so that the RTL's assertions are checked in both.
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(w.split("=", 1)[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] for w in a.split() if w.startswith("+test=")))')
# Plusargs that every run of the design description gives beside its test, such as the folder of a product's cases.
BENCH_PLUSARGS := $(shell python3 -c 'import json; runs = [" ".join(w for w in a.split() if not w.startswith("+test=")) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]; print(runs[0] if len(set(runs)) == 1 else "+mixed_plusargs")')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
BENCH_SIM_DIR ?= $(FLOW_DIR)/bench_sim
.PHONY: bench-sim
bench-sim:
	@test -n "$(BENCH_TESTS)" || { echo "bench-sim: the design description names no run"; exit 1; }
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) > $(BENCH_SIM_DIR)/files.f
	@test "$(BENCH_PLUSARGS)" != "+mixed_plusargs" || { echo "bench-sim: the runs differ in more than their test"; exit 1; }
	SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) BENCH_PLUSARGS='$(BENCH_PLUSARGS)' tools/bench_sim.sh $(BENCH_SIM_DIR)/files.f \
	  $(BENCH_TOP) $(BENCH_SIM_DIR) $(BENCH_PERIOD_NS) $(BENCH_TESTS)

# ASSERTIONS AGAINST FAULTS
# Each fault of tests/cases/gating_faults must stop the locked testbench's runs on an assertion of the RTL in both
# simulators (scripts/assert_faults.sh); the product's own RTL passes them in both (bench-sim and sign-off's bench).
GATING_FAULTS = $(sort $(wildcard tests/cases/gating_faults/*.patch))
.PHONY: assert-faults
assert-faults:
	@test -n "$(RTL_DEFINES)" || { echo "assert-faults: the design description names no define"; exit 1; }
	@test -n "$(GATING_FAULTS)" || { echo "assert-faults: no fault in tests/cases/gating_faults"; exit 1; }
	RTL_FILES='$(RTL_FILES)' BENCH_FILES='$(BENCH_FILES)' BENCH_TOP=$(BENCH_TOP) BENCH_TESTS='$(BENCH_TESTS)' \
	  BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) MODEL_FILES='$(SRAM_MODELS)' SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) \
	  scripts/assert_faults.sh $(FLOW_DIR)/assert_faults $(GATING_FAULTS)

# The form of the RTL's assertions in a generate loop, on a small bench in both simulators (scripts/assert_hazard.sh).
.PHONY: assert-hazard
assert-hazard:
	SIM_RUN='$(SIM_RUN)' scripts/assert_hazard.sh $(FLOW_DIR)/assert_hazard

# Waves of the product slots and tails in both simulators with a form of their assertions (scripts/assert_waves.sh).
ASSERT_FORM ?= tests/cases/assertion_forms/loop_names_gated_clock.patch
.PHONY: assert-waves
assert-waves:
	RTL_FILES='$(RTL_FILES)' BENCH_FILES='$(BENCH_FILES)' BENCH_TOP=$(BENCH_TOP) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
	  MODEL_FILES='$(SRAM_MODELS)' SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) \
	  scripts/assert_waves.sh $(FLOW_DIR)/assert_waves $(ASSERT_FORM) | tee $(REPORT_DIR)/assert_waves.txt

# GATING PROOF
# Each unit with new clock gates, built with the product's defines, against the same unit with them off, with the SRAM
# models read as logic so that their words are state on both sides (tools/gating_proof.sh). Only a proof passes.
GATED_UNITS = vpu_regfile vpu_lsu vpu_multiplier vpu_sequencer vpu_config
.PHONY: equiv-gating
equiv-gating:
	@test -n "$(RTL_DEFINES)" || { echo "equiv-gating: the design description names no define"; exit 1; }
	@mkdir -p $(FLOW_DIR)/gating
	@status=0; for unit in $(GATED_UNITS); do \
	  THREADS=$(THREADS) tools/gating_proof.sh $$unit $(FLOW_DIR)/gating/$$unit > $(FLOW_DIR)/gating/$$unit.log 2>&1; \
	  result=$$?; grep -h 'Verdict' $(FLOW_DIR)/gating/$$unit.log | tail -1; \
	  if [ $$result -eq 0 ]; then echo "PASS gating $$unit"; else echo "FAIL gating $$unit (exit $$result)"; status=1; fi; \
	done; exit $$status

# WORKLOAD POWER
# The workload's clock activity on the RTL (each clock gate's enabled share, each SRAM clock pin's edges against its
# reads and writes, each register group's loads), and sign-off's power of the last whole run by class and unit.
ACTIVITY_DIR ?= $(FLOW_DIR)/activity
ACTIVITY_REGISTERS ?= $(REPORT_DIR)/synth_registers.tsv
SRAM_MODELS = tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
.PHONY: power-activity power-breakdown
power-activity:
	@test -s $(ACTIVITY_REGISTERS) || { echo "power-activity: no $(ACTIVITY_REGISTERS)"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) > $(ACTIVITY_DIR)/files.f
	SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) tools/workload_vcd.sh $(ACTIVITY_DIR)/files.f $(BENCH_TOP) \
	  $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/workload.log +test=workload +period_ns=1.25
	python3 scripts/power_activity.py $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_REGISTERS) $(RTL_FILES) \
	  > $(REPORT_DIR)/power_activity.txt
	cat $(REPORT_DIR)/power_activity.txt

power-breakdown:
	python3 scripts/power_breakdown.py $(notdir $(SIGNOFF_DIR))=$(SIGNOFF_DIR) | tee $(REPORT_DIR)/power_breakdown.txt
	python3 scripts/power_by_flavor.py $(notdir $(SIGNOFF_DIR))=$(SIGNOFF_DIR)/power/instances.tsv | tee -a $(REPORT_DIR)/power_breakdown.txt

# STAGE POWER
# The workload's power of a stage's database (STAGE, such as 3_place or 4_cts) at SS with estimated wires, before
# sign-off's extraction is possible: the stage's netlist runs the workload in the testbench with waves, the router's
# power analysis reads them, and scripts/power_breakdown.py sums the result as it does a sign-off run.
STAGE ?= 4_cts
STAGE_POWER_DIR = $(FLOW_DIR)/power_$(STAGE)
.PHONY: stage-power
stage-power: NETLIST = $(STAGE_POWER_DIR)/netlist.v
stage-power: $(FLOW_DIR)/$(STAGE).odb
	rm -rf $(STAGE_POWER_DIR) && mkdir -p $(STAGE_POWER_DIR)/power
	STAGE_DB=$(FLOW_DIR)/$(STAGE).odb STAGE_NETLIST=$(NETLIST) $(PNR_RUN) flow/stage_netlist.tcl \
	  > $(STAGE_POWER_DIR)/netlist.log 2>&1 || { tail -20 $(STAGE_POWER_DIR)/netlist.log; exit 1; }
	$(call netsim_files,$(STAGE_POWER_DIR),$(filter %_pkg.sv,$(RTL_FILES)) $(BENCH_FILES))
	SIM_RUN='$(SIM_RUN)' THREADS=$(THREADS) tools/workload_vcd.sh $(STAGE_POWER_DIR)/files.f $(BENCH_TOP) \
	  $(STAGE_POWER_DIR)/workload.vcd $(STAGE_POWER_DIR)/workload.log +test=workload +period_ns=1.25
	STAGE_DB=$(FLOW_DIR)/$(STAGE).odb STAGE_VCD=$(STAGE_POWER_DIR)/workload.vcd STAGE_POWER_DIR=$(STAGE_POWER_DIR) \
	  $(PNR_RUN) flow/stage_power.tcl > $(STAGE_POWER_DIR)/power.log 2>&1 || { tail -20 $(STAGE_POWER_DIR)/power.log; exit 1; }
	python3 scripts/stage_power_figures.py $(STAGE_POWER_DIR)/report_power.txt signoff/saone_vpu.limits.toml \
	  $(STAGE_POWER_DIR)/power/instances.tsv > $(STAGE_POWER_DIR)/report.json
	rm $(STAGE_POWER_DIR)/workload.vcd
	python3 scripts/power_breakdown.py $(notdir $(SIGNOFF_DIR))-$(STAGE)=$(STAGE_POWER_DIR) \
	  | tee $(REPORT_DIR)/power_$(STAGE).txt

# IR-DROP FEED POINTS
# The chip's M8 straps are assumed every 10.8 um for each rail; the feed
# points are their crossings with the block's M7 straps.
.PHONY: power-sources
POWER_SOURCES ?= signoff/saone_vpu.power.toml
power-sources: $(FLOW_DIR)/2_floorplan.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/2_floorplan.def --out $(POWER_SOURCES)

# DERIVATIVE: SAONE_VPU-DENSE
# The same 1.1 RTL on a denser outline (doc/plan.rst, Derivative), synthesized and laid out anew in a build folder of
# its own, with the settings of flow/settings/dense.tcl over the release's and no patch stage. Any target of the
# released block runs on it as TARGET-dense, such as place-dense, signoff-dense or handoff-dense. make signoff stays
# the released block's.
DENSE_DIR ?= build/dense
DENSE_DESIGN ?= design_dense.json
DENSE_SETTINGS ?= flow/settings/dense.tcl
# The derivative's layout was made on 8 threads, and runs repeat exactly at a fixed count.
DENSE_THREADS ?= 8
DENSE_VARS = DESIGN_JSON=$(DENSE_DESIGN) FLOW_DIR=$(DENSE_DIR) REPORT_DIR=$(DENSE_DIR)/reports VIEW_DIR=$(DENSE_DIR)/views \
  FLOW_SETTINGS=$(DENSE_SETTINGS) BASE_DIR=none LAYOUT=7_final THREADS=$(DENSE_THREADS) \
  SIGNOFF_CONFIG=signoff/saone_vpu_dense.toml SIGNOFF_DIR=build/signoff/saone_vpu-dense \
  POWER_SOURCES=signoff/saone_vpu_dense.power.toml PICTURE=doc/layout_dense.png HANDOFF_DIR=build/handoff_dense \
  NETSIM_DIR=$(DENSE_DIR)/netsim CORR_DIR=$(DENSE_DIR)/corr SIGNOFF_PRECHECKS= OWN_CHECKS="checks check-floorplan equiv-layout bench-sim" \
  CI_FLOW_CHECKS= \
  CHECK_TARGETS="check-clocks check-pins check-slvt check-views check-handoff-sdc check-lef check-pin-order scan-test reset-x-test"
%-dense: FORCE
	$(MAKE) $(DENSE_VARS) $*

# SPEED GRADE: SAONE_VPU-900
# The same 1.1 RTL with clk at 900 MHz (doc/plan.rst, Speed grade) on the released outline and pins, synthesized and
# laid out anew in a build folder of its own, with the settings of flow/settings/900.tcl over the release's and no
# patch stage. Its design description gives clk's period, which the constraints read from FUNC_CLK_PERIOD_PS. Any
# target of the released block runs on it as TARGET-900, such as place-900, signoff-900 or handoff-900.
GRADE_DIR ?= build/900
GRADE_DESIGN ?= design_900.json
GRADE_SETTINGS ?= flow/settings/900.tcl
GRADE_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * next(c["period_ns"] for c in json.load(open("$(GRADE_DESIGN)"))["clocks"] if c["port"] == "clk")))')
# The grade's layout is made on 8 threads, and runs repeat exactly at a fixed count.
GRADE_THREADS ?= 8
GRADE_VARS = DESIGN_JSON=$(GRADE_DESIGN) FUNC_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_DIR=$(GRADE_DIR) \
  REPORT_DIR=$(GRADE_DIR)/reports VIEW_DIR=$(GRADE_DIR)/views FLOW_SETTINGS=$(GRADE_SETTINGS) BASE_DIR=none \
  LAYOUT=7_final THREADS=$(GRADE_THREADS) SIGNOFF_CONFIG=signoff/saone_vpu_900.toml \
  SIGNOFF_DIR=build/signoff/saone_vpu-900 POWER_SOURCES=signoff/saone_vpu_900.power.toml PICTURE=doc/layout_900.png \
  HANDOFF_DIR=build/handoff_900 NETSIM_DIR=$(GRADE_DIR)/netsim CORR_DIR=$(GRADE_DIR)/corr SIGNOFF_PRECHECKS= \
  OWN_CHECKS="checks check-floorplan equiv-layout bench-sim" CI_FLOW_CHECKS=check-pins-placed \
  CHECK_TARGETS="check-clocks check-pins check-slvt check-views check-handoff-sdc check-lef check-pins-release scan-test reset-x-test"
%-900: FORCE
	$(MAKE) $(GRADE_VARS) $*

# POWER PRODUCT: SAONE_VPU-LP
# The 1.1 RTL with the clock gates of VPU_LOW_POWER (doc/plan.rst, Power recovery) on the released outline and pins,
# synthesized and laid out anew in a build folder of its own, with the settings of flow/settings/lp.tcl over the
# release's and no patch stage. Any target of the released block runs on it as TARGET-lp, such as place-lp,
# signoff-lp or handoff-lp. equiv-gating proves each new gate against the sources with the define off.
LP_DIR ?= build/lp
LP_DESIGN ?= design_lp.json
LP_SETTINGS ?= flow/settings/lp.tcl
# The product's layout is made on 8 threads, and runs repeat exactly at a fixed count.
LP_THREADS ?= 8
LP_VARS = DESIGN_JSON=$(LP_DESIGN) FLOW_DIR=$(LP_DIR) REPORT_DIR=$(LP_DIR)/reports VIEW_DIR=$(LP_DIR)/views \
  FLOW_SETTINGS=$(LP_SETTINGS) BASE_DIR=none LAYOUT=7_final THREADS=$(LP_THREADS) SIGNOFF_CONFIG=signoff/saone_vpu_lp.toml \
  SIGNOFF_DIR=build/signoff/saone_vpu-lp POWER_SOURCES=signoff/saone_vpu_lp.power.toml PICTURE=doc/layout_lp.png \
  HANDOFF_DIR=build/handoff_lp NETSIM_DIR=$(LP_DIR)/netsim CORR_DIR=$(LP_DIR)/corr SIGNOFF_PRECHECKS= \
  OWN_CHECKS="checks check-floorplan equiv-layout equiv-gating bench-sim assert-faults assert-hazard" \
  CI_FLOW_CHECKS=check-pins-placed CI_SIGNOFF_CHECKS=design,bench CI_RTL_DIR=build/signoff/ci_rtl_lp \
  CHECK_TARGETS="check-clocks check-pins check-slvt check-views check-handoff-sdc check-lef check-pins-release scan-test reset-x-test"
%-lp: FORCE
	$(MAKE) $(LP_VARS) $*

# RELEASE 1.1.1'S LAYOUT
# The layout of release 1.1.1, rebuilt from its sources: the 1.0 RTL (base/1.0 where it differs from rtl/) with
# release 1.1's adder (base/1.1), laid out as release 1.0 was, and the metal-only patch stage that brings the 1.1
# function on the spare cells. It is no product of its own. Layout revision 2 is an ECO on it, and the released block's
# [frozen] table starts from it. check-base-1.1.1 shows its 1.0 stages equal to release 1.0 byte for byte. Any target
# of the released block runs on it as TARGET-1.1.1.
R111_DIR = build/1.1.1
R111_DESIGN = design_1.1.1.json
# Release 1.0 was laid out on 4 threads.
R111_VARS = DESIGN_JSON=$(R111_DESIGN) FLOW_DIR=$(R111_DIR) REPORT_DIR=$(R111_DIR)/reports VIEW_DIR=$(R111_DIR)/views \
  FLOW_SETTINGS= BASE_DIR=base/1.0 LAYOUT=8_patch THREADS=4 RESYNTH_DIR=$(R111_DIR)/resynth SIGNOFF_DIR=build/signoff/saone_vpu-1.1.1 \
  PICTURE=$(R111_DIR)/layout.png HANDOFF_DIR=$(R111_DIR)/handoff NETSIM_DIR=$(R111_DIR)/netsim CORR_DIR=$(R111_DIR)/corr
%-1.1.1: FORCE
	$(MAKE) $(R111_VARS) $*

# The files that other products read from it, made by one make at a time.
ifneq ($(FLOW_DIR),$(R111_DIR))
$(R111_DIR)/8_patch.odb $(R111_DIR)/8_patch.def $(R111_DIR)/8_patch.v $(R111_DIR)/reports/patch_registers.txt: FORCE
	@mkdir -p $(R111_DIR)
	flock $(R111_DIR)/.lock $(MAKE) $(R111_VARS) patch
endif

# LAYOUT REVISION 2: SAONE_VPU-R2
# Directed rounding as an all-layer ECO on release 1.1.1's layout (doc/plan.rst, Layout revision 2). The released sources
# stay as they are: the patches of eco/ are applied to a copy in the product's build folder, which its design
# description names. Any target of the released block that runs on the product's sources runs as TARGET-r2.
R2_DIR ?= build/r2
R2_SRC = $(R2_DIR)/src
R2_DESIGN ?= design_r2.json
R2_PATCHES = eco/rtl.patch eco/model.patch
R2_SOURCES = $(sort $(wildcard rtl/*.sv) $(wildcard model/*.c) $(wildcard model/*.h) model/Makefile)
# The product's layout is made on 8 threads, and runs repeat exactly at a fixed count.
R2_THREADS ?= 8

.PHONY: r2-src
$(R2_DIR)/src.sum: FORCE
	$(call checksum,$(R2_SOURCES) $(wildcard $(R2_PATCHES)),r2 sources)
$(R2_SRC)/applied: $(R2_DIR)/src.sum
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl model $(R2_SRC)/
	for patch in $(wildcard $(R2_PATCHES)); do patch -d $(R2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@
r2-src: $(R2_SRC)/applied

# The patched RTL synthesized with the release's settings: the product's netlist for the equivalence proofs and the
# logic patch.
R2_SYNTH_DIR = $(R2_DIR)/synth
R2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R2_DESIGN)"))["files"]))')
$(R2_SYNTH_DIR)/synth.sum: $(R2_SRC)/applied FORCE
	$(call checksum,$(R2_RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl \
	  flow/settings/variant.tcl,$(DESIGN_TOP) $(SYNTH_EFFORT))
$(R2_SYNTH_DIR)/1_synth.v: $(R2_SYNTH_DIR)/synth.sum
	FLOW_DIR=$(R2_SYNTH_DIR) REPORT_DIR=$(R2_SYNTH_DIR)/reports RTL_FILES='$(R2_RTL_FILES)' $(SYNTH_RUN) \
	  > $(R2_SYNTH_DIR)/1_synth.log 2>&1 || { tail -20 $(R2_SYNTH_DIR)/1_synth.log; exit 1; }
	@cat $(R2_SYNTH_DIR)/reports/synth_units.txt
.PHONY: synth-r2 check-registers-r2
synth-r2: $(R2_SYNTH_DIR)/1_synth.v

# Every register of the 1.1 netlist keeps its name, output, polarity and clock in the product's netlist.
check-registers-r2: $(R2_SYNTH_DIR)/1_synth.v $(RESYNTH_DIR)/1_synth.v
	$(PYTHON_EXE) scripts/compare_registers.py $(RESYNTH_DIR)/reports/synth_registers.tsv \
	  $(R2_SYNTH_DIR)/reports/synth_registers.tsv

# LOGIC PATCH
# scripts/eco_patch.py compares the released final netlist with the product's synthesized one, proves by ABC which
# points differ, and drives released nets by new functions where a proof over every point behind them accepts the
# net (rectification nets); what no accepted net mends keeps a copy of its new cone. eco-patch-r2 writes
# eco/r2_logic.patch and its derivation log eco/r2_logic.log, both committed; check-eco-patch-r2 writes them again in
# the build folder and compares the patch. equiv-patch-r2 applies the patch to the released netlist and proves the
# result equal to the product's synthesized netlist in the project's equivalence check, before anything is placed.
# rectify-probe-r2 puts the first six nets that release 1.5's rectification took on simulation alone to the proof.
R2_PATCH = eco/r2_logic.patch
R2_BASE_NETLIST = $(R111_DIR)/8_patch.v
R2_BASE_REGISTERS = $(R111_DIR)/reports/patch_registers.txt
LOGIC_LIBS = $(filter-out %FAKE.lib %SRAM_SS_nldm_211120.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*)) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_PATCH_RUN = PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_patch.py derive --old $(R2_BASE_NETLIST) --new $(R2_SYNTH_DIR)/1_synth.v \
  --rename $(R2_BASE_REGISTERS) $(addprefix --lib ,$(LOGIC_LIBS)) --ignore O:scan_out
.PHONY: eco-patch-r2 check-eco-patch-r2 equiv-patch-r2 rectify-probe-r2
eco-patch-r2: $(R2_SYNTH_DIR)/1_synth.v $(R2_BASE_NETLIST)
	$(ECO_PATCH_RUN) --rectify --work $(R2_DIR)/patch --patch $(R2_PATCH) --log $(R2_PATCH:.patch=.log)
check-eco-patch-r2: $(R2_SYNTH_DIR)/1_synth.v $(R2_BASE_NETLIST)
	$(ECO_PATCH_RUN) --rectify --work $(R2_DIR)/patch --patch $(R2_DIR)/patch/r2_logic.patch \
	  --log $(R2_DIR)/patch/r2_logic.log > $(R2_DIR)/patch/derive.log
	cmp $(R2_DIR)/patch/r2_logic.patch $(R2_PATCH) && echo "PASS $(R2_PATCH) is the patch that the netlists give" \
	  || { echo "FAIL $(R2_PATCH) differs from the patch that the netlists give"; exit 1; }
rectify-probe-r2: $(R2_SYNTH_DIR)/1_synth.v $(R2_BASE_NETLIST)
	@mkdir -p $(R2_DIR)/probe
	$(ECO_PATCH_RUN) --probe-simulation 6 --work $(R2_DIR)/probe --patch $(R2_DIR)/probe/unused.patch \
	  | tee $(R2_DIR)/probe/probe.log
equiv-patch-r2: $(R2_SYNTH_DIR)/1_synth.v $(R2_BASE_NETLIST)
	@mkdir -p $(R2_DIR)/patch
	$(PYTHON_EXE) scripts/eco_patch.py apply --old $(R2_BASE_NETLIST) --rename $(R2_BASE_REGISTERS) \
	  $(addprefix --lib ,$(LOGIC_LIBS)) --patch $(R2_PATCH) --out $(R2_DIR)/patch/patched.v
	DESIGN_TOP=$(DESIGN_TOP) EQUIV_GOLDEN=$(R2_SYNTH_DIR)/1_synth.v EQUIV_RENAME=$(R2_BASE_REGISTERS) \
	  $(EQUIV_RUN) $(R2_DIR)/patch/patched.v $(R2_DIR)/patch/equiv

# ECO STAGES
# From the routed database of release 1.1.1, rebuilt from the released sources: the patch placed, scanned, clocked and
# repaired on the placement estimate, then globally routed (9_eco_place); the new registers' clock leaves and chains
# checked; then detailed routing, rounds of repair on sign-off's extraction and fill (10_eco_route).
R2_START = $(R111_DIR)/8_patch.odb
R2_LAYOUT = 10_eco_route
R2_ECO_SETTINGS = $(FLOW_SDC) $(SHIFT_SDC) flow/settings/r2.tcl flow/repair.tcl $(ECO_REPAIR_HOOK) \
  flow/settings/platform.tcl flow/corners.tcl flow/settings/variant.tcl
R2_PLACE_INPUTS = $(R2_START) $(R2_PATCH) flow/r2_eco_place.tcl $(R2_ECO_SETTINGS)
R2_ROUTE_INPUTS = flow/r2_eco_route.tcl flow/extraction.tcl flow/extract.tcl $(SIGNOFF_TIMING_HOOK) $(R2_ECO_SETTINGS)
$(R2_DIR)/r2_place.sum: $(R2_START) FORCE
	$(call checksum,$(R2_PLACE_INPUTS),r2 place $(R2_THREADS))
$(R2_DIR)/9_eco_place.odb: THREADS = $(R2_THREADS)
$(R2_DIR)/9_eco_place.odb: $(R2_DIR)/r2_place.sum
	mkdir -p $(R2_DIR)/reports
	cp $(R2_BASE_REGISTERS) $(R2_DIR)/reports/patch_registers.txt
	ECO_START=$(R2_START) ECO_PATCH=$(R2_PATCH) FLOW_DIR=$(R2_DIR) REPORT_DIR=$(R2_DIR)/reports \
	  $(PNR_RUN) flow/r2_eco_place.tcl > $(R2_DIR)/eco_place.log 2>&1 || { tail -20 $(R2_DIR)/eco_place.log; exit 1; }
	@grep -E '^(patch|placed|repaired|global route|legalized|spares|nets whose|scan|clock)' $(R2_DIR)/reports/eco.txt
	@grep -E 'overflow' $(R2_DIR)/eco_place.log | tail -3
$(R2_DIR)/9_eco_place.def $(R2_DIR)/9_eco_place.v: $(R2_DIR)/9_eco_place.odb
$(R2_DIR)/r2_route.sum: $(R2_DIR)/9_eco_place.odb FORCE
	$(call checksum,$(R2_DIR)/9_eco_place.odb $(R2_ROUTE_INPUTS),r2 route $(R2_THREADS))
$(R2_DIR)/$(R2_LAYOUT).odb: THREADS = $(R2_THREADS)
$(R2_DIR)/$(R2_LAYOUT).odb: $(R2_DIR)/r2_route.sum
	$(MAKE) check-new-registers-r2 NEW_REG_NETLIST=$(R2_DIR)/9_eco_place.v NEW_REG_DEF=$(R2_DIR)/9_eco_place.def
	FLOW_DIR=$(R2_DIR) REPORT_DIR=$(R2_DIR)/reports \
	  $(PNR_RUN) flow/r2_eco_route.tcl > $(R2_DIR)/eco_route.log 2>&1 || { tail -20 $(R2_DIR)/eco_route.log; exit 1; }
	@grep -E '^(round|routed|start cells|nets whose)' $(R2_DIR)/reports/eco_route.txt
$(R2_DIR)/$(R2_LAYOUT).def $(R2_DIR)/$(R2_LAYOUT).v $(R2_DIR)/$(R2_LAYOUT).spef: $(R2_DIR)/$(R2_LAYOUT).odb
.PHONY: eco-place-r2 eco-r2
eco-place-r2: $(R2_DIR)/9_eco_place.odb
eco-r2: $(R2_DIR)/$(R2_LAYOUT).odb

# HOLD MARGIN BEFORE THE FIRST ROUTE
# Hold slack at FF of the endpoints behind a patch, on the placement estimate of its placed database and on sign-off's
# extraction of its routed one. Run on release 1.5's layout of the product, it gave the placed stage's hold margin.
R2_MARGIN_DIR = $(R2_DIR)/hold_margin
.PHONY: r2-hold-margin
r2-hold-margin:
	@test -n "$(MARGIN_PLACED)" -a -n "$(MARGIN_ROUTED)" -a -n "$(MARGIN_SPEF)" -a -n "$(MARGIN_PATCH)" || \
	  { echo "r2-hold-margin: set MARGIN_PLACED, MARGIN_ROUTED (databases), MARGIN_SPEF and MARGIN_PATCH"; exit 1; }
	mkdir -p $(R2_MARGIN_DIR)
	CHECK_DB=$(MARGIN_PLACED) CHECK_SPEF=placement CHECK_OUT=$(R2_MARGIN_DIR)/placed.txt \
	  $(PNR_RUN) scripts/hold_endpoints.tcl > $(R2_MARGIN_DIR)/placed.log 2>&1 || { tail $(R2_MARGIN_DIR)/placed.log; exit 1; }
	CHECK_DB=$(MARGIN_ROUTED) CHECK_SPEF=$(MARGIN_SPEF) CHECK_OUT=$(R2_MARGIN_DIR)/signoff.txt \
	  $(PNR_RUN) scripts/hold_endpoints.tcl > $(R2_MARGIN_DIR)/signoff.log 2>&1 || { tail $(R2_MARGIN_DIR)/signoff.log; exit 1; }
	$(PYTHON_EXE) scripts/patch_endpoints.py $(basename $(MARGIN_ROUTED)).v $(MARGIN_PATCH) --out $(R2_MARGIN_DIR)/endpoints.txt
	python3 scripts/hold_correlation.py --below 30 --only $(R2_MARGIN_DIR)/endpoints.txt placed=$(R2_MARGIN_DIR)/placed.txt \
	  signoff=$(R2_MARGIN_DIR)/signoff.txt | tee $(R2_MARGIN_DIR)/margin.txt

# The [frozen] table of the product's configuration names every start cell that the patch removes.
.PHONY: frozen-r2
frozen-r2: $(R2_PATCH)
	$(PYTHON_EXE) scripts/frozen_except.py $(R2_PATCH) --start $(R2_START:.odb=.def) \
	  --keep ports,placement,pins,pin_order,outline --out signoff/saone_vpu_r2.frozen.toml

.PHONY: picture-r2
picture-r2: $(R2_DIR)/$(R2_LAYOUT).def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --start $(R2_START:.odb=.def) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/layout_r2.png > $(R2_DIR)/picture.log 2>&1 || { tail -20 $(R2_DIR)/picture.log; exit 1; }

R2_VARS = DESIGN_JSON=$(R2_DESIGN) FLOW_DIR=$(R2_DIR) REPORT_DIR=$(R2_DIR)/reports VIEW_DIR=$(R2_DIR)/views \
  BASE_DIR=none LAYOUT=$(R2_LAYOUT) THREADS=$(R2_THREADS) SIGNOFF_CONFIG=signoff/saone_vpu_r2.toml \
  SIGNOFF_DIR=build/signoff/saone_vpu-r2 PICTURE=doc/layout_r2.png HANDOFF_DIR=build/handoff_r2 \
  NETSIM_DIR=$(R2_DIR)/netsim CORR_DIR=$(R2_DIR)/corr SIGNOFF_PRECHECKS= CI_SIGNOFF_CHECKS=design,bench \
  CI_RTL_DIR=build/signoff/ci_rtl_r2 \
  POWER_SOURCES=signoff/saone_vpu.power.toml OWN_CHECKS="checks bench-sim equiv-patch-r2" HANDOFF_MODEL_DIR=$(R2_SRC)/model \
  CHECK_TARGETS="check-clocks check-pins check-slvt check-views check-handoff-sdc check-lef check-pins-release scan-test reset-x-test"
# The whole sign-off run needs the product's netlist and cases first.
.PHONY: signoff-r2
signoff-r2: r2-src synth-r2 r2-cases
	$(MAKE) $(R2_VARS) signoff
%-r2: r2-src FORCE
	$(MAKE) $(R2_VARS) $*

-include tests/r2.mk
