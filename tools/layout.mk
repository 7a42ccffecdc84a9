# ============================================================================
# layout.mk : layout stages from floorplan to hand-off views
# ============================================================================

LAYOUT_RUN     ?= $(RUN)
LAYOUT_NETLIST ?= $(RUN)/1_synth.v
FLOW_BLOCK     ?= flow/$(TOP)
LAYOUT_SDC     ?= constraints/$(TOP)_func.sdc
LAYOUT_TECH    ?= $(BUILD)/tech/tech.tcl
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYOUT_THREADS := 4

LAYPNR        := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_ENV    := FLOW_BLOCK=$(FLOW_BLOCK) LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
                 LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_TECH=$(LAYOUT_TECH)
# LAYOUT_MORE_INPUTS names further files that the block's settings source,
# such as another block's files that a grade shares
LAYOUT_MORE_INPUTS ?=
# The clock file that the functional and view constraints source
LAYOUT_CLOCKS ?= constraints/$(TOP)_clocks.sdc
# The sources whose top the pin order reads
LAYOUT_RTL    ?= $(RTL_FILES)
LAYOUT_COMMON := flow/lib/setup.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/layer_rc.tcl \
                 $(LAYOUT_SDC) $(LAYOUT_CLOCKS) $(wildcard constraints/$(TOP)_ports.sdc) $(LAYOUT_TECH) \
                 $(LAYOUT_MORE_INPUTS)

.PHONY: floorplan place cts route eco final picture check-floorplan check-floorplan-bad views check-views-bad

floorplan: $(LAYOUT_RUN)/2_floorplan.odb
place:     $(LAYOUT_RUN)/3_place.odb
cts:       $(LAYOUT_RUN)/4_cts.odb
route:     $(LAYOUT_RUN)/5_route.odb
eco:       $(LAYOUT_RUN)/5_eco.odb
final:     $(LAYOUT_RUN)/6_final.odb $(LAYOUT_RUN)/6_final.gds

# ---------------------------------------------------------------- input stamps
# A stage depends on the stamp of its inputs, whose date moves only when
# their md5 sums change, so a touched but unchanged file rebuilds nothing.
# $(call content_stamp,STAMP,FILES,EXTRA) with EXTRA a line of settings
define content_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl \
                    $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pin_order.tcl flow/lib/pin_order.tcl $(LAYOUT_RTL)
PLACE_INPUTS     := $(LAYOUT_RUN)/2_floorplan.odb $(LAYOUT_COMMON) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl
CTS_INPUTS       := $(LAYOUT_RUN)/3_place.odb $(LAYOUT_COMMON) flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(FLOW_BLOCK)/clock.tcl
ROUTE_INPUTS     := $(LAYOUT_RUN)/4_cts.odb $(LAYOUT_COMMON) flow/lib/route.tcl
ECO_INPUTS       := $(LAYOUT_RUN)/5_route.odb $(LAYOUT_COMMON) flow/lib/eco.tcl $(FLOW_BLOCK)/eco.tcl
FINAL_INPUTS     := $(LAYOUT_RUN)/5_eco.odb $(LAYOUT_COMMON) flow/lib/final.tcl
GDS_INPUTS       := $(LAYOUT_RUN)/6_final.odb flow/lib/merge_gds.py

$(LAYOUT_RUN)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/4_cts.inputs: $(CTS_INPUTS) FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/5_route.inputs: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/5_eco.inputs: $(ECO_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/6_final.inputs: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$@,$(FINAL_INPUTS),threads=$(LAYOUT_THREADS))
$(LAYOUT_RUN)/6_final.gds.inputs: $(GDS_INPUTS) FORCE
	$(call content_stamp,$@,$(GDS_INPUTS),)

# ---------------------------------------------------------------- stages
$(LAYOUT_RUN)/2_floorplan.odb: $(LAYOUT_RUN)/2_floorplan.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/2_floorplan.log flow/lib/floorplan.tcl

# place also writes the netlist that equiv-place proves
$(LAYOUT_RUN)/3_place.odb: $(LAYOUT_RUN)/3_place.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/3_place.log flow/lib/place.tcl
	@echo "place: checks passed (constraints, macros, supplies, endpoints)"
$(LAYOUT_RUN)/3_place.v: $(LAYOUT_RUN)/3_place.odb

