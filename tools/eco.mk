# ============================================================================
# eco.mk : ECO on the released layout
# ============================================================================
# An ECO changes the design after its netlist has gone to the chip. The
# release's sources stay as they are. ECO_NAME's patches in eco/ are applied
# to a copy under the build folder, which is synthesized with the release's
# script and settings, and the block's ECO script inserts the change into the
# released database.

ECO_NAME      ?= eco1
ECO_DIR       := eco/$(ECO_NAME)
ECO_SRC       := $(BUILD)/$(ECO_NAME)/src
ECO_RUN       := $(BUILD)/$(TOP)_$(ECO_NAME)
ECO_BASE      := $(RUN)/6_final.odb
ECO_BASE_SCAN := $(RUN)/3_place.scan
ECO_PATCHES   := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED    := $(RTL_FILES) $(MACRO_MODELS) $(sort $(wildcard tb/*)) model/frogfish_reference.sv
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SCRIPT    := $(FLOW_BLOCK)/$(ECO_NAME).tcl
ECO_ENV       := $(LAYOUT_ENV) LAYOUT_RUN=$(ECO_RUN) LAYOUT_NETLIST=$(ECO_RUN)/1_synth.v \
                 LAYOUT_ECO_BASE=$(ECO_BASE) LAYOUT_ECO_BASE_SCAN=$(ECO_BASE_SCAN)

.PHONY: eco eco-src eco-synth eco-layout eco-views checks-eco

eco: $(ECO_RUN)/6_final.gds $(ECO_RUN)/6_final.spef $(ECO_RUN)/$(TOP)_views.check

# ---------------------------------------------------------------- patched copy
# The copy is made again whenever a source or a patch changes. A patch that
# does not apply cleanly stops the build.
eco-src: $(ECO_SRC)/patched

$(BUILD)/$(ECO_NAME)/src.inputs: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call content_stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(BUILD)/$(ECO_NAME)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) -i $(abspath $$file) || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	touch $@

# ---------------------------------------------------------------- synthesis
# The release's synthesis script and settings on the patched RTL
eco-synth: $(ECO_RUN)/1_synth.v

$(BUILD)/$(ECO_NAME)/synth.inputs: $(ECO_SRC)/patched $(TECH_FILE) tools/synth.tcl $(SDC_FILES) $(LAYER_RC) FORCE
	$(call content_stamp,$@,$(ECO_RTL_FILES) $(TECH_FILE) tools/synth.tcl $(SDC_FILES) $(LAYER_RC),ras_depth=$(RAS_DEPTH))

$(ECO_RUN)/1_synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_RUN)/1_synth.v: $(BUILD)/$(ECO_NAME)/synth.inputs
	$(call synthesize,$(RAS_DEPTH),$@,$(BUILD)/$(ECO_NAME)/synth,$(BUILD)/$(ECO_NAME)/synth/stages)

# ---------------------------------------------------------------- layout
# The block's ECO script on the released database, through fill. It writes
# the database, DEF and netlist of the ECO layout and its chain report.
eco-layout: $(ECO_RUN)/6_final.odb

ECO_INPUTS := $(ECO_BASE) $(ECO_BASE_SCAN) $(ECO_RUN)/1_synth.v $(LAYOUT_COMMON) flow/lib/eco_patch.tcl \
              flow/lib/scan.tcl $(ECO_SCRIPT)

$(ECO_RUN)/6_final.inputs: $(ECO_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),threads=$(LAYOUT_THREADS))

$(ECO_RUN)/6_final.odb: $(ECO_RUN)/6_final.inputs
	$(ECO_ENV) $(LAYPNR) -log $(ECO_RUN)/6_final.log $(ECO_SCRIPT)

$(ECO_RUN)/6_final.def $(ECO_RUN)/6_final.v $(ECO_RUN)/6_final.scan: $(ECO_RUN)/6_final.odb

# ---------------------------------------------------------------- extraction, GDS, views
$(ECO_RUN)/6_final.spef.inputs: $(ECO_RUN)/6_final.def flow/lib/extract.tcl flow/lib/setup.tcl $(FLOW_BLOCK)/setup.tcl \
                                $(FLOW_BLOCK)/layer_rc.tcl $(LAYOUT_TECH) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),threads=$(LAYOUT_THREADS))

$(ECO_RUN)/6_final.spef: $(ECO_RUN)/6_final.spef.inputs
	$(ECO_ENV) $(OPENROAD) -log $(ECO_RUN)/6_final_extract.log flow/lib/extract.tcl

$(ECO_RUN)/6_final.gds.inputs: $(ECO_RUN)/6_final.def flow/lib/merge_gds.py FORCE
	$(call content_stamp,$@,$(ECO_RUN)/6_final.def flow/lib/merge_gds.py,)

$(ECO_RUN)/6_final.gds: $(ECO_RUN)/6_final.gds.inputs
	$(LAYOUT_PYTHON) flow/lib/merge_gds.py $(LAYOUT_TECH) $(ECO_RUN)/6_final.def $@

eco-views: $(ECO_RUN)/$(TOP)_views.check

$(ECO_RUN)/$(TOP).lef: $(ECO_RUN)/6_final.odb flow/lib/views.tcl
	$(ECO_ENV) LAYOUT_VIEW=lef $(LAYPNR) -log $(ECO_RUN)/$(TOP)_lef.log flow/lib/views.tcl

$(ECO_RUN)/$(TOP)_%.lib: $(ECO_RUN)/6_final.odb $(ECO_RUN)/6_final.spef flow/lib/views.tcl $(VIEWS_SDC)
	$(ECO_ENV) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_VIEW=$* $(LAYPNR) -log $(ECO_RUN)/$(TOP)_$*.log flow/lib/views.tcl

$(ECO_RUN)/$(TOP)_views.check: $(ECO_RUN)/$(TOP).lef $(ECO_RUN)/$(TOP)_slow.lib $(ECO_RUN)/$(TOP)_fast.lib $(ECO_RUN)/6_final.v
	@status=0; $(ECO_ENV) LAYOUT_NETLIST=$(ECO_RUN)/6_final.v LAYOUT_VIEW=check \
	  $(VIEWS_CHECK) > $@.new 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|view) ' $@.new; \
	if [ $$status -ne 0 ]; then echo "views: check failed (exit $$status), see $@.new"; exit 1; fi; \
	mv $@.new $@

# ---------------------------------------------------------------- own checks on the ECO layout
# The correlation table and the stage margins belong to the base layout,
# whose placement, tree and global route the ECO does not run again.
ECO_CHECKS := check-eco-slvt_share check-eco-scan_shift check-eco-xprop_reset

.PHONY: $(ECO_CHECKS)

checks-eco: eco-src
	$(call count_targets,$(ECO_CHECKS))

check-eco-slvt_share:
	$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory check-slvt_share RUN=$(ECO_RUN)

check-eco-scan_shift:
	$(call scan_shift_run,$(ECO_RUN)/6_final.v,$(ECO_RUN)/6_final.scan,$(CHECKS_BUILD)/$(ECO_NAME)/scan_shift)

check-eco-xprop_reset:
	$(call xprop_reset_run,$(ECO_RUN)/6_final.v,$(CHECKS_BUILD)/$(ECO_NAME)/xprop_reset,$(ECO_DIR)/design.json)
