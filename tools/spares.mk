# ============================================================================
# spares.mk : the 1.0 GHz grade laid out again with spare cells
# ============================================================================
# The layout stages of tools/layout.mk run in a make of their own, with the
# spare base's settings and build folder, on the grade's netlist.

SPARES_NAME    := 1ghz_spares
SPARES_TOP     := $(TOP)_$(SPARES_NAME)
SPARES_RUN     := $(BUILD)/$(SPARES_TOP)
SPARES_BLOCK   := flow/$(SPARES_TOP)
SPARES_CONFIG  := signoff/$(SPARES_TOP).toml
SPARES_SIGNOFF := $(BUILD)/signoff/$(SPARES_TOP)
# Files of the release and the grade that the spare base's settings source
SPARES_SHARED  := flow/$(TOP)/floorplan.tcl flow/$(TOP)/pin_order.tcl $(GRADE_BLOCK)/clock.tcl $(GRADE_LAYER_RC)

SPARES_MAKE := $(MAKE) --no-print-directory FLOW_BLOCK=$(SPARES_BLOCK) LAYOUT_RUN=$(SPARES_RUN) \
               LAYOUT_NETLIST=$(GRADE_RUN)/1_synth.v LAYOUT_SDC=$(GRADE_SDC) VIEWS_SDC=$(GRADE_VIEWS_SDC) \
               LAYOUT_CLOCKS=constraints/$(GRADE_TOP)_clocks.sdc \
               LAYOUT_MORE_INPUTS='$(SPARES_SHARED)' FLOORPLAN_SCRIPT=flow/$(TOP)/check_floorplan.py

SPARES_STAGES := floorplan place cts route eco final views check-floorplan

.PHONY: spares $(addprefix spares-,$(SPARES_STAGES)) equiv-spares-place spares-picture checks-spares

spares: spares-final
	$(SPARES_MAKE) $(SPARES_RUN)/6_final.spef

# ---------------------------------------------------------------- layout
# Each stage of tools/layout.mk in the spare base's folder
$(addprefix spares-,$(SPARES_STAGES)): spares-%: $(GRADE_RUN)/1_synth.v
	$(SPARES_MAKE) $*

# ---------------------------------------------------------------- equivalence
# The placed netlist, spares and chains included, against the patched RTL
equiv-spares-place: RTL_FILES := $(ECO_RTL_FILES)
equiv-spares-place: spares-place
	$(call eqcheck_netlist,$(SPARES_NAME)_place,$(SPARES_RUN)/3_place.v,$(GRADE_SYNTH_DIR)/stages,$(EQCHECK_SCAN_CONSTANTS),scan_out)

# ---------------------------------------------------------------- own checks on the spare base
# The project's six checks with the spare base's files, as for the grade,
# and the spare set's own check with its bad case (checks/spares.mk)
SPARES_CHECKS := $(addprefix check-spares-,slvt_share wire_cap_correlation stage_margin start_utilization \
                   scan_shift xprop_reset spare_set spare_set-bad)

.PHONY: $(SPARES_CHECKS)

checks-spares: $(ECO_NAME)-src
	$(call count_targets,$(SPARES_CHECKS))

check-spares-slvt_share:
	$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory check-slvt_share RUN=$(SPARES_RUN)

check-spares-start_utilization:
	$(CHECKS_PYTHON) checks/start_utilization.py --netlist $(GRADE_RUN)/1_synth.v \
	  --floorplan $(SPARES_RUN)/2_floorplan.def --tech $(CHECKS_TECH) --top $(TOP)

check-spares-wire_cap_correlation:
	@mkdir -p $(CHECKS_BUILD)/$(SPARES_NAME)
	$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(SPARES_RUN)/6_final.def \
	  --signoff-spef $(SPARES_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(GRADE_LAYER_RC) --setup $(SPARES_BLOCK)/setup.tcl --tech $(CHECKS_TECH) \
	  --doc $(CHECKS_BUILD)/$(SPARES_NAME)/layer_correlation.rst --title '$(TITLE) $(SPARES_NAME) layer correlation' \
	  --run $(SPARES_TOP)

check-spares-stage_margin:
	$(CHECKS_PYTHON) checks/stage_margin.py --setup $(SPARES_BLOCK)/setup.tcl \
	  --place $(SPARES_RUN)/3_place.slack --cts $(SPARES_RUN)/4_cts.slack \
	  --grt $(SPARES_RUN)/5_grt.slack --signoff $(SPARES_SIGNOFF)/timing/func/SS/sta.tsv \
	  --cts-hold $(SPARES_RUN)/4_cts.hold --grt-hold $(SPARES_RUN)/5_grt.hold \
	  --signoff-hold $(SPARES_SIGNOFF)/timing/func/FF/sta.tsv --layout $(SPARES_RUN)/6_final.def

check-spares-scan_shift:
	$(call scan_shift_run,$(SPARES_RUN)/6_final.v,$(SPARES_RUN)/3_place.scan,$(CHECKS_BUILD)/$(SPARES_NAME)/scan_shift)

check-spares-xprop_reset:
	$(call xprop_reset_run,$(SPARES_RUN)/6_final.v,$(CHECKS_BUILD)/$(SPARES_NAME)/xprop_reset,$(GRADE_BLOCK)/design.json)

# ---------------------------------------------------------------- picture
SPARES_PICTURE := doc/$(SPARES_TOP)_route.png

.PHONY: spares-picture
spares-picture: $(SPARES_PICTURE)

$(SPARES_RUN)/picture_route.inputs: spares-final flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(SPARES_RUN)/6_final.def flow/lib/picture.tcl flow/lib/shrink_png.py,)

$(SPARES_PICTURE): $(SPARES_RUN)/picture_route.inputs
	$(call draw,$(SPARES_RUN)/6_final.def,$@,)
