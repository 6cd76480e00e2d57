.DEFAULT_GOAL := place
include tools/tools.mk
-include flow/back.mk
include tests/netlist.mk

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
REPORT_DIR ?= $(FLOW_DIR)/reports
FLOW_SDC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/saone_vpu.toml

design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); v = d["$(1)"]; print(" ".join(v) if isinstance(v, list) else v)')
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
export DESIGN_TOP RTL_FILES FLOW_DIR REPORT_DIR FLOW_SDC

.PHONY: synth floorplan place check-floorplan early ci-flow equiv clean-flow FORCE

# INPUT CHECKSUMS
# A stage runs again when the checksum of its inputs changes, whatever their dates. The checksum file is
# rewritten only when its content changes, so its date tells the stage that something changed.
define checksum
	@mkdir -p $(@D) $(REPORT_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings/platform.tcl \
  flow/settings/floorplan.tcl
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(FLOW_SDC) flow/read_libraries.tcl flow/floorplan.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl \
  flow/settings/pdn.tcl
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) flow/read_libraries.tcl flow/place.tcl flow/spares.tcl \
  flow/scan_stitch.tcl flow/slvt_limit.tcl flow/place_reports.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl \
  flow/settings/scan.tcl flow/settings/place.tcl

$(FLOW_DIR)/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_EFFORT))
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/1_synth.v FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(DESIGN_TOP))
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call checksum,$(PLACE_INPUTS),$(DESIGN_TOP))

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	$(SYNTH_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@cat $(REPORT_DIR)/synth_units.txt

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

ci-flow: place check-floorplan early

equiv: $(FLOW_DIR)/3_place.odb
	$(EQUIV_RUN) $(FLOW_DIR)/3_place.v $(FLOW_DIR)/equiv

clean-flow:
	rm -rf $(FLOW_DIR)

# CONTINUOUS INTEGRATION
# The RTL checks and the flow through global placement, with the early
# constraint check and equivalence of the placed netlist.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-rtl
ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_rtl

ci: ci-rtl ci-flow equiv

# IR-DROP FEED POINTS
# The chip's M8 straps are assumed every 10.8 um for each rail; the feed
# points are their crossings with the block's M7 straps.
.PHONY: power-sources
power-sources: $(FLOW_DIR)/2_floorplan.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/2_floorplan.def --out signoff/saone_vpu.power.toml
