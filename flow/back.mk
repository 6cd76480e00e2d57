# The root Makefile reads this file before it sets its own defaults, and
# targets are expanded as they are read, so the same defaults stand here.
FLOW_DIR ?= build/flow
REPORT_DIR ?= $(FLOW_DIR)/reports
FLOW_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
VIEW_DIR ?= $(FLOW_DIR)/views
RESYNTH_DIR ?= build/resynth
VIEW_CORNERS = ss tt ff
PICTURE ?= doc/layout.png
PYTHON_EXE ?= python3
# The layout that sign-off, the views and the hand-off read.
LAYOUT ?= 7_final
export SHIFT_SDC VIEW_DIR LAYOUT

# The root Makefile names the top only after it has read this file, so the
# names of the files below take it from the design file here.
VIEW_TOP := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(or $(DESIGN_JSON),design.json)"))["top"])')

.PHONY: cts route eco final patch gds views picture handoff checks check-clocks check-pins check-slvt check-views signoff

BACK_COMMON = $(FLOW_SDC) $(SHIFT_SDC) flow/settings/platform.tcl flow/corners.tcl flow/repair.tcl flow/slvt_limit.tcl flow/settings/place.tcl \
  flow/extraction.tcl flow/extract.tcl $(SIGNOFF_TIMING_HOOK) $(SETUP_REPAIR_HOOK) flow/settings/variant.tcl \
  $(FLOW_SETTINGS)
CTS_INPUTS = $(FLOW_DIR)/3_place.odb $(BACK_COMMON) flow/cts.tcl flow/settings/cts.tcl
ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(BACK_COMMON) flow/route.tcl flow/settings/route.tcl
ECO_INPUTS = $(FLOW_DIR)/5_route.odb $(BACK_COMMON) flow/eco.tcl flow/settings/eco.tcl flow/vt_recovery.tcl
FINAL_INPUTS = $(FLOW_DIR)/6_eco.odb $(BACK_COMMON) flow/final.tcl
PATCH_INPUTS = $(FLOW_DIR)/7_final.odb $(BACK_COMMON) flow/patch.tcl flow/settings/patch.tcl
GDS_INPUTS = $(FLOW_DIR)/$(LAYOUT).def flow/gds_merge.py
VIEW_INPUTS = $(FLOW_DIR)/$(LAYOUT).odb $(FLOW_SDC) flow/corners.tcl flow/views.tcl $(SIGNOFF_TIMING_HOOK)
ABSTRACT_INPUTS = $(FLOW_DIR)/$(LAYOUT).odb flow/settings/platform.tcl flow/abstract.tcl

