# ============================================================================
# eco2_layout.mk : ECO 2 by spares and metal on the spare base
# ============================================================================
# The spare base's final database is changed by its ECO script with spare
# cells and wires alone, then extracted, streamed and abstracted as the
# other levels are.

ECO2_BASE      := $(SPARES_RUN)/6_final.odb
ECO2_BASE_SCAN := $(SPARES_RUN)/3_place.scan
ECO2_SCRIPT    := $(SPARES_BLOCK)/$(ECO2_NAME).tcl
ECO2_CONFIG    := signoff/$(TOP)_$(ECO2_NAME).toml
ECO2_SIGNOFF   := $(BUILD)/signoff/$(TOP)_$(ECO2_NAME)
ECO2_ENV       := FLOW_BLOCK=$(SPARES_BLOCK) LAYOUT_RUN=$(ECO2_RUN) LAYOUT_NETLIST=$(GRADE_RUN)/1_synth.v \
                  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_TECH=$(LAYOUT_TECH) \
                  LAYOUT_ECO_BASE=$(ECO2_BASE) LAYOUT_ECO_BASE_SCAN=$(ECO2_BASE_SCAN)
ECO2_VIEWS_ENV := $(ECO2_ENV) LAYOUT_CLOCKS=constraints/$(GRADE_TOP)_clocks.sdc

.PHONY: $(ECO2_NAME) $(ECO2_NAME)-layout $(ECO2_NAME)-views $(ECO2_NAME)-points $(ECO2_NAME)-points-after \
        $(ECO2_NAME)-picture checks-$(ECO2_NAME)

$(ECO2_NAME): $(ECO2_RUN)/6_final.gds $(ECO2_RUN)/6_final.spef $(ECO2_RUN)/$(TOP)_views.check

# ---------------------------------------------------------------- gating points
# Slack at the gating points and the spare flops' clock arrivals on the
# spare base, one corner a session (doc/eco2.rst)
ECO2_POINTS := $(BUILD)/analysis/$(ECO2_NAME)_points

$(ECO2_NAME)-points: spares
	@mkdir -p $(ECO2_POINTS)
	for corner in slow fast; do \
	  $(ECO2_ENV) LAYOUT_RUN=$(ECO2_POINTS) POINTS_ODB=$(ECO2_BASE) POINTS_SPEF=$(SPARES_RUN)/6_final.spef \
	    POINTS_CORNER=$$corner POINTS_OUT=$(ECO2_POINTS)/$$corner.tsv \
	    $(LAYPNR) -log $(ECO2_POINTS)/$$corner.log $(SPARES_BLOCK)/eco2_points.tcl || exit 1; \
	done
	paste $(ECO2_POINTS)/slow.tsv $(ECO2_POINTS)/fast.tsv | cut -f 1-6,9,10

# The same sessions on the ECO's final database, for the slack after
ECO2_POINTS_AFTER := $(BUILD)/analysis/$(ECO2_NAME)_points_after

$(ECO2_NAME)-points-after: $(ECO2_NAME)
	@mkdir -p $(ECO2_POINTS_AFTER)
	for corner in slow fast; do \
	  $(ECO2_ENV) LAYOUT_RUN=$(ECO2_POINTS_AFTER) POINTS_ODB=$(ECO2_RUN)/6_final.odb POINTS_SPEF=$(ECO2_RUN)/6_final.spef \
	    POINTS_CORNER=$$corner POINTS_OUT=$(ECO2_POINTS_AFTER)/$$corner.tsv \
	    $(LAYPNR) -log $(ECO2_POINTS_AFTER)/$$corner.log $(SPARES_BLOCK)/eco2_points.tcl || exit 1; \
	done
	paste $(ECO2_POINTS_AFTER)/slow.tsv $(ECO2_POINTS_AFTER)/fast.tsv | cut -f 1-6,9,10

# ---------------------------------------------------------------- layout
$(ECO2_NAME)-layout: $(ECO2_RUN)/6_final.odb

ECO2_LAYOUT_INPUTS := $(ECO2_BASE) $(ECO2_BASE_SCAN) flow/lib/setup.tcl $(SPARES_BLOCK)/setup.tcl $(GRADE_LAYER_RC) \
                      $(GRADE_SDC) constraints/$(GRADE_TOP)_clocks.sdc constraints/$(TOP)_ports.sdc $(LAYOUT_TECH) \
                      flow/lib/eco_metal.tcl flow/lib/eco_patch.tcl flow/lib/scan.tcl $(ECO2_SCRIPT)

$(ECO2_RUN)/6_final.inputs: $(ECO2_LAYOUT_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO2_LAYOUT_INPUTS),threads=$(LAYOUT_THREADS))

$(ECO2_RUN)/6_final.odb: $(ECO2_RUN)/6_final.inputs
	$(ECO2_ENV) $(LAYPNR) -log $(ECO2_RUN)/6_final.log $(ECO2_SCRIPT)

$(ECO2_RUN)/6_final.def $(ECO2_RUN)/6_final.v $(ECO2_RUN)/6_final.scan $(ECO2_RUN)/6_final.eco: $(ECO2_RUN)/6_final.odb

