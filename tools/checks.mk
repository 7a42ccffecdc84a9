# ============================================================================
# checks.mk : scan flush and reset X checks, simulated by Poppy
# ============================================================================
# The other checks and the counting targets are in checks/checks.mk.

BUILD               ?= build
RUN                 ?= $(BUILD)/$(TOP)
CHECKS_BUILD        ?= $(BUILD)/checks
CHECKS_PYTHON       ?= python3 -B
CHECKS_CASES        := tests/cases
CHECKS_THREADS      := 4
CHECKS_CELL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS        ?= $(wildcard $(CHECKS_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
# Behavioural models of the macros; a level with other masters names its own folder
CHECKS_MACRO_DIR    ?= model/macros
CHECKS_MACRO_MODELS  = $(sort $(wildcard $(CHECKS_MACRO_DIR)/*.v))
# Macro definitions for the reset check's testbench, such as its port widths
CHECKS_XPROP_DEFINES ?=

# Four-state, from X, kit cells without their specify blocks
CHECKS_POPPY = poppy sim $(addprefix -v ,$(CHECKS_CELLS)) -nospecify --seed 1 \
               --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(CHECKS_BUILD)/poppy

# A run that stops early leaves its exit code in the log for the verdict.
# $(1): log, $(2): the rest of the command line
define checks_simulate
	rm -f $(1); $(CHECKS_POPPY) $(2) > $(1) 2>&1 || echo "SIMULATOR EXIT $$?" >> $(1)
endef

# ---------------------------------------------------------------- scan flush
# $(1): netlist, $(2): chain report, $(3): work folder
define scan_shift_run
	@mkdir -p $(3)
	$(CHECKS_PYTHON) checks/sim_netlist.py --check scan_shift --netlist $(1) --top $(TOP) --cells $(CHECKS_CELLS) --out $(3)/netlist
	$(CHECKS_PYTHON) checks/scan_shift.py prepare --netlist $(1) --chains $(2) --top $(TOP) --cells $(CHECKS_CELLS) --out $(3)
	$(call checks_simulate,$(3)/sim.log,$(CHECKS_MACRO_MODELS) $(3)/netlist/netlist.v \
	  $(3)/netlist/delayed_cells.v checks/scan_shift_tb.sv +incdir+$(3) --top scan_shift_tb)
	$(CHECKS_PYTHON) checks/scan_shift.py judge --out $(3) $(3)/sim.log
endef

check-scan_shift:
	$(call scan_shift_run,$(RUN)/6_final.v,$(RUN)/3_place.scan,$(CHECKS_BUILD)/scan_shift)

check-scan_shift-bad:
	$(call expect_failure,scan_shift,$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory scan-shift-bad-run)

scan-shift-bad-run:
	$(call scan_shift_run,$(CHECKS_CASES)/scan_shift/bad_netlist.v,$(CHECKS_CASES)/scan_shift/bad.scan,$(CHECKS_BUILD)/bad/scan_shift)

# ---------------------------------------------------------------- reset X
# Both orders of the two resets, on the RTL and on a netlist.
# $(1): netlist, $(2): work folder, $(3): design file of the RTL, design.json
# when empty
define xprop_reset_run
	@mkdir -p $(2)
	$(CHECKS_PYTHON) checks/sim_netlist.py --check xprop_reset --netlist $(1) --top $(TOP) --cells $(CHECKS_CELLS) --out $(2)/netlist
	$(CHECKS_PYTHON) checks/xprop_reset.py files --design $(or $(3),design.json) --macros $(CHECKS_MACRO_DIR) --out $(2)
	for order in core_first axi_first; do \
	  $(call checks_simulate,$(2)/rtl_$$order.log,$(CHECKS_XPROP_DEFINES) -f $(2)/rtl.f checks/xprop_reset_tb.sv \
	    --top xprop_reset_tb +order=$$order); \
	  $(call checks_simulate,$(2)/netlist_$$order.log,$(CHECKS_XPROP_DEFINES) $(CHECKS_MACRO_MODELS) $(2)/netlist/netlist.v \
	    $(2)/netlist/delayed_cells.v checks/xprop_reset_tb.sv --top xprop_reset_tb +order=$$order); \
	done
	$(CHECKS_PYTHON) checks/xprop_reset.py judge --sources rtl=$(or $(3),design.json) netlist=$(1) \
	  --run rtl core_first $(2)/rtl_core_first.log --run rtl axi_first $(2)/rtl_axi_first.log \
	  --run netlist core_first $(2)/netlist_core_first.log --run netlist axi_first $(2)/netlist_axi_first.log
endef

check-xprop_reset:
	$(call xprop_reset_run,$(RUN)/6_final.v,$(CHECKS_BUILD)/xprop_reset)

check-xprop_reset-bad:
	$(call expect_failure,xprop_reset,$(MAKE) $(CHECKS_MAKEFILES) --no-print-directory xprop-reset-bad-run)

xprop-reset-bad-run:
	$(call xprop_reset_run,$(CHECKS_CASES)/xprop_reset/bad_netlist.v,$(CHECKS_BUILD)/bad/xprop_reset)

.PHONY: check-scan_shift check-scan_shift-bad scan-shift-bad-run check-xprop_reset check-xprop_reset-bad \
        xprop-reset-bad-run
