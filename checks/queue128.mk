# ============================================================================
# queue128.mk : own checks of the 128-entry queue derivative
# ============================================================================

Q128_CHECKS_BAD      := $(CHECKS_BUILD)/$(Q128_NAME)/bad
Q128_FLOORPLAN_CHECK  = $(CHECKS_PYTHON) flow/$(TOP)/check_floorplan.py --tech $(Q128_TECH_FILE) \
                        --setup $(Q128_BLOCK)/setup.tcl
Q128_CHECK_MAKE       = $(MAKE) $(CHECKS_MAKEFILES) --no-print-directory CHECKS_TECH=$(Q128_TECH_FILE)

# ---------------------------------------------------------------- bad cases
# Rules that each bad case breaks, each of which must be reported as failed
Q128_FLOORPLAN_BAD_CASES                     := queue128_bad queue128_bad_lockup
Q128_FLOORPLAN_BAD_RULES_queue128_bad        := queue_row_band queue_thread_order
Q128_FLOORPLAN_BAD_RULES_queue128_bad_lockup := scan_plain_flops scan_coverage
Q128_PIN_ORDER_BAD_RULES                     := pins_south pins_south_order pins_north_order pins_other_edges \
                                                pins_layers
Q128_START_UTILIZATION_BAD_RULES             := core_size
Q128_SPARE_SET_LEAF_BAD_RULES                := scan_chain

# ---------------------------------------------------------------- all checks
# The project's six checks with the derivative's files, the spare set's
# check with its bad cases, and the floorplan, pin order and outline checks
# with the derivative's own bad cases
Q128_CHECKS := $(addprefix check-$(Q128_NAME)-,slvt_share wire_cap_correlation stage_margin start_utilization \
                 scan_shift xprop_reset spare_set spare_set-bad spare_set-leaf-bad floorplan pin_order \
                 floorplan-bad pin_order-bad start_utilization-bad)
# Those that need no more than the placed layout
Q128_EARLY_CHECKS := $(addprefix check-$(Q128_NAME)-,floorplan pin_order start_utilization \
                       floorplan-bad pin_order-bad start_utilization-bad)

.PHONY: checks-$(Q128_NAME) checks-$(Q128_NAME)-floorplan-early $(Q128_CHECKS)

# The pin order and the reset check read the patched copy.
checks-$(Q128_NAME): $(Q128_NAME)-src
	$(call count_targets,$(Q128_CHECKS))

checks-$(Q128_NAME)-floorplan-early: $(Q128_NAME)-src
	$(call count_targets,$(Q128_EARLY_CHECKS))

# ---------------------------------------------------------------- floorplan, pins and outline
check-$(Q128_NAME)-floorplan:
	$(Q128_FLOORPLAN_CHECK) --def $(Q128_RUN)/3_place.def --netlist $(Q128_NETLIST)

# Pins are fixed by the floorplan stage, so its DEF is judged.
check-$(Q128_NAME)-pin_order:
	$(CHECKS_PYTHON) checks/pin_order.py --def $(Q128_RUN)/2_floorplan.def --setup $(Q128_BLOCK)/setup.tcl

check-$(Q128_NAME)-start_utilization:
	$(CHECKS_PYTHON) checks/start_utilization.py --netlist $(Q128_NETLIST) \
	  --floorplan $(Q128_RUN)/2_floorplan.def --tech $(Q128_TECH_FILE) --top $(TOP) --setup $(Q128_BLOCK)/setup.tcl

# ---------------------------------------------------------------- after routing
check-$(Q128_NAME)-slvt_share:
	$(Q128_CHECK_MAKE) check-slvt_share RUN=$(Q128_RUN)

check-$(Q128_NAME)-wire_cap_correlation:
	@mkdir -p $(CHECKS_BUILD)/$(Q128_NAME)
	$(CHECKS_PYTHON) checks/wire_cap_correlation.py --def $(Q128_RUN)/6_final.def \
	  --signoff-spef $(Q128_SIGNOFF)/parasitics/SS.spef \
	  --layer-rc $(Q128_BLOCK)/layer_rc.tcl --setup $(Q128_BLOCK)/setup.tcl --tech $(Q128_TECH_FILE) \
	  --doc doc/layer_correlation_$(Q128_NAME).rst --title '$(TITLE) 128-entry derivative layer correlation' \
	  --run $(Q128_TOP) --make-target check-$(Q128_NAME)-wire_cap_correlation

check-$(Q128_NAME)-stage_margin:
	$(CHECKS_PYTHON) checks/stage_margin.py --setup $(Q128_BLOCK)/setup.tcl \
	  --place $(Q128_RUN)/3_place.slack --cts $(Q128_RUN)/4_cts.slack \
	  --grt $(Q128_RUN)/5_grt.slack --signoff $(Q128_SIGNOFF)/timing/func/SS/sta.tsv \
	  --cts-hold $(Q128_RUN)/4_cts.hold --grt-hold $(Q128_RUN)/5_grt.hold \
	  --signoff-hold $(Q128_SIGNOFF)/timing/func/FF/sta.tsv --layout $(Q128_RUN)/6_final.def

