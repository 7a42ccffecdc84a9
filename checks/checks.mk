# ============================================================================
# checks.mk : project checks on the current build and on bad inputs
# ============================================================================
# The simulation checks (scan_shift, xprop_reset) have their recipes in
# tools/checks.mk.

BUILD          ?= build
RUN            ?= $(BUILD)/$(TOP)
CHECKS_BLOCK   ?= flow/$(TOP)
CHECKS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CHECKS_BUILD   ?= $(BUILD)/checks
CHECKS_PYTHON  ?= python3 -B
CHECKS_CASES   := tests/cases
CHECKS_TECH    ?= $(BUILD)/tech/tech.tcl
# Makefiles for the nested make calls, where this file is not included by default
CHECKS_MAKEFILES ?=

CHECK_NAMES := slvt_share wire_cap_correlation stage_margin start_utilization scan_shift xprop_reset

.PHONY: checks checks-bad layer-rc-proposal $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -bad,$(addprefix check-,$(CHECK_NAMES)))

# ---------------------------------------------------------------- all checks
# Every check runs, whatever the others give.
define count_targets
	@passed=0; failed=0; names=""; \
	for target in $(1); do \
	  if $(MAKE) $(CHECKS_MAKEFILES) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); names="$$names $$target"; fi; \
	done; \
	echo "failed:$${names:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

checks:
	$(call count_targets,$(addprefix check-,$(CHECK_NAMES)))

checks-bad:
	$(call count_targets,$(addsuffix -bad,$(addprefix check-,$(CHECK_NAMES))))

# ---------------------------------------------------------------- current build
check-slvt_share:
	$(CHECKS_PYTHON) checks/slvt_share.py --def $(RUN)/6_final.def --tech $(CHECKS_TECH)

# Writes the committed correlation table as well
check-wire_cap_correlation:
	$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(RUN)/6_final.def \
	  --signoff-spef $(CHECKS_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(CHECKS_BLOCK)/layer_rc.tcl --setup $(CHECKS_BLOCK)/setup.tcl --tech $(CHECKS_TECH) \
	  --doc doc/layer_correlation.rst --title '$(TITLE) layer correlation' --run $(LAYOUT_NAME)

check-stage_margin:
	$(CHECKS_PYTHON) checks/stage_margin.py --setup $(CHECKS_BLOCK)/setup.tcl \
	  --place $(RUN)/3_place.slack --cts $(RUN)/4_cts.slack \
	  --grt $(RUN)/5_grt.slack --signoff $(CHECKS_SIGNOFF)/timing/func/SS/sta.tsv \
	  --cts-hold $(RUN)/4_cts.hold --grt-hold $(RUN)/5_grt.hold \
	  --signoff-hold $(CHECKS_SIGNOFF)/timing/func/FF/sta.tsv --layout $(RUN)/6_final.def

check-start_utilization:
	$(CHECKS_PYTHON) checks/start_utilization.py --netlist $(RUN)/1_synth.v \
	  --floorplan $(RUN)/2_floorplan.def --tech $(CHECKS_TECH) --top $(TOP)

# Proposed layer table from the fit, printed for the flow's owner. The
# check's own verdict is printed too and does not stop make.
layer-rc-proposal:
	-$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(RUN)/6_final.def \
	  --signoff-spef $(CHECKS_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(CHECKS_BLOCK)/layer_rc.tcl --setup $(CHECKS_BLOCK)/setup.tcl --tech $(CHECKS_TECH) --write-table

# ---------------------------------------------------------------- bad inputs
# Each check must fail on its case, and its FAIL line must hold every
# pattern of the case's expected.txt.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/bad
	@status=0; $(2) > $(CHECKS_BUILD)/bad/$(1).txt 2>&1 || status=$$?; \
	cat $(CHECKS_BUILD)/bad/$(1).txt; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
	verdict=$$(grep "^FAIL $(1): " $(CHECKS_BUILD)/bad/$(1).txt); \
	while IFS= read -r pattern; do \
	  [ -z "$$pattern" ] && continue; \
	  echo "$$verdict" | grep -q -e "$$pattern" || { echo "$(1): no FAIL reason matching '$$pattern'"; exit 1; }; \
	done < $(CHECKS_CASES)/$(1)/expected.txt; \
	echo "$(1): failed on its bad input as expected"
endef

check-slvt_share-bad:
	$(call expect_failure,slvt_share,$(CHECKS_PYTHON) checks/slvt_share.py \
	  --def $(CHECKS_CASES)/slvt_share/bad.def --tech $(CHECKS_CASES)/slvt_share/tech.tcl)

check-wire_cap_correlation-bad:
	$(call expect_failure,wire_cap_correlation,$(CHECKS_PYTHON) checks/wire_cap_correlation.py \
	  --def $(CHECKS_CASES)/wire_cap_correlation/bad.def --spef $(CHECKS_CASES)/wire_cap_correlation/bad.spef \
	  --layer-rc $(CHECKS_CASES)/wire_cap_correlation/layer_rc.tcl --setup $(CHECKS_BLOCK)/setup.tcl \
	  --tech $(CHECKS_TECH))

check-stage_margin-bad:
	$(call expect_failure,stage_margin,$(CHECKS_PYTHON) checks/stage_margin.py --setup $(CHECKS_BLOCK)/setup.tcl \
	  --place $(CHECKS_CASES)/stage_margin/3_place.slack --cts $(CHECKS_CASES)/stage_margin/4_cts.slack \
	  --grt $(CHECKS_CASES)/stage_margin/5_grt.slack --signoff $(CHECKS_CASES)/stage_margin/sta.tsv \
	  --cts-hold $(CHECKS_CASES)/stage_margin/4_cts.hold --grt-hold $(CHECKS_CASES)/stage_margin/5_grt.hold \
	  --signoff-hold $(CHECKS_CASES)/stage_margin/ff_sta.tsv --layout '')

check-start_utilization-bad:
	$(call expect_failure,start_utilization,$(CHECKS_PYTHON) checks/start_utilization.py \
	  --netlist $(CHECKS_CASES)/start_utilization/bad_netlist.v \
	  --floorplan $(CHECKS_CASES)/start_utilization/bad_floorplan.def --tech $(CHECKS_TECH) --top $(TOP))