$(LAYOUT_RUN)/4_cts.odb: $(LAYOUT_RUN)/4_cts.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/4_cts.log flow/lib/cts.tcl

$(LAYOUT_RUN)/5_route.odb: $(LAYOUT_RUN)/5_route.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/5_route.log flow/lib/route.tcl

$(LAYOUT_RUN)/5_eco.odb: $(LAYOUT_RUN)/5_eco.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/5_eco.log flow/lib/eco.tcl

$(LAYOUT_RUN)/6_final.odb: $(LAYOUT_RUN)/6_final.inputs
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/6_final.log flow/lib/final.tcl

# The GDS merge runs in KLayout's Python module
$(LAYOUT_RUN)/6_final.gds: $(LAYOUT_RUN)/6_final.gds.inputs
	$(LAYOUT_PYTHON) flow/lib/merge_gds.py $(LAYOUT_TECH) $(LAYOUT_RUN)/6_final.def $@

# ---------------------------------------------------------------- hand-off parasitics
# Extracted by OpenROAD from the final DEF, with the kit's rules and the
# via resistances of layer_rc.tcl, as sign-off extracts. OpenROAD cannot
# read the router's database.
OPENROAD       := openroad -threads $(LAYOUT_THREADS) -no_splash -exit
EXTRACT_INPUTS := $(LAYOUT_RUN)/6_final.def flow/lib/extract.tcl flow/lib/setup.tcl $(FLOW_BLOCK)/setup.tcl \
                  $(FLOW_BLOCK)/layer_rc.tcl $(LAYOUT_TECH)

$(LAYOUT_RUN)/6_final.def $(LAYOUT_RUN)/6_final.v: $(LAYOUT_RUN)/6_final.odb

$(LAYOUT_RUN)/6_final.spef.inputs: $(EXTRACT_INPUTS) FORCE
	$(call content_stamp,$@,$(EXTRACT_INPUTS),threads=$(LAYOUT_THREADS))

$(LAYOUT_RUN)/6_final.spef: $(LAYOUT_RUN)/6_final.spef.inputs
	$(LAYOUT_ENV) $(OPENROAD) -log $(LAYOUT_RUN)/6_final_extract.log flow/lib/extract.tcl

# ---------------------------------------------------------------- ECO trial
# The ECO stage with its repairs on, run on a copy of the routed database in
# a folder of its own, through the final stage, extraction and GDS. Sign-off
# takes it with -D layout=$(ECO_TRIAL_RUN). Its hold margin lies above the
# flow's, so that a layout without misses still gives the repair some work.
ECO_TRIAL_RUN         := $(BUILD)/$(TOP)_eco_trial
ECO_TRIAL_REPAIRS     ?= hold slew
ECO_TRIAL_HOLD_MARGIN ?= 14
ECO_TRIAL_ENV     := $(LAYOUT_ENV) LAYOUT_RUN=$(ECO_TRIAL_RUN)

.PHONY: eco-trial
eco-trial: $(LAYOUT_RUN)/5_route.odb $(ECO_INPUTS) $(FINAL_INPUTS)
	rm -rf $(ECO_TRIAL_RUN)
	mkdir -p $(ECO_TRIAL_RUN)
	cp $(LAYOUT_RUN)/5_route.odb $(ECO_TRIAL_RUN)/
	$(ECO_TRIAL_ENV) LAYOUT_ECO_REPAIRS='$(ECO_TRIAL_REPAIRS)' LAYOUT_ECO_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN) $(LAYPNR) -log $(ECO_TRIAL_RUN)/5_eco.log flow/lib/eco.tcl
	$(ECO_TRIAL_ENV) $(LAYPNR) -log $(ECO_TRIAL_RUN)/6_final.log flow/lib/final.tcl
	$(ECO_TRIAL_ENV) $(OPENROAD) -log $(ECO_TRIAL_RUN)/6_final_extract.log flow/lib/extract.tcl
	$(LAYOUT_PYTHON) flow/lib/merge_gds.py $(LAYOUT_TECH) $(ECO_TRIAL_RUN)/6_final.def $(ECO_TRIAL_RUN)/6_final.gds

