# ============================================================================
# eco.mk : ECO on the released layout
# ============================================================================
# An ECO changes the design after its netlist has gone to the chip. The
# release's sources stay as they are. ECO_NAME's patches in eco/ are applied
# to a copy under the build folder, which is synthesized with the release's
# script and settings, and the block's ECO script inserts the change into the
# released database.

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

.PHONY: $(ECO_NAME)-picture equiv-$(ECO_NAME)-release equiv-$(ECO_NAME)-release-bad $(ECO_NAME) $(ECO_NAME)-src $(ECO_NAME)-synth $(ECO_NAME)-layout $(ECO_NAME)-views checks-$(ECO_NAME)

$(ECO_NAME): $(ECO_RUN)/6_final.gds $(ECO_RUN)/6_final.spef $(ECO_RUN)/$(TOP)_views.check

# ---------------------------------------------------------------- patched copy
# The copy is made again whenever a source or a patch changes. A patch that
# does not apply cleanly stops the build.
$(ECO_NAME)-src: $(ECO_SRC)/patched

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
$(ECO_NAME)-synth: $(ECO_RUN)/1_synth.v

$(BUILD)/$(ECO_NAME)/synth.inputs: $(ECO_SRC)/patched $(TECH_FILE) tools/synth.tcl $(SDC_FILES) $(LAYER_RC) FORCE
	$(call content_stamp,$@,$(ECO_RTL_FILES) $(TECH_FILE) tools/synth.tcl $(SDC_FILES) $(LAYER_RC),ras_depth=$(RAS_DEPTH))

$(ECO_RUN)/1_synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_RUN)/1_synth.v: $(BUILD)/$(ECO_NAME)/synth.inputs
	$(call synthesize,$(RAS_DEPTH),$@,$(BUILD)/$(ECO_NAME)/synth,$(BUILD)/$(ECO_NAME)/synth/stages)

# ---------------------------------------------------------------- layout
# The block's ECO script on the released database, through fill. It writes
# the database, DEF and netlist of the ECO layout and its chain report.
$(ECO_NAME)-layout: $(ECO_RUN)/6_final.odb

ECO_LAYOUT_INPUTS := $(ECO_BASE) $(ECO_BASE_SCAN) $(ECO_RUN)/1_synth.v $(LAYOUT_COMMON) flow/lib/eco_patch.tcl \
              flow/lib/scan.tcl $(ECO_SCRIPT)

$(ECO_RUN)/6_final.inputs: $(ECO_LAYOUT_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),threads=$(LAYOUT_THREADS))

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

$(ECO_NAME)-views: $(ECO_RUN)/$(TOP)_views.check

$(ECO_RUN)/$(TOP).lef: $(ECO_RUN)/6_final.odb flow/lib/views.tcl
	$(ECO_ENV) LAYOUT_VIEW=lef $(LAYPNR) -log $(ECO_RUN)/$(TOP)_lef.log flow/lib/views.tcl

$(ECO_RUN)/$(TOP)_%.lib: $(ECO_RUN)/6_final.odb $(ECO_RUN)/6_final.spef flow/lib/views.tcl $(VIEWS_SDC) $(LAYOUT_CLOCKS)
	$(ECO_ENV) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_VIEW=$* $(LAYPNR) -log $(ECO_RUN)/$(TOP)_$*.log flow/lib/views.tcl

$(ECO_RUN)/$(TOP)_views.check: $(ECO_RUN)/$(TOP).lef $(ECO_RUN)/$(TOP)_slow.lib $(ECO_RUN)/$(TOP)_fast.lib $(ECO_RUN)/6_final.v
	@status=0; $(ECO_ENV) LAYOUT_NETLIST=$(ECO_RUN)/6_final.v LAYOUT_VIEW=check \
	  $(VIEWS_CHECK) > $@.new 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|view) ' $@.new; \
	if [ $$status -ne 0 ]; then echo "views: check failed (exit $$status), see $@.new"; exit 1; fi; \
	mv $@.new $@

# ---------------------------------------------------------------- own checks on the ECO layout
# The correlation table and the stage margins belong to the base layout,
# whose placement, tree and global route the ECO does not run again. Both
# are repeated on the ECO's extraction and sign-off timing, against the base
# layout's stage files, without writing the committed table.
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)_$(ECO_NAME)
ECO_CHECKS  := check-$(ECO_NAME)-slvt_share check-$(ECO_NAME)-scan_shift check-$(ECO_NAME)-xprop_reset \
               check-$(ECO_NAME)-wire_cap_correlation check-$(ECO_NAME)-stage_margin \
               equiv-$(ECO_NAME)-release equiv-$(ECO_NAME)-release-bad

.PHONY: $(ECO_CHECKS)

checks-$(ECO_NAME): $(ECO_NAME)-src
	$(call count_targets,$(ECO_CHECKS))

check-$(ECO_NAME)-slvt_share:
	$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory check-slvt_share RUN=$(ECO_RUN)