# The netlist and reset checks simulate the queue macros with the model that
# the derivative's model patch makes in the patched copy, and the reset
# check's testbench takes the 7-bit entry ports.
check-$(Q128_NAME)-scan_shift check-$(Q128_NAME)-xprop_reset: CHECKS_MACRO_DIR := $(Q128_SRC)/model/macros
check-$(Q128_NAME)-xprop_reset: CHECKS_XPROP_DEFINES := +define+XPROP_ENTRY_BITS=7

check-$(Q128_NAME)-scan_shift:
	$(call scan_shift_run,$(Q128_RUN)/6_final.v,$(Q128_RUN)/3_place.scan,$(CHECKS_BUILD)/$(Q128_NAME)/scan_shift)

check-$(Q128_NAME)-xprop_reset:
	$(call xprop_reset_run,$(Q128_RUN)/6_final.v,$(CHECKS_BUILD)/$(Q128_NAME)/xprop_reset,$(Q128_BLOCK)/design.json)

check-$(Q128_NAME)-spare_set:
	$(Q128_CHECK_MAKE) check-spares-spare_set SPARE_SET_RUN=$(Q128_RUN) SPARE_SET_SETUP=$(Q128_BLOCK)/setup.tcl

check-$(Q128_NAME)-spare_set-bad:
	$(Q128_CHECK_MAKE) check-spares-spare_set-bad SPARE_SET_RUN=$(Q128_RUN) \
	  SPARE_SET_SETUP=$(Q128_BLOCK)/setup.tcl SPARE_SET_BAD=$(CHECKS_BUILD)/$(Q128_NAME)/spare_set_bad

# ---------------------------------------------------------------- bad inputs
# $(call q128_expect_rules,REPORT,COMMAND,RULES): the command must exit 1
# and name every rule as failed, on a rule line or in its verdict line.
define q128_expect_rules
	@mkdir -p $(Q128_CHECKS_BAD)
	@status=0; $(2) > $(Q128_CHECKS_BAD)/$(1).txt 2>&1 || status=$$?; \
	cat $(Q128_CHECKS_BAD)/$(1).txt; \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status, expected 1"; exit 1; fi; \
	for rule in $(3); do \
	  grep -q -E "^FAIL  $$rule |^FAIL [a-z_]+: (.*; )?$$rule([:;]|$$)" $(Q128_CHECKS_BAD)/$(1).txt || { \
	    echo "$(1): $$rule not failed"; exit 1; }; \
	done; \
	echo "$(1): failed as expected on $(words $(3)) rules"
endef

Q128_FLOORPLAN_CASES := $(addprefix $(Q128_NAME)-floorplan-case-,$(Q128_FLOORPLAN_BAD_CASES))

.PHONY: $(Q128_FLOORPLAN_CASES)

check-$(Q128_NAME)-floorplan-bad: $(Q128_FLOORPLAN_CASES)

$(Q128_FLOORPLAN_CASES): $(Q128_NAME)-floorplan-case-%:
	$(call q128_expect_rules,floorplan_$*,$(Q128_FLOORPLAN_CHECK) --def $(CHECKS_CASES)/floorplan_bad/$*.def \
	  --netlist $(CHECKS_CASES)/floorplan_bad/queue128_bad_netlist.v,$(Q128_FLOORPLAN_BAD_RULES_$*))

check-$(Q128_NAME)-pin_order-bad:
	$(call q128_expect_rules,pin_order,$(CHECKS_PYTHON) checks/pin_order.py \
	  --def $(CHECKS_CASES)/pin_order/queue128_bad.def --setup $(Q128_BLOCK)/setup.tcl,$(Q128_PIN_ORDER_BAD_RULES))

# The case's floorplan holds a fakeregfile_64x64, so the release's
# technology set-up is read. The frozen core size is the derivative's.
check-$(Q128_NAME)-start_utilization-bad:
	$(call q128_expect_rules,start_utilization,$(CHECKS_PYTHON) checks/start_utilization.py \
	  --netlist $(CHECKS_CASES)/start_utilization/bad_netlist.v \
	  --floorplan $(CHECKS_CASES)/start_utilization/east_bad_floorplan.def --tech $(CHECKS_TECH) --top $(TOP) \
	  --setup $(Q128_BLOCK)/setup.tcl,$(Q128_START_UTILIZATION_BAD_RULES))

# A spare flop behind a lock-up latch on the capturing leaf, which the
# latch rule must refuse. The one cluster has no axi_clk flop, so
# clock_leaf fails as well.
check-$(Q128_NAME)-spare_set-leaf-bad:
	$(call q128_expect_rules,spare_set_leaf,$(CHECKS_PYTHON) checks/spare_set.py \
	  --def $(CHECKS_CASES)/spare_set/lockup_leaf.def --netlist $(CHECKS_CASES)/spare_set/lockup_leaf.v \
	  --setup $(Q128_BLOCK)/setup.tcl --tech $(Q128_TECH_FILE),$(Q128_SPARE_SET_LEAF_BAD_RULES))