# ---------------------------------------------------------------- hand-off views
# The abstract LEF and one Liberty a corner, each written by its own run from
# the final database, then read back by OpenROAD. The Liberty views take the
# parasitics above and the final stage's netlist.
VIEWS_SDC    ?= constraints/$(TOP)_views.sdc
VIEWS        := $(LAYOUT_RUN)/$(TOP).lef $(LAYOUT_RUN)/$(TOP)_slow.lib $(LAYOUT_RUN)/$(TOP)_fast.lib
VIEWS_COMMON := $(LAYOUT_RUN)/6_final.odb flow/lib/views.tcl flow/lib/setup.tcl $(FLOW_BLOCK)/setup.tcl $(LAYOUT_TECH)
LEF_INPUTS   := $(VIEWS_COMMON)
LIB_INPUTS   := $(VIEWS_COMMON) $(LAYOUT_RUN)/6_final.spef $(VIEWS_SDC) $(LAYOUT_CLOCKS)
VIEWS_CHECK  := LAYOUT_SDC=$(VIEWS_SDC) $(OPENROAD) flow/lib/views.tcl

views: $(LAYOUT_RUN)/$(TOP)_views.check
final: views

.SECONDARY: $(addsuffix .inputs,$(VIEWS))

$(LAYOUT_RUN)/$(TOP).lef.inputs: $(LEF_INPUTS) FORCE
	$(call content_stamp,$@,$(LEF_INPUTS),)
$(LAYOUT_RUN)/$(TOP)_%.lib.inputs: $(LIB_INPUTS) FORCE
	$(call content_stamp,$@,$(LIB_INPUTS),corner=$*)
$(LAYOUT_RUN)/$(TOP)_views.check.inputs: $(VIEWS) $(LAYOUT_RUN)/6_final.v flow/lib/views.tcl $(VIEWS_SDC) $(LAYOUT_CLOCKS) FORCE
	$(call content_stamp,$@,$(VIEWS) $(LAYOUT_RUN)/6_final.v flow/lib/views.tcl $(VIEWS_SDC) $(LAYOUT_CLOCKS),)

$(LAYOUT_RUN)/$(TOP).lef: $(LAYOUT_RUN)/$(TOP).lef.inputs
	$(LAYOUT_ENV) LAYOUT_VIEW=lef $(LAYPNR) -log $(LAYOUT_RUN)/$(TOP)_lef.log flow/lib/views.tcl

# Each corner in a session of its own, since the model writer merges the
# outputs' arrivals over every corner loaded
$(LAYOUT_RUN)/$(TOP)_%.lib: $(LAYOUT_RUN)/$(TOP)_%.lib.inputs
	$(LAYOUT_ENV) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_VIEW=$* $(LAYPNR) -log $(LAYOUT_RUN)/$(TOP)_$*.log flow/lib/views.tcl

# The report stands only for views that passed
$(LAYOUT_RUN)/$(TOP)_views.check: $(LAYOUT_RUN)/$(TOP)_views.check.inputs
	@status=0; $(LAYOUT_ENV) LAYOUT_NETLIST=$(LAYOUT_RUN)/6_final.v LAYOUT_VIEW=check \
	  $(VIEWS_CHECK) > $@.new 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|view) ' $@.new; \
	if [ $$status -ne 0 ]; then echo "views: check failed (exit $$status), see $@.new"; exit 1; fi; \
	mv $@.new $@

# VIEWS_BAD_RULES, set with the block, lists the rules that the bad case
# breaks, each of which must be reported as failed.
VIEWS_BAD := tests/cases/views_bad

check-views-bad: $(LAYOUT_TECH)
	@mkdir -p $(BUILD)/layout/views_bad
	@status=0; FLOW_BLOCK=$(FLOW_BLOCK) LAYOUT_RUN=$(BUILD)/layout/views_bad LAYOUT_TECH=$(LAYOUT_TECH) \
	  LAYOUT_NETLIST=$(VIEWS_BAD)/bad_ports.v LAYOUT_VIEWS=$(VIEWS_BAD) LAYOUT_VIEW=check \
	  $(VIEWS_CHECK) > $(BUILD)/layout/check_views_bad.txt 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|view) ' $(BUILD)/layout/check_views_bad.txt; \
	if [ $$status -ne 1 ]; then echo "check-views-bad: exit $$status, expected 1"; exit 1; fi; \
	for rule in $(VIEWS_BAD_RULES); do \
	  grep -q "^FAIL  $$rule " $(BUILD)/layout/check_views_bad.txt || { echo "check-views-bad: $$rule not failed"; exit 1; }; \
	done; \
	echo "check-views-bad: failed as expected on $(words $(VIEWS_BAD_RULES)) rules"

