# ============================================================================
# queue128.mk : the derivative with 128-entry queues, frogfish_queue128
# ============================================================================
# ECO 2's sources with the derivative's patches, synthesized at the grade's
# clocks against a technology set-up with the derivative's macros, then laid
# out by the stages of tools/layout.mk in a make of their own.

Q128_NAME     := queue128
Q128_TOP      := $(TOP)_$(Q128_NAME)
Q128_DIR      := derivatives/$(Q128_NAME)
Q128_SRC      := $(BUILD)/$(Q128_NAME)/src
Q128_RUN      := $(BUILD)/$(Q128_TOP)
Q128_BLOCK    := flow/$(Q128_TOP)
Q128_CONFIG   := signoff/$(Q128_TOP).toml
Q128_SIGNOFF  := $(BUILD)/signoff/$(Q128_TOP)
Q128_PATCHES  := $(sort $(wildcard $(Q128_DIR)/*.patch))
Q128_SDC      := constraints/$(Q128_TOP)_func.sdc
Q128_SDC_FILES := $(Q128_SDC) constraints/$(Q128_TOP)_shift.sdc $(GRADE_SDC_FILES) constraints/$(TOP)_shift.sdc
Q128_SYNTH_DIR := $(BUILD)/$(Q128_NAME)/synth
Q128_NETLIST  := $(Q128_RUN)/1_synth.v

# The patch puts the 128-entry wrapper in place of the 64-entry one
Q128_RTL_NAMES := $(subst rtl/regfile_64x64.sv,rtl/regfile_128x64.sv,$(RTL_FILES))
Q128_RTL_FILES := $(addprefix $(Q128_SRC)/,$(Q128_RTL_NAMES))
Q128_MACROS    := fakeram_256x64,fakeram_256x128,fakeregfile_128x64

.PHONY: $(Q128_NAME)-src $(Q128_NAME)-tech $(Q128_NAME)-synth

# ---------------------------------------------------------------- patched copy
# ECO 2's patched copy with the derivative's patches on top. A patch that
# does not apply cleanly stops the build.
$(Q128_NAME)-src: $(Q128_SRC)/patched

$(BUILD)/$(Q128_NAME)/src.inputs: $(ECO2_SRC)/patched $(Q128_PATCHES) FORCE
	$(call content_stamp,$@,$(addprefix $(ECO2_SRC)/,$(ECO_COPIED)) $(Q128_PATCHES),)

$(Q128_SRC)/patched: $(BUILD)/$(Q128_NAME)/src.inputs
	rm -rf $(Q128_SRC) && mkdir -p $(Q128_SRC)
	tar cf - -C $(ECO2_SRC) $(ECO_COPIED) | tar xf - -C $(Q128_SRC)
	for file in $(Q128_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch --remove-empty-files -p1 -d $(Q128_SRC) -i $(abspath $$file) || exit 1; \
	done
	@if find $(Q128_SRC) -name '*.rej' | grep -q .; then echo "$(Q128_NAME): rejected hunks"; exit 1; fi
	touch $@

# ---------------------------------------------------------------- technology set-up
# The release's set-up with the derivative's macro masters
Q128_TECH_DIR  := $(BUILD)/tech_$(Q128_NAME)
Q128_TECH_FILE := $(Q128_TECH_DIR)/tech.tcl

$(Q128_NAME)-tech: $(Q128_TECH_FILE)

$(Q128_TECH_DIR)/tech.inputs: flow/tech/make_tech.tcl FORCE
	$(call content_stamp,$@,flow/tech/make_tech.tcl,platform=$(PLATFORM_DIR) macros=$(Q128_MACROS))

$(Q128_TECH_FILE): $(Q128_TECH_DIR)/tech.inputs
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(Q128_TECH_DIR) macro_masters=$(Q128_MACROS)

# ---------------------------------------------------------------- synthesis
# The release's script on the patched RTL, with the grade's clocks and
# layer table
$(Q128_NAME)-synth: $(Q128_NETLIST)

Q128_SYNTH_INPUTS := $(Q128_RTL_FILES) $(Q128_TECH_FILE) tools/synth.tcl $(Q128_SDC_FILES) $(GRADE_LAYER_RC)

$(Q128_SYNTH_DIR)/synth.inputs: $(Q128_SRC)/patched $(Q128_TECH_FILE) tools/synth.tcl $(Q128_SDC_FILES) $(GRADE_LAYER_RC) FORCE
	$(call content_stamp,$@,$(Q128_SYNTH_INPUTS),ras_depth=$(RAS_DEPTH))

$(Q128_NETLIST): RTL_FILES := $(Q128_RTL_FILES)
$(Q128_NETLIST): FUNC_SDC := $(Q128_SDC)
$(Q128_NETLIST): LAYER_RC := $(GRADE_LAYER_RC)
$(Q128_NETLIST): TECH_FILE := $(Q128_TECH_FILE)
$(Q128_NETLIST): TECH_DIR := $(Q128_TECH_DIR)
$(Q128_NETLIST): $(Q128_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(RAS_DEPTH),$@,$(Q128_SYNTH_DIR),$(Q128_SYNTH_DIR)/stages)

# ---------------------------------------------------------------- layout
# Each stage of tools/layout.mk in the derivative's folder, with its own
# technology set-up, constraints and patched RTL
Q128_SHARED := flow/$(TOP)/floorplan.tcl $(GRADE_BLOCK)/clock.tcl $(GRADE_LAYER_RC) $(GRADE_SDC) \
               constraints/$(TOP)_shift.sdc

Q128_MAKE := $(MAKE) --no-print-directory FLOW_BLOCK=$(Q128_BLOCK) LAYOUT_RUN=$(Q128_RUN) \
             LAYOUT_NETLIST=$(Q128_NETLIST) LAYOUT_SDC=$(Q128_SDC) VIEWS_SDC=$(GRADE_VIEWS_SDC) \
             LAYOUT_CLOCKS=constraints/$(GRADE_TOP)_clocks.sdc LAYOUT_TECH=$(Q128_TECH_FILE) \
             LAYOUT_RTL='$(Q128_RTL_FILES)' LAYOUT_MORE_INPUTS='$(Q128_SHARED)' \
             FLOORPLAN_SCRIPT=flow/$(TOP)/check_floorplan.py

Q128_STAGES := floorplan place cts route eco final views check-floorplan

.PHONY: $(Q128_NAME) $(addprefix $(Q128_NAME)-,$(Q128_STAGES)) equiv-$(Q128_NAME)-synth equiv-$(Q128_NAME)-place

# The hand-off views: GDS, abstract, Liberty at SS and FF with their
# read-back check, netlist, parasitics and constraints
$(Q128_NAME): $(Q128_NAME)-final
	$(Q128_MAKE) $(Q128_RUN)/6_final.spef

$(addprefix $(Q128_NAME)-,$(Q128_STAGES)): $(Q128_NAME)-%: $(Q128_NETLIST)
	$(Q128_MAKE) $*

# ---------------------------------------------------------------- equivalence
# The synthesized and placed netlists, spares and chains included, against
# the patched RTL
equiv-$(Q128_NAME)-synth: RTL_FILES := $(Q128_RTL_FILES)
equiv-$(Q128_NAME)-synth: TECH_FILE := $(Q128_TECH_FILE)
equiv-$(Q128_NAME)-synth: $(Q128_NETLIST)
	$(call eqcheck_netlist,$(Q128_NAME)_synth,$(Q128_NETLIST),$(Q128_SYNTH_DIR)/stages,,)

equiv-$(Q128_NAME)-place: RTL_FILES := $(Q128_RTL_FILES)
equiv-$(Q128_NAME)-place: TECH_FILE := $(Q128_TECH_FILE)
equiv-$(Q128_NAME)-place: $(Q128_NAME)-place
	$(call eqcheck_netlist,$(Q128_NAME)_place,$(Q128_RUN)/3_place.v,$(Q128_SYNTH_DIR)/stages,$(EQCHECK_SCAN_CONSTANTS),scan_out)

# ---------------------------------------------------------------- path classes
# Each endpoint's worst setup path at SS sorted into the block's path
# classes: on the placed database with placement wire estimates, and on the
# final database with its extracted parasitics
Q128_CLASSES := $(BUILD)/analysis/$(Q128_TOP)
Q128_PATHS_ENV := $(LAYOUT_ENV) FLOW_BLOCK=$(Q128_BLOCK) LAYOUT_NETLIST=$(Q128_NETLIST) LAYOUT_SDC=$(Q128_SDC) \
                  LAYOUT_TECH=$(Q128_TECH_FILE)

.PHONY: $(Q128_NAME)-classes-place $(Q128_NAME)-classes

$(Q128_NAME)-classes-place: $(Q128_NAME)-place
	@mkdir -p $(Q128_CLASSES)/place
	$(Q128_PATHS_ENV) LAYOUT_RUN=$(Q128_CLASSES)/place PATHS_ODB=$(Q128_RUN)/3_place.odb PATHS_SPEF=placement \
	  PATHS_OUT=$(Q128_CLASSES)/place/paths.tsv \
	  $(LAYPNR) -log $(Q128_CLASSES)/place/paths.log flow/lib/path_classes.tcl
	python3 flow/lib/path_classes.py $(Q128_CLASSES)/place/paths.tsv --classes flow/$(TOP)/path_classes.tsv --rst \
	  | tee $(Q128_CLASSES)/place/classes.rst

$(Q128_NAME)-classes: $(Q128_NAME)
	@mkdir -p $(Q128_CLASSES)/final
	$(Q128_PATHS_ENV) LAYOUT_RUN=$(Q128_CLASSES)/final PATHS_ODB=$(Q128_RUN)/6_final.odb PATHS_SPEF=$(Q128_RUN)/6_final.spef \
	  PATHS_OUT=$(Q128_CLASSES)/final/paths.tsv \
	  $(LAYPNR) -log $(Q128_CLASSES)/final/paths.log flow/lib/path_classes.tcl
	python3 flow/lib/path_classes.py $(Q128_CLASSES)/final/paths.tsv --classes flow/$(TOP)/path_classes.tsv --rst \
	  | tee $(Q128_CLASSES)/final/classes.rst

# ---------------------------------------------------------------- pictures
# The placed layout with its estimated congestion, the routed layout and
# the global router's congestion map, for the README and the run record
Q128_PICTURES := doc/$(Q128_TOP)_place.png doc/$(Q128_TOP)_place_rudy.png doc/$(Q128_TOP)_route.png \
                 doc/$(Q128_TOP)_congestion.png

.PHONY: $(Q128_NAME)-picture
$(Q128_PICTURES): LAYOUT_TECH := $(Q128_TECH_FILE)
$(Q128_NAME)-picture: $(Q128_PICTURES)

$(Q128_RUN)/picture_place.inputs: $(Q128_NAME)-place flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(Q128_RUN)/3_place.def flow/lib/picture.tcl flow/lib/shrink_png.py,)
$(Q128_RUN)/picture_route.inputs: $(Q128_NAME)-final flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(Q128_RUN)/6_final.def flow/lib/picture.tcl flow/lib/shrink_png.py,)

doc/$(Q128_TOP)_place.png: $(Q128_RUN)/picture_place.inputs
	$(call draw,$(Q128_RUN)/3_place.def,$@,)

doc/$(Q128_TOP)_place_rudy.png: $(Q128_RUN)/picture_place.inputs
	$(call draw,$(Q128_RUN)/3_place.def,$@,Estimated Congestion (RUDY))

doc/$(Q128_TOP)_route.png: $(Q128_RUN)/picture_route.inputs
	$(call draw,$(Q128_RUN)/6_final.def,$@,)

doc/$(Q128_TOP)_congestion.png: $(Q128_RUN)/picture_route.inputs
	$(call draw,$(Q128_RUN)/6_final.def,$@,Routing Congestion,PICTURE_GLOBAL_ROUTE=1 FLOW_BLOCK=$(Q128_BLOCK))