# ---------------------------------------------------------------- extraction, GDS, views
$(ECO2_RUN)/6_final.spef.inputs: $(ECO2_RUN)/6_final.def flow/lib/extract.tcl flow/lib/setup.tcl \
                                 $(SPARES_BLOCK)/setup.tcl $(GRADE_LAYER_RC) $(LAYOUT_TECH) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),threads=$(LAYOUT_THREADS))

$(ECO2_RUN)/6_final.spef: $(ECO2_RUN)/6_final.spef.inputs
	$(ECO2_ENV) $(OPENROAD) -log $(ECO2_RUN)/6_final_extract.log flow/lib/extract.tcl

$(ECO2_RUN)/6_final.gds.inputs: $(ECO2_RUN)/6_final.def flow/lib/merge_gds.py FORCE
	$(call content_stamp,$@,$(ECO2_RUN)/6_final.def flow/lib/merge_gds.py,)

$(ECO2_RUN)/6_final.gds: $(ECO2_RUN)/6_final.gds.inputs
	$(LAYOUT_PYTHON) flow/lib/merge_gds.py $(LAYOUT_TECH) $(ECO2_RUN)/6_final.def $@

$(ECO2_NAME)-views: $(ECO2_RUN)/$(TOP)_views.check

$(ECO2_RUN)/$(TOP).lef: $(ECO2_RUN)/6_final.odb flow/lib/views.tcl
	$(ECO2_VIEWS_ENV) LAYOUT_VIEW=lef $(LAYPNR) -log $(ECO2_RUN)/$(TOP)_lef.log flow/lib/views.tcl

# Each corner in a session of its own
$(ECO2_RUN)/$(TOP)_%.lib: $(ECO2_RUN)/6_final.odb $(ECO2_RUN)/6_final.spef flow/lib/views.tcl $(GRADE_VIEWS_SDC)
	$(ECO2_VIEWS_ENV) LAYOUT_SDC=$(GRADE_VIEWS_SDC) LAYOUT_VIEW=$* $(LAYPNR) -log $(ECO2_RUN)/$(TOP)_$*.log flow/lib/views.tcl

$(ECO2_RUN)/$(TOP)_views.check: $(ECO2_RUN)/$(TOP).lef $(ECO2_RUN)/$(TOP)_slow.lib $(ECO2_RUN)/$(TOP)_fast.lib $(ECO2_RUN)/6_final.v
	@status=0; $(ECO2_VIEWS_ENV) LAYOUT_SDC=$(GRADE_VIEWS_SDC) LAYOUT_NETLIST=$(ECO2_RUN)/6_final.v LAYOUT_VIEW=check \
	  $(OPENROAD) flow/lib/views.tcl > $@.new 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|view) ' $@.new; \
	if [ $$status -ne 0 ]; then echo "views: check failed (exit $$status), see $@.new"; exit 1; fi; \
	mv $@.new $@

# ---------------------------------------------------------------- own checks on the ECO layout
# Placement, the tree and global route are the spare base's, so the stage
# margins are judged on its stage files against the ECO's sign-off.
ECO2_CHECKS := check-$(ECO2_NAME)-slvt_share check-$(ECO2_NAME)-scan_shift check-$(ECO2_NAME)-xprop_reset \
               check-$(ECO2_NAME)-wire_cap_correlation check-$(ECO2_NAME)-stage_margin \
               equiv-$(ECO2_NAME)-spares equiv-$(ECO2_NAME)-spares-bad check-$(ECO2_NAME)-spare_set \
               check-$(ECO2_NAME)-mask_layers check-$(ECO2_NAME)-mask_layers-bad

.PHONY: $(ECO2_CHECKS)

checks-$(ECO2_NAME): $(ECO2_NAME)-src
	$(call count_targets,$(ECO2_CHECKS))

# The spares that the ECO took are listed and left out of the tie and
# open-output rules
check-$(ECO2_NAME)-spare_set:
	$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory check-spares-spare_set SPARE_SET_DEF=$(ECO2_RUN)/6_final.def \
	  SPARE_SET_NETLIST=$(ECO2_RUN)/6_final.v SPARE_SET_OPTIONS=--used

check-$(ECO2_NAME)-slvt_share:
	$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory check-slvt_share RUN=$(ECO2_RUN)