# ---------------------------------------------------------------- floorplan check
# The block's own floorplan rules. FLOORPLAN_BAD_CASES, set with the block,
# names its bad DEFs, and FLOORPLAN_BAD_RULES_<case> the rules that each
# must be reported as failed.
FLOORPLAN_SCRIPT ?= $(FLOW_BLOCK)/check_floorplan.py
FLOORPLAN_CHECK := python3 $(FLOORPLAN_SCRIPT) --tech $(LAYOUT_TECH) --setup $(FLOW_BLOCK)/setup.tcl
FLOORPLAN_BAD   := tests/cases/floorplan_bad

check-floorplan: $(LAYOUT_RUN)/3_place.odb
	$(FLOORPLAN_CHECK) --def $(LAYOUT_RUN)/3_place.def --netlist $(LAYOUT_NETLIST)

# $(call expect_floorplan_failure,DEF,RULES,REPORT)
define expect_floorplan_failure
	@status=0; $(FLOORPLAN_CHECK) --def $(1) --netlist $(FLOORPLAN_BAD)/bad_netlist.v > $(3) || status=$$?; \
	cat $(3); \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: $(1) exit $$status, expected 1"; exit 1; fi; \
	for rule in $(2); do \
	  grep -q "^FAIL  $$rule " $(3) || { echo "check-floorplan-bad: $$rule not failed on $(1)"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: $(1) failed as expected on $(words $(2)) rules"
endef

check-floorplan-bad: $(addprefix floorplan-case-,$(FLOORPLAN_BAD_CASES))

floorplan-case-%: $(LAYOUT_TECH)
	@mkdir -p $(BUILD)/layout
	$(call expect_floorplan_failure,$(FLOORPLAN_BAD)/$*.def,$(FLOORPLAN_BAD_RULES_$*),$(BUILD)/layout/check_floorplan_$*.txt)

# ---------------------------------------------------------------- pictures
# Layout pictures for the documents, drawn by OpenROAD from the DEF. The
# GUI leaves out cells of under a few pixels, so each picture is drawn at
# three times its size and scaled down to 600 pixels in 64 colours.
PICTURE_WIDTH := 600
PICTURE_SCALE := 3
PICTURES      := doc/$(TOP)_place.png doc/$(TOP)_place_rudy.png doc/$(TOP)_route.png doc/$(TOP)_congestion.png

picture: $(PICTURES)

# $(call draw,DEF,PNG,HEATMAP,SETTINGS)
define draw
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH=$(LAYOUT_TECH) PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) $(4) \
	  PICTURE_WIDTH=$$(($(PICTURE_WIDTH) * $(PICTURE_SCALE))) $(if $(3),PICTURE_HEATMAP='$(3)') \
	  openroad -threads $(LAYOUT_THREADS) -gui -no_splash flow/lib/picture.tcl
	$(LAYOUT_PYTHON) flow/lib/shrink_png.py $(2) $(PICTURE_SCALE)
endef

$(LAYOUT_RUN)/picture_place.inputs: $(LAYOUT_RUN)/3_place.odb flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(LAYOUT_RUN)/3_place.def flow/lib/picture.tcl flow/lib/shrink_png.py,)
$(LAYOUT_RUN)/picture_route.inputs: $(LAYOUT_RUN)/6_final.odb flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(LAYOUT_RUN)/6_final.def flow/lib/picture.tcl flow/lib/shrink_png.py,)

doc/$(TOP)_place.png: $(LAYOUT_RUN)/picture_place.inputs
	$(call draw,$(LAYOUT_RUN)/3_place.def,$@,)

doc/$(TOP)_place_rudy.png: $(LAYOUT_RUN)/picture_place.inputs
	$(call draw,$(LAYOUT_RUN)/3_place.def,$@,Estimated Congestion (RUDY))

doc/$(TOP)_route.png: $(LAYOUT_RUN)/picture_route.inputs
	$(call draw,$(LAYOUT_RUN)/6_final.def,$@,)

# The global router's congestion map of the final layout, with the block's
# layers and adjustments
doc/$(TOP)_congestion.png: $(LAYOUT_RUN)/picture_route.inputs
	$(call draw,$(LAYOUT_RUN)/6_final.def,$@,Routing Congestion,PICTURE_GLOBAL_ROUTE=1 FLOW_BLOCK=$(FLOW_BLOCK))