# SIGN-OFF EXTRACTION
# The timing models, their check, the clock check and the hand-off read the parasitics that sign-off's timing reads,
# one file per corner, from its last whole run. Each file holds the date of that run, so their checksum leaves the
# date out, and a run that extracts the same parasitics again writes no new models.
SIGNOFF_DIR ?= build/signoff/$(VIEW_TOP)
corner_tag = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
signoff_spef = $(SIGNOFF_DIR)/parasitics/$(call corner_tag,$(1)).spef
SIGNOFF_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(call signoff_spef,$(corner)))
$(VIEW_DIR)/parasitics.sum: FORCE
	@mkdir -p $(@D)
	@for spef in $(SIGNOFF_SPEFS); do \
	  test -s $$spef || { echo "$$spef is missing: make signoff extracts it"; exit 1; }; \
	  echo "$$(sed '/^\*DATE /d' $$spef | sha256sum | cut -d' ' -f1)  $$spef"; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb FORCE
	$(call checksum,$(CTS_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/4_cts.odb FORCE
	$(call checksum,$(ROUTE_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/5_route.odb FORCE
	$(call checksum,$(ECO_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/6_eco.odb FORCE
	$(call checksum,$(FINAL_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/patch.sum: $(FLOW_DIR)/7_final.odb FORCE
	$(call checksum,$(PATCH_INPUTS),$(STAGE_TAG))
$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/$(LAYOUT).odb FORCE
	$(call checksum,$(GDS_INPUTS),$(STAGE_TAG) $(LAYOUT))
$(FLOW_DIR)/views.sum: $(FLOW_DIR)/$(LAYOUT).odb $(VIEW_DIR)/parasitics.sum FORCE
	$(call checksum,$(VIEW_INPUTS) $(VIEW_DIR)/parasitics.sum,$(STAGE_TAG) $(VIEW_CORNERS) $(LAYOUT))
$(FLOW_DIR)/abstract.sum: $(FLOW_DIR)/$(LAYOUT).odb FORCE
	$(call checksum,$(ABSTRACT_INPUTS),$(STAGE_TAG) $(LAYOUT))

# STAGES
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sum
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.sum
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/6_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/6_eco.log; exit 1; }

$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/final.sum
	$(PNR_RUN) flow/final.tcl > $(FLOW_DIR)/7_final.log 2>&1 || { tail -20 $(FLOW_DIR)/7_final.log; exit 1; }
$(FLOW_DIR)/7_final.def $(FLOW_DIR)/7_final.v $(FLOW_DIR)/7_final.spef: $(FLOW_DIR)/7_final.odb

# RELEASE 1.1 PATCH
# The 1.1 function on spare cells of the routed 1.0 database, rerouting only the nets it touches.
$(FLOW_DIR)/8_patch.odb: $(FLOW_DIR)/patch.sum
	PATCH_BASE=7_final PATCH_STAGE=8_patch $(PNR_RUN) flow/patch.tcl > $(FLOW_DIR)/8_patch.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/8_patch.log; exit 1; }
	@grep -E '^(spares used|  [a-z_0-9]+ +spare_|spares left|nets rerouted|cells moved|before|after)| through a changed net' \
	  $(REPORT_DIR)/patch.txt
$(FLOW_DIR)/8_patch.def $(FLOW_DIR)/8_patch.v $(FLOW_DIR)/8_patch.spef: $(FLOW_DIR)/8_patch.odb

# GDS
# The SRAMs have no layout, so they stay empty cells of their own name.
CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CELL_GDS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(FLOW_DIR)/$(LAYOUT).gds: $(FLOW_DIR)/gds.sum
	python3 flow/gds_merge.py --def $(FLOW_DIR)/$(LAYOUT).def --out $@ \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --empty fakeregfile_128x64 --empty fakeregfile_64x64 > $(FLOW_DIR)/$(LAYOUT)_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(LAYOUT)_gds.log; exit 1; }
	@cat $(FLOW_DIR)/$(LAYOUT)_gds.log

# TIMING KIT
# The kit's clock gates pass the clock only under a condition on their enables that the open timer takes as false with
# scan_en high, so in shift mode the registers behind them lose their clock. Sign-off's timing reads its libraries
# without that condition, and so do the timing models, the hand-off SDC and their checks, from a run-time copy of the
# platform.
TIMING_KIT = $(VIEW_DIR)/timing_kit
KIT_LIBRARIES = $(TIMING_KIT)/platforms/asap7/lib/NLDM
$(TIMING_KIT)/kit.done:
	rm -rf $(TIMING_KIT) && mkdir -p $(KIT_LIBRARIES)
	ln -s $(FLOW_HOME)/platforms/asap7/lef $(TIMING_KIT)/platforms/asap7/lef
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/* $(KIT_LIBRARIES)/
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*.lib; do \
	  rm $(KIT_LIBRARIES)/$$(basename $$lib); \
	  sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $(KIT_LIBRARIES)/$$(basename $$lib); \
	done
	touch $@

# HAND-OFF VIEWS
# Each corner is written in a session of its own, on sign-off's extraction at that corner, from constraints without
# a driving cell, which the model would otherwise count into every arc. The models describe func, and read the
# libraries that sign-off's timing reads.
$(VIEW_DIR)/view.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
$(VIEW_DIR)/view_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
$(VIEW_DIR)/views_%.log: $(FLOW_DIR)/views.sum $(VIEW_DIR)/view.sdc $(TIMING_KIT)/kit.done
	VIEW_CORNER=$* VIEW_SPEF=$(call signoff_spef,$*) FLOW_HOME=$(abspath $(TIMING_KIT)) $(PNR_RUN) flow/views.tcl \
	  > $@.run 2>&1 && mv $@.run $@ || { tail -20 $@.run; exit 1; }

# The abstract is written once, in a session of its own.
$(VIEW_DIR)/$(VIEW_TOP).lef: $(FLOW_DIR)/abstract.sum
	@mkdir -p $(@D)
	VIEW_LEF=$@ $(PNR_RUN) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }
views: $(VIEW_DIR)/$(VIEW_TOP).lef

# Stand-alone constraints of each mode at each corner, with the port delays' reference registers taken from the final
# layout at that corner alone. They are written in the open timer that sign-off runs, on sign-off's extraction, because
# the router's own timer chose another register, 2.1 ps from sign-off's port slacks at SS.
HANDOFF_MODES = func shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_TOP)_$(mode)_$(corner).sdc))
sdc_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
HANDOFF_SDC_INPUTS = $(FLOW_DIR)/$(LAYOUT).def $(VIEW_DIR)/parasitics.sum $(FLOW_SDC) $(SHIFT_SDC) flow/corners.tcl \
  flow/settings/platform.tcl flow/handoff_sdc.tcl

$(FLOW_DIR)/handoff_sdc.sum: $(FLOW_DIR)/$(LAYOUT).def $(VIEW_DIR)/parasitics.sum FORCE
	$(call checksum,$(HANDOFF_SDC_INPUTS),$(STAGE_TAG) $(LAYOUT))
$(VIEW_DIR)/$(VIEW_TOP)_func_%.sdc: MODE_SDC = $(FLOW_SDC)
$(VIEW_DIR)/$(VIEW_TOP)_shift_%.sdc: MODE_SDC = $(SHIFT_SDC)
$(HANDOFF_SDCS): $(FLOW_DIR)/handoff_sdc.sum $(TIMING_KIT)/kit.done
	@mkdir -p $(@D)
	LAYOUT=$(LAYOUT) MODE_SDC=$(MODE_SDC) HANDOFF_CORNER=$(call sdc_corner,$@) \
	  HANDOFF_SPEF=$(call signoff_spef,$(call sdc_corner,$@)) HANDOFF_SDC=$@ \
	  FLOW_HOME=$(TIMING_KIT) $(TIMER_RUN) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1 || { tail -20 $(@:.sdc=_sdc.log); exit 1; }

# PICTURE
# Placed cells coloured by unit, with the SRAMs, from the final DEF.
PICTURE_LEFS = $(filter-out %tech_1x_201209.lef,$(CELL_LEFS))
$(PICTURE): $(FLOW_DIR)/$(LAYOUT).def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --out $@ \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/7_final.odb
patch: $(FLOW_DIR)/8_patch.odb
gds: $(FLOW_DIR)/$(LAYOUT).gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/views_$(corner).log)
picture: $(PICTURE)

# HAND-OFF
# Everything a chip integrator takes, copied from the final stage into one folder, with the reference model. ASAP7
# has one set of extraction rules, so sign-off's three corners read the same parasitics, and the hand-off carries
# one file once the three are shown equal.
HANDOFF_DIR ?= build/handoff
# The reference model that goes with the hand-off; a product whose model is patched names its copy.
HANDOFF_MODEL_DIR ?= model
handoff: gds views $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/$(LAYOUT).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(VIEW_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(FLOW_DIR)/$(LAYOUT).v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	sha256sum $(SIGNOFF_SPEFS)
	for spef in $(SIGNOFF_SPEFS); do cmp $(call signoff_spef,ss) $$spef || exit 1; done
	cp $(call signoff_spef,ss) $(HANDOFF_DIR)/$(DESIGN_TOP)_signoff.spef
	cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/
	cp $(HANDOFF_MODEL_DIR)/vpu_model.c $(HANDOFF_MODEL_DIR)/vpu_model.h doc/interface.rst doc/integration.rst $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS && ls -l

# OWN CHECKS
# The targets that sign-off does not measure, on the final layout.
CHECK_TARGETS ?= check-clocks check-pins check-slvt check-views check-handoff-sdc check-lef check-pins-release scan-test \
  reset-x-test
checks: $(CHECK_TARGETS)

# One corner a session. CHECK_EXTRACTION=flow reads the flow's own extraction instead of sign-off's.
CHECK_EXTRACTION ?= signoff
check_spef = $(if $(filter flow,$(CHECK_EXTRACTION)),$(FLOW_DIR)/$(LAYOUT).spef,$(call signoff_spef,$(1)))
CLOCK_CORNERS = ss ff
check-clocks: $(FLOW_DIR)/$(LAYOUT).odb
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(FLOW_DIR)/check_clocks_$${corner}_$(CHECK_EXTRACTION).log; \
	  spef=$$(case $$corner in ss) echo $(call check_spef,ss);; ff) echo $(call check_spef,ff);; esac); \
	  test -s "$$spef" || { echo "FAIL $$corner: no parasitics ($$spef)"; failed=1; continue; }; \
	  echo "$$corner, $(CHECK_EXTRACTION) extraction: $$spef"; \
	  CHECK_CORNER=$$corner CHECK_DB=$(FLOW_DIR)/$(LAYOUT).odb CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$$spef \
	    $(PNR_RUN) scripts/check_clocks.tcl > $$log 2>&1 || failed=1; \
	  sed -n '/^clock /,$$p' $$log | grep . || { echo "FAIL $$corner: no result, see $$log"; failed=1; }; \
	done; exit $$failed

check-pins: $(FLOW_DIR)/$(LAYOUT).odb views
	CHECK_DB=$(FLOW_DIR)/$(LAYOUT).odb $(PNR_RUN) scripts/check_pins.tcl > $(FLOW_DIR)/check_pins.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_pins.log; \
	  python3 scripts/check_lef_pins.py $(VIEW_DIR)/$(DESIGN_TOP).lef $(DESIGN_TOP) || status=1; exit $$status

check-slvt: $(FLOW_DIR)/$(LAYOUT).odb
	CHECK_DB=$(FLOW_DIR)/$(LAYOUT).odb $(PNR_RUN) scripts/check_slvt.tcl > $(FLOW_DIR)/check_slvt.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_slvt.log; exit $$status

# Each model against flat timing on sign-off's extraction at its corner, in the timer that sign-off runs, on the
# platform copy that sign-off's timing reads too. VIEW_MODEL_DIR names other models to judge, such as an earlier
# release's.
VIEW_MODEL_DIR ?= $(VIEW_DIR)
VIEW_CHECKS = $(addprefix check-views-,$(VIEW_CORNERS))
.PHONY: $(VIEW_CHECKS)
check-views: $(VIEW_CHECKS)
$(VIEW_CHECKS): check-views-%: $(if $(filter $(VIEW_DIR),$(VIEW_MODEL_DIR)),views) $(VIEW_DIR)/view.sdc \
  $(VIEW_DIR)/view_shift.sdc $(FLOW_DIR)/$(LAYOUT).def $(TIMING_KIT)/kit.done
	@log=$(VIEW_MODEL_DIR)/check_views_$*.log; spef=$(call check_spef,$*); \
	test -s "$$spef" || { echo "FAIL $*: no parasitics ($$spef)"; exit 1; }; \
	CHECK_CORNER=$* CHECK_DEF=$(FLOW_DIR)/$(LAYOUT).def CHECK_SPEF=$$spef \
	  CHECK_SDC=$(VIEW_DIR)/view.sdc CHECK_SHIFT_SDC=$(VIEW_DIR)/view_shift.sdc \
	  CHECK_MODEL=$(VIEW_MODEL_DIR)/$(DESIGN_TOP)_$*.lib CHECK_MODEL_TIMER="$(PLAIN_TIMER_RUN)" \
	  FLOW_HOME=$(abspath $(TIMING_KIT)) $(TIMER_RUN) scripts/check_views.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) [a-z]+:' $$log || { echo "FAIL $*: no result, see $$log"; status=1; }; \
	grep -E '^FAIL (func|shift) ' $$log | head -5; exit $$status

.PHONY: check-handoff-sdc check-lef
check-handoff-sdc: $(HANDOFF_SDCS) $(TIMING_KIT)/kit.done
	failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  file=$(VIEW_DIR)/$(VIEW_TOP)_$${mode}_$$corner; tag=$$(echo $$corner | tr a-z A-Z); \
	  log=$${file}_check$(if $(filter flow,$(CHECK_EXTRACTION)),_flow).log; \
	  spef=$$(case $$corner in ss) echo $(call check_spef,ss);; tt) echo $(call check_spef,tt);; ff) echo $(call check_spef,ff);; esac); \
	  CHECK_HANDOFF_SDC=$$file.sdc CHECK_CORNER=$$corner CHECK_NETLIST=$(FLOW_DIR)/$(LAYOUT).v \
	    CHECK_SPEF=$$spef CHECK_REFERENCE=$(SIGNOFF_DIR)/timing/$$mode/$$tag/sta.tsv \
	    FLOW_HOME=$(TIMING_KIT) $(PLAIN_TIMER_RUN) scripts/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL $$file.sdc: no result, see $$log"; failed=1; }; \
	done; done; exit $$failed

# M8 and M9 belong to the chip's power grid.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
BLOCK_TOP_LAYER = M7
check-lef: $(FLOW_DIR)/$(LAYOUT).odb views
	$(PYTHON_EXE) scripts/check_lef_abstract.py --lef $(VIEW_DIR)/$(DESIGN_TOP).lef --def $(FLOW_DIR)/$(LAYOUT).def \
	  --tech $(TECH_LEF) --top $(DESIGN_TOP) --top-layer $(BLOCK_TOP_LAYER)

# PIN ORDER AGAINST THE RELEASED BLOCK
# A derivative keeps the released block's pins, their layers and edges, and their order along each edge; only their
# positions move with its outline. The configuration chain's pins keep the released block's offsets. The scan pins
# stand where their chains run, so they keep their order among themselves only. RELEASE_LEF is the released block's
# abstract, which make signoff writes.
RELEASE_LEF ?= build/flow/views/$(VIEW_TOP).lef
.PHONY: check-pin-order
check-pin-order: views
	@test -s $(RELEASE_LEF) || { echo "FAIL no released abstract $(RELEASE_LEF): make views first"; exit 1; }
	$(PYTHON_EXE) scripts/compare_lef_pins.py --order --apart scan_ --fixed cfg_s_ --fixed cfg_n_ \
	  $(RELEASE_LEF) $(VIEW_DIR)/$(VIEW_TOP).lef $(DESIGN_TOP)

# PINS AGAINST THE RELEASED ABSTRACT
# A product on the released footprint keeps all 767 pins of the released abstract, each with its direction, use,
# layer, shape and offset, and the abstract's size. RELEASE_PINS holds them, written from the abstract of release
# 1.1.1 by make release-pins. check-pins-release compares the final abstract; check-pins-placed writes the abstract
# of the placed database as the hand-off's is written and compares that, so that a moved pin fails at placement.
RELEASE_PINS ?= base/1.1/pins.lef
.PHONY: release-pins check-pins-release check-pins-placed
release-pins: views
	$(PYTHON_EXE) scripts/pin_reference.py $(VIEW_DIR)/$(VIEW_TOP).lef $(VIEW_TOP) $(RELEASE_PINS)
check-pins-release: views
	$(PYTHON_EXE) scripts/compare_lef_pins.py $(RELEASE_PINS) $(VIEW_DIR)/$(VIEW_TOP).lef $(DESIGN_TOP)
PLACED_VIEW_DIR = $(FLOW_DIR)/views_placed
$(PLACED_VIEW_DIR)/$(VIEW_TOP).lef: $(FLOW_DIR)/3_place.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT=3_place VIEW_LEF=$@ $(PNR_RUN) flow/abstract.tcl > $(PLACED_VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(PLACED_VIEW_DIR)/abstract.log; exit 1; }
check-pins-placed: $(PLACED_VIEW_DIR)/$(VIEW_TOP).lef
	$(PYTHON_EXE) scripts/compare_lef_pins.py $(RELEASE_PINS) $< $(DESIGN_TOP)

# PINS AGAINST RELEASE 1.0
# The abstract of the 1.0 final database, written as the hand-off's is, against the hand-off's, pin by pin.
BASE_VIEW_DIR ?= $(FLOW_DIR)/views_base
$(BASE_VIEW_DIR)/$(VIEW_TOP).lef: $(FLOW_DIR)/7_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT=7_final VIEW_LEF=$@ $(PNR_RUN) flow/abstract.tcl > $(BASE_VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(BASE_VIEW_DIR)/abstract.log; exit 1; }
.PHONY: check-lef-base
check-lef-base: $(BASE_VIEW_DIR)/$(VIEW_TOP).lef $(VIEW_DIR)/$(VIEW_TOP).lef
	$(PYTHON_EXE) scripts/compare_lef_pins.py $^ $(DESIGN_TOP)

# TIMING VIEWS AGAINST EARLIER RELEASES
# The Liberty of release 1.1 (the patched layout) and of release 1.0 (the 1.0 final database), written at each corner
# as those releases wrote them, in the router on its own extraction with the 1.1 script kept in base/1.1, against the
# hand-off's: the pins whose arcs or values changed by more than 0.5 ps or fF.
RELEASE_VIEW_DIR ?= $(FLOW_DIR)/views_1.1
RELEASE_VIEW_SCRIPT = base/1.1/flow/views.tcl
$(RELEASE_VIEW_DIR)/$(VIEW_TOP)_%.lib: $(FLOW_DIR)/$(LAYOUT).odb $(FLOW_DIR)/$(LAYOUT).spef $(VIEW_DIR)/view.sdc \
  $(RELEASE_VIEW_SCRIPT)
	@mkdir -p $(@D)
	cp $(VIEW_DIR)/view.sdc $(RELEASE_VIEW_DIR)/view.sdc
	VIEW_DIR=$(RELEASE_VIEW_DIR) VIEW_CORNER=$* $(PNR_RUN) $(RELEASE_VIEW_SCRIPT) \
	  > $(RELEASE_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(RELEASE_VIEW_DIR)/views_$*.log; exit 1; }
$(BASE_VIEW_DIR)/$(VIEW_TOP)_%.lib: $(FLOW_DIR)/7_final.odb $(FLOW_DIR)/7_final.spef $(VIEW_DIR)/view.sdc \
  $(RELEASE_VIEW_SCRIPT)
	@mkdir -p $(@D)
	cp $(VIEW_DIR)/view.sdc $(BASE_VIEW_DIR)/view.sdc
	LAYOUT=7_final VIEW_DIR=$(BASE_VIEW_DIR) VIEW_CORNER=$* $(PNR_RUN) $(RELEASE_VIEW_SCRIPT) \
	  > $(BASE_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(BASE_VIEW_DIR)/views_$*.log; exit 1; }
compare_views = for corner in $(VIEW_CORNERS); do \
	  echo "$$corner:"; \
	  $(PYTHON_EXE) scripts/compare_liberty.py --bound 0.5 $(1)/$(VIEW_TOP)_$$corner.lib $(VIEW_DIR)/$(VIEW_TOP)_$$corner.lib \
	    || exit 1; \
	done
.PHONY: compare-liberty-base compare-liberty-1.0
compare-liberty-base: $(foreach corner,$(VIEW_CORNERS),$(RELEASE_VIEW_DIR)/$(VIEW_TOP)_$(corner).lib) views
	$(call compare_views,$(RELEASE_VIEW_DIR))
compare-liberty-1.0: $(foreach corner,$(VIEW_CORNERS),$(BASE_VIEW_DIR)/$(VIEW_TOP)_$(corner).lib) views
	$(call compare_views,$(BASE_VIEW_DIR))

# HOLD CORRELATION
# Hold slack by endpoint at FF in the route stage's estimate, the flow's extraction and sign-off's extraction, which
# sets the route stage's hold margin. Sign-off's parasitics come from its last run.
SIGNOFF_SPEF ?= $(SIGNOFF_DIR)/parasitics/FF.spef
.PHONY: hold-correlation
hold-correlation: $(FLOW_DIR)/$(LAYOUT).odb
	for source in final:$(FLOW_DIR)/$(LAYOUT).spef signoff:$(SIGNOFF_SPEF); do \
	  CHECK_DB=$(FLOW_DIR)/$(LAYOUT).odb CHECK_SPEF=$${source#*:} CHECK_OUT=$(REPORT_DIR)/$${source%%:*}_hold_endpoints.txt \
	    $(PNR_RUN) scripts/hold_endpoints.tcl > $(FLOW_DIR)/hold_$${source%%:*}.log 2>&1 || exit 1; \
	done
	python3 scripts/hold_correlation.py --below 30 route=$(REPORT_DIR)/route_hold_endpoints.txt \
	  final=$(REPORT_DIR)/final_hold_endpoints.txt signoff=$(REPORT_DIR)/signoff_hold_endpoints.txt

# CELL GROWTH
# Cells that each stage adds and removes, by cause.
GROWTH_STAGES = 2_floorplan 3_place 4_cts 5_route 7_final
.PHONY: cell-growth
cell-growth: final
	for stage in $(GROWTH_STAGES); do \
	  CHECK_DB=$(FLOW_DIR)/$$stage.odb CHECK_OUT=$(REPORT_DIR)/cells_$$stage.txt \
	    $(PNR_RUN) scripts/list_cells.tcl > $(FLOW_DIR)/cells_$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/cell_growth.py $(foreach stage,$(GROWTH_STAGES),$(word 2,$(subst _, ,$(stage)))=$(REPORT_DIR)/cells_$(stage).txt)

# SIGN-OFF
# The whole sign-off run, then the project's own checks, which read its extraction, as the views do. The released
# block first builds release 1.1.1's layout, which its [frozen] table starts from. A derivative names its own checks
# before the run (SIGNOFF_PRECHECKS) and after it (OWN_CHECKS).
SIGNOFF_PRECHECKS ?= check-base-1.1.1 patch-1.1.1
OWN_CHECKS ?= checks check-floorplan equiv-layout bench-sim
# SIGNOFF_FLAGS gives the run more options, such as --record.
SIGNOFF_FLAGS ?=
signoff: gds $(RESYNTH_DIR)/1_synth.v
	status=0; $(if $(SIGNOFF_PRECHECKS),$(MAKE) $(SIGNOFF_PRECHECKS) || status=1;) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) \
	  || status=1; \
	  $(MAKE) -k -j 3 $(OWN_CHECKS) || status=1; exit $$status

# EXTRACTION CORRELATION
# Slack by endpoint in the functional mode (setup at SS, hold at FF) on the patched layout, with the flow's final
# extraction and with the route stage's global-route estimate, each against sign-off's extraction, all in the
# router's own timer. The estimate is made again from the clock tree database by the route stage's own script, cut
# before its antenna step, in a folder of its own. Its hold report must match the route stage's byte for byte.
CORR_DIR ?= build/corr
CORR_SPEF = $(FLOW_DIR)/$(LAYOUT).spef
CORR_INPUTS = $(FLOW_DIR)/$(LAYOUT).odb $(CORR_SPEF) $(FLOW_DIR)/4_cts.odb $(REPORT_DIR)/route_hold_endpoints.txt \
  $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef
CORR_TIMING = CHECK_DB=$(FLOW_DIR)/$(LAYOUT).odb $(PNR_RUN) scripts/endpoint_slacks.tcl
CORR_ESTIMATE = FLOW_DIR=$(CORR_DIR)/route REPORT_DIR=$(CORR_DIR)/route $(PNR_RUN) $(CORR_DIR)/route/estimate.tcl
.PHONY: extraction-correlation
extraction-correlation:
	@for file in $(CORR_INPUTS); do test -s $$file || { echo "extraction-correlation: no $$file"; exit 1; }; done
	rm -rf $(CORR_DIR)/route && mkdir -p $(CORR_DIR)/route
	ln -s $(abspath $(FLOW_DIR)/4_cts.odb) $(CORR_DIR)/route/4_cts.odb
	sed '/^# ANTENNAS/,$$d' flow/route.tcl > $(CORR_DIR)/route/estimate.tcl
	echo 'source scripts/endpoint_slacks.tcl' >> $(CORR_DIR)/route/estimate.tcl
	CHECK_OUT=$(CORR_DIR)/estimate.txt $(CORR_ESTIMATE) > $(CORR_DIR)/estimate.log 2>&1 \
	  || { tail -20 $(CORR_DIR)/estimate.log; exit 1; }
	cmp $(CORR_DIR)/route/route_hold_endpoints.txt $(REPORT_DIR)/route_hold_endpoints.txt
	for run in final:ss:$(CORR_SPEF) final:ff:$(CORR_SPEF) signoff:ss:$(SIGNOFF_DIR)/parasitics/SS.spef \
	           signoff:ff:$(SIGNOFF_DIR)/parasitics/FF.spef; do \
	  source=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); spef=$${run#*:*:}; \
	  CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_OUT=$(CORR_DIR)/$${source}_$$corner.txt $(CORR_TIMING) \
	    > $(CORR_DIR)/$${source}_$$corner.log 2>&1 || { tail -20 $(CORR_DIR)/$${source}_$$corner.log; exit 1; }; \
	done

# The worst path to each endpoint of the largest differences, with every source, for the nets behind them.
	$(PYTHON_EXE) scripts/extraction_correlation.py --name final --candidate $(CORR_DIR)/final_ss.txt \
	  $(CORR_DIR)/final_ff.txt --reference $(CORR_DIR)/signoff_ss.txt $(CORR_DIR)/signoff_ff.txt \
	  --pick $(CORR_DIR)/final_picked.txt > /dev/null
	$(PYTHON_EXE) scripts/extraction_correlation.py --name estimate --candidate $(CORR_DIR)/estimate.txt \
	  --reference $(CORR_DIR)/signoff_ss.txt $(CORR_DIR)/signoff_ff.txt --pick $(CORR_DIR)/estimate_picked.txt > /dev/null
	sort -u $(CORR_DIR)/final_picked.txt $(CORR_DIR)/estimate_picked.txt > $(CORR_DIR)/signoff_picked.txt
	CHECK_PATHS=$(CORR_DIR)/estimate_picked.txt CHECK_OUT=$(CORR_DIR)/estimate_paths.txt $(CORR_ESTIMATE) \
	  > $(CORR_DIR)/estimate_paths.log 2>&1 || { tail -20 $(CORR_DIR)/estimate_paths.log; exit 1; }
	for run in final:ss:$(CORR_SPEF) final:ff:$(CORR_SPEF) signoff:ss:$(SIGNOFF_DIR)/parasitics/SS.spef \
	           signoff:ff:$(SIGNOFF_DIR)/parasitics/FF.spef; do \
	  source=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); spef=$${run#*:*:}; \
	  CHECK_PATHS=$(CORR_DIR)/$${source}_picked.txt CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    CHECK_OUT=$(CORR_DIR)/$${source}_$${corner}_paths.txt $(CORR_TIMING) > $(CORR_DIR)/$${source}_$${corner}_paths.log 2>&1 \
	    || { tail -20 $(CORR_DIR)/$${source}_$${corner}_paths.log; exit 1; }; \
	done
	{ $(PYTHON_EXE) scripts/extraction_correlation.py --name "flow's final extraction" \
	    --candidate $(CORR_DIR)/final_ss.txt $(CORR_DIR)/final_ff.txt \
	    --reference $(CORR_DIR)/signoff_ss.txt $(CORR_DIR)/signoff_ff.txt \
	    --candidate-paths $(CORR_DIR)/final_ss_paths.txt $(CORR_DIR)/final_ff_paths.txt \
	    --reference-paths $(CORR_DIR)/signoff_ss_paths.txt $(CORR_DIR)/signoff_ff_paths.txt \
	    --candidate-spef $(CORR_SPEF) --reference-spef $(SIGNOFF_DIR)/parasitics/SS.spef && echo && \
	  $(PYTHON_EXE) scripts/extraction_correlation.py --name "route stage's estimate" \
	    --candidate $(CORR_DIR)/estimate.txt --reference $(CORR_DIR)/signoff_ss.txt $(CORR_DIR)/signoff_ff.txt \
	    --candidate-paths $(CORR_DIR)/estimate_paths.txt \
	    --reference-paths $(CORR_DIR)/signoff_ss_paths.txt $(CORR_DIR)/signoff_ff_paths.txt; \
	  } > $(CORR_DIR)/extraction_correlation.txt
	cat $(CORR_DIR)/extraction_correlation.txt

# GLOBAL-ROUTE JUDGEMENT
# The route stage's own script up to its antenna step, from the clock-tree database, in a folder of its own, then the
# reports of flow/global_route_reports.tcl, the congestion map and the density by band. The stage's database is not
# touched.
GR_DIR ?= $(FLOW_DIR)/gr
GR_LEFS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
GR_PICTURE ?= $(GR_DIR)/congestion.png
.PHONY: global-route
global-route: $(FLOW_DIR)/4_cts.odb
	rm -rf $(GR_DIR) && mkdir -p $(GR_DIR)
	ln -s $(abspath $(FLOW_DIR)/4_cts.odb) $(GR_DIR)/4_cts.odb
	sed '/^# ANTENNAS/,$$d' flow/route.tcl > $(GR_DIR)/global_route.tcl
	echo 'source flow/global_route_reports.tcl' >> $(GR_DIR)/global_route.tcl
	FLOW_DIR=$(GR_DIR) REPORT_DIR=$(GR_DIR) $(PNR_RUN) $(GR_DIR)/global_route.tcl > $(GR_DIR)/global_route.log 2>&1 \
	  || { tail -20 $(GR_DIR)/global_route.log; exit 1; }
	grep -E '^(FLOW_SDC|SHIFT_SDC|worst slack|tns|SLVT)' $(GR_DIR)/global_route.log
	$(PYTHON_EXE) scripts/endpoint_classes.py $(GR_DIR)/gr_setup.txt | tee $(GR_DIR)/classes.txt
	sed -n '/Final congestion report/,/Tightest/p' $(GR_DIR)/global_route.log | tail -n +2
	$(PYTHON_EXE) scripts/band_density.py --def $(GR_DIR)/gr.def --floorplan $(REPORT_DIR)/floorplan.txt \
	  --keepout $$(sed -n 's/^pin_keepout //p' $(GR_DIR)/gr_settings.txt) $(addprefix --lef ,$(GR_LEFS)) \
	  | tee $(GR_DIR)/density.txt
	$(PYTHON_EXE) scripts/congestion_map.py --guide $(GR_DIR)/gr.guide --def $(GR_DIR)/gr.def $(addprefix --lef ,$(GR_LEFS)) \
	  --settings $(GR_DIR)/gr_settings.txt --out $(GR_PICTURE) \
	  | tee $(GR_DIR)/congestion.txt

# CELL CLASSES
# Growth from the synthesized netlist to the placed cells by class (clock, hold, repair and port buffers, ties,
# spares, taps), from the floorplan and final databases of the released block, the derivative, the speed grade and
# the power product, in one table.
CLASS_PRODUCTS ?= saone_vpu:build/flow:7_final saone_vpu-dense:build/dense:7_final saone_vpu-900:build/900:7_final \
  saone_vpu-lp:build/lp:7_final
.PHONY: cell-classes
cell-classes:
	@mkdir -p build/cell_classes
	@for product in $(CLASS_PRODUCTS); do \
	  name=$${product%%:*}; rest=$${product#*:}; dir=$${rest%%:*}; layout=$${rest#*:}; \
	  for stage in 2_floorplan $$layout; do \
	    test -s $$dir/$$stage.odb || { echo "cell-classes: no $$dir/$$stage.odb"; exit 1; }; \
	    CHECK_DB=$$dir/$$stage.odb CHECK_OUT=build/cell_classes/$${name}_$$stage.txt $(PNR_RUN) scripts/list_cells.tcl \
	      > build/cell_classes/$${name}_$$stage.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) scripts/cell_classes.py $(addprefix --lef ,$(filter-out %fakeregfile_128x64.lef %fakeregfile_64x64.lef,$(GR_LEFS))) \
	  $(foreach product,$(CLASS_PRODUCTS),$(word 1,$(subst :, ,$(product)))=build/cell_classes/$(word 1,$(subst :, ,$(product)))_2_floorplan.txt,build/cell_classes/$(word 1,$(subst :, ,$(product)))_$(word 3,$(subst :, ,$(product))).txt) \
	  | tee build/cell_classes/cell_classes.txt