check-$(ECO2_NAME)-wire_cap_correlation:
	@mkdir -p $(CHECKS_BUILD)/$(ECO2_NAME)
	$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(ECO2_RUN)/6_final.def \
	  --signoff-spef $(ECO2_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(GRADE_LAYER_RC) --setup $(SPARES_BLOCK)/setup.tcl --tech $(CHECKS_TECH) \
	  --doc $(CHECKS_BUILD)/$(ECO2_NAME)/layer_correlation.rst --title '$(TITLE) $(ECO2_NAME) layer correlation' \
	  --run $(TOP)_$(ECO2_NAME)

check-$(ECO2_NAME)-stage_margin:
	$(CHECKS_PYTHON) checks/stage_margin.py --setup $(SPARES_BLOCK)/setup.tcl \
	  --place $(SPARES_RUN)/3_place.slack --cts $(SPARES_RUN)/4_cts.slack \
	  --grt $(SPARES_RUN)/5_grt.slack --signoff $(ECO2_SIGNOFF)/timing/func/SS/sta.tsv \
	  --cts-hold $(SPARES_RUN)/4_cts.hold --grt-hold $(SPARES_RUN)/5_grt.hold \
	  --signoff-hold $(ECO2_SIGNOFF)/timing/func/FF/sta.tsv --layout $(ECO2_RUN)/6_final.def

check-$(ECO2_NAME)-scan_shift:
	$(call scan_shift_run,$(ECO2_RUN)/6_final.v,$(ECO2_RUN)/6_final.scan,$(CHECKS_BUILD)/$(ECO2_NAME)/scan_shift)

check-$(ECO2_NAME)-xprop_reset:
	$(call xprop_reset_run,$(ECO2_RUN)/6_final.v,$(CHECKS_BUILD)/$(ECO2_NAME)/xprop_reset,$(ECO2_DIR)/design.json)

# ---------------------------------------------------------------- equal to the spare base with the change off
# The spares that became CONTROL bit 6 and its core copy are held at 0 in
# both netlists, so that the rest must be equal register by register in
# functional mode. The bad case holds them at 1 in the ECO's netlist.
ECO2_NEW_REGISTERS := spare_33_flop spare_06_flop

# $(call equiv_spares,VALUE,FOLDER)
define equiv_spares
	rm -rf $(2) && mkdir -p $(2)/in
	tclsh tools/eqcheck_job.tcl hold $(SPARES_RUN)/6_final.v $(2)/in/base_held.v 0 $(TECH_FILE) '$(ECO2_NEW_REGISTERS)'
	tclsh tools/eqcheck_job.tcl strip $(2)/in/base_held.v $(2)/in/golden.v scan_out
	tclsh tools/eqcheck_job.tcl hold $(ECO2_RUN)/6_final.v $(2)/in/held.v $(1) $(TECH_FILE) '$(ECO2_NEW_REGISTERS)'
	tclsh tools/eqcheck_job.tcl strip $(2)/in/held.v $(2)/in/candidate.v scan_out
	tclsh tools/eqcheck_job.tcl pair_job $(TOP) '$(EQCHECK_LIBS)' '$(EQCHECK_SCAN_CONSTANTS)' $(SPARES_BLOCK)/setup.tcl \
	  in/golden.v in/candidate.v > $(2)/job.yaml
	cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
	  echo "eqcheck exit $$status" | tee verdict.txt; exit $$status; }
endef

equiv-$(ECO2_NAME)-spares: $(ECO2_RUN)/6_final.v $(SPARES_RUN)/6_final.v
	$(call equiv_spares,0,$(EQCHECK_DIR)/$(ECO2_NAME)_spares)

equiv-$(ECO2_NAME)-spares-bad: $(ECO2_RUN)/6_final.v $(SPARES_RUN)/6_final.v
	@status=0; $(MAKE) --no-print-directory equiv-$(ECO2_NAME)-held-high || status=$$?; \
	if [ $$status -eq 0 ]; then echo "equiv-$(ECO2_NAME)-spares-bad: registers held at 1 passed"; exit 1; fi; \
	grep -q 'eqcheck exit 1$$' $(EQCHECK_DIR)/$(ECO2_NAME)_spares_bad/verdict.txt \
	  || { echo "equiv-$(ECO2_NAME)-spares-bad: no verdict of inequality"; exit 1; }; \
	echo "equiv-$(ECO2_NAME)-spares-bad: unequal as expected"

.PHONY: equiv-$(ECO2_NAME)-held-high
equiv-$(ECO2_NAME)-held-high:
	$(call equiv_spares,1,$(EQCHECK_DIR)/$(ECO2_NAME)_spares_bad)

# ---------------------------------------------------------------- picture
# ECO 2's layout without wires, the spares in green and the used ones in red
ECO2_PICTURE := doc/$(TOP)_$(ECO2_NAME).png

$(ECO2_NAME)-picture: $(ECO2_PICTURE)

$(ECO2_RUN)/picture.inputs: $(ECO2_RUN)/6_final.odb flow/lib/picture.tcl flow/lib/shrink_png.py FORCE
	$(call content_stamp,$@,$(ECO2_RUN)/6_final.def $(ECO2_RUN)/6_final.eco flow/lib/picture.tcl flow/lib/shrink_png.py,)

$(ECO2_PICTURE): PICTURE_WIDTH := 1200
$(ECO2_PICTURE): $(ECO2_RUN)/picture.inputs
	$(call draw,$(ECO2_RUN)/6_final.def,$@,,PICTURE_HIGHLIGHT='spare_*' PICTURE_HIGHLIGHT_2='$(shell sed -n 's/^spares //p' $(ECO2_RUN)/6_final.eco 2>/dev/null)' PICTURE_LAYERS=)