check-$(ECO_NAME)-wire_cap_correlation:
	@mkdir -p $(CHECKS_BUILD)/$(ECO_NAME)
	$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(ECO_RUN)/6_final.def \
	  --signoff-spef $(ECO_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(CHECKS_BLOCK)/layer_rc.tcl --setup $(CHECKS_BLOCK)/setup.tcl --tech $(CHECKS_TECH) \
	  --doc $(CHECKS_BUILD)/$(ECO_NAME)/layer_correlation.rst --title '$(TITLE) $(ECO_NAME) layer correlation' \
	  --run $(LAYOUT_NAME)_$(ECO_NAME)

check-$(ECO_NAME)-stage_margin:
	$(CHECKS_PYTHON) checks/stage_margin.py --setup $(CHECKS_BLOCK)/setup.tcl \
	  --place $(RUN)/3_place.slack --cts $(RUN)/4_cts.slack \
	  --grt $(RUN)/5_grt.slack --signoff $(ECO_SIGNOFF)/timing/func/SS/sta.tsv \
	  --cts-hold $(RUN)/4_cts.hold --grt-hold $(RUN)/5_grt.hold \
	  --signoff-hold $(ECO_SIGNOFF)/timing/func/FF/sta.tsv --layout $(ECO_RUN)/6_final.def

check-$(ECO_NAME)-scan_shift:
	$(call scan_shift_run,$(ECO_RUN)/6_final.v,$(ECO_RUN)/6_final.scan,$(CHECKS_BUILD)/$(ECO_NAME)/scan_shift)

check-$(ECO_NAME)-xprop_reset:
	$(call xprop_reset_run,$(ECO_RUN)/6_final.v,$(CHECKS_BUILD)/$(ECO_NAME)/xprop_reset,$(ECO_DIR)/design.json)

# ---------------------------------------------------------------- equal to the release with the change off
# With its new registers held at their reset value, the ECO netlist must
# equal the released netlist register by register in functional mode. The
# bad case holds them at 1, which must be found unequal (exit 1).
# $(call equiv_release,VALUE,FOLDER)
define equiv_release
	rm -rf $(2) && mkdir -p $(2)/in
	tclsh tools/eqcheck_job.tcl strip $(RUN)/6_final.v $(2)/in/golden.v scan_out
	tclsh tools/eqcheck_job.tcl hold $(ECO_RUN)/6_final.v $(2)/in/held.v $(1) $(TECH_FILE) '$(ECO_NEW_REGISTERS)'
	tclsh tools/eqcheck_job.tcl strip $(2)/in/held.v $(2)/in/candidate.v scan_out
	tclsh tools/eqcheck_job.tcl pair_job $(TOP) '$(EQCHECK_LIBS)' '$(EQCHECK_SCAN_CONSTANTS)' flow/$(TOP)/setup.tcl \
	  in/golden.v in/candidate.v > $(2)/job.yaml
	cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
	  echo "eqcheck exit $$status" | tee verdict.txt; exit $$status; }
endef

equiv-$(ECO_NAME)-release: $(ECO_RUN)/6_final.v $(RUN)/6_final.v
	$(call equiv_release,0,$(EQCHECK_DIR)/$(ECO_NAME)_release)

equiv-$(ECO_NAME)-release-bad: $(ECO_RUN)/6_final.v $(RUN)/6_final.v
	@status=0; $(MAKE) --no-print-directory equiv-release-held-high || status=$$?; \
	if [ $$status -eq 0 ]; then echo "equiv-$(ECO_NAME)-release-bad: registers held at 1 passed"; exit 1; fi; \
	grep -q 'eqcheck exit 1$$' $(EQCHECK_DIR)/$(ECO_NAME)_release_bad/verdict.txt \
	  || { echo "equiv-$(ECO_NAME)-release-bad: no verdict of inequality"; exit 1; }; \
	echo "equiv-$(ECO_NAME)-release-bad: unequal as expected"

.PHONY: equiv-release-held-high
equiv-release-held-high:
	$(call equiv_release,1,$(EQCHECK_DIR)/$(ECO_NAME)_release_bad)

# ---------------------------------------------------------------- picture
# The ECO layout's cells without wires, the new ones highlighted
ECO_PICTURE := doc/$(TOP)_$(ECO_NAME).png

$(ECO_NAME)-picture: $(ECO_PICTURE)

$(ECO_RUN)/picture.inputs: $(ECO_RUN)/6_final.odb flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(ECO_RUN)/6_final.def flow/lib/picture.tcl flow/lib/shrink_png.py,$(ECO_HIGHLIGHT))

# Drawn twice as wide as the block's pictures, so that single cells show
$(ECO_PICTURE): PICTURE_WIDTH := 1200
$(ECO_PICTURE): $(ECO_RUN)/picture.inputs
	$(call draw,$(ECO_RUN)/6_final.def,$@,,PICTURE_HIGHLIGHT='$(ECO_HIGHLIGHT)' PICTURE_LAYERS=)
