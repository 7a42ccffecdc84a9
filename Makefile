# ============================================================================
# Makefile : Frogfish-FTQ build, from RTL to hand-off views
# ============================================================================

TOP       := frogfish
TITLE     := Frogfish-FTQ
# Name of the layout run that this commit builds, for the run records
LAYOUT_NAME := place_4
# The ECO built on that layout, and the registers that it adds
ECO_NAME          := eco1
ECO_NEW_REGISTERS := u_config_regs.control[4]$$_SDFFE_PP0P_ u_config_regs.control[5]$$_SDFFE_PP0P_ \
                     u_config_regs.static_direction$$_DFF_P_ u_config_regs.stack_off$$_DFF_P_
# Its cells in the picture: the gates and the four flops, not the new fill
ECO_HIGHLIGHT     := eco1_a* eco1_c* eco1_r* eco1_s* eco1_w* u_config_regs.control*PP0P* \
                     u_config_regs.static_direction* u_config_regs.stack_off*
BUILD     := build
RUN       := $(BUILD)/$(TOP)
RAS_DEPTH ?= 24
THREADS   ?= 4

RTL_FILES := rtl/frogfish_pkg.sv $(filter-out rtl/frogfish_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard model/macros/*.v))

# ---------------------------------------------------------------- bad cases of the layout checks
# Rules that each bad case breaks, each of which must be reported as failed
VIEWS_BAD_RULES := lef_pins lef_supply_VDD lef_supply_VSS lib_pins_slow clock_arcs_slow_axi_clk \
                   clock_arcs_fast_axi_clk corner_order
FLOORPLAN_BAD_CASES := bad bad_queue bad_clock_root pin_groups
FLOORPLAN_BAD_RULES_bad := outline_aspect macro_orientation macro_edge_distance macro_halo \
                           pins_north pins_south_order signal_layers_used scan_stitched scan_ports_used \
                           scan_plain_flops
FLOORPLAN_BAD_RULES_bad_queue := queue_row_clear_of_btb queue_thread_order
FLOORPLAN_BAD_RULES_bad_clock_root := scan_clock_domains
FLOORPLAN_BAD_RULES_pin_groups := pins_north_order

.PHONY: all model sim synth tech floorplan place cts route final views signoff ci clean
all: place

# ---------------------------------------------------------------- tool rules
include $(sort $(filter-out tools/eco.mk tools/grade.mk tools/spares.mk tools/eco2.mk tools/eco2_layout.mk tools/east.mk tools/queue128.mk,$(wildcard tools/*.mk)))
-include model/model.mk
include checks/checks.mk
# The ECO rules use the stages above, the grade's rules the ECO's sources,
# the spare base the grade's netlist, and ECO 2's layout the spare base's
include tools/eco.mk
include tools/grade.mk
include tools/spares.mk
include tools/eco2.mk
include tools/eco2_layout.mk
include tools/east.mk
include tools/queue128.mk
include checks/east.mk
include checks/spares.mk
include checks/queue128.mk

# ---------------------------------------------------------------- IR feed points
# Each outline's feed points under the assumed bump map
POWER_SOURCES := signoff/$(TOP)_power.toml signoff/$(TOP)_east_power.toml signoff/$(TOP)_queue128_power.toml

.PHONY: power-sources
power-sources:
	tclsh signoff/bump_sources.tcl 179.928 113.4 1.08 $(TOP)_power.toml > signoff/$(TOP)_power.toml
	tclsh signoff/bump_sources.tcl 113.4 179.82 1.08 $(TOP)_east_power.toml > signoff/$(TOP)_east_power.toml
	tclsh signoff/bump_sources.tcl 184.194 115.56 1.08 $(TOP)_queue128_power.toml > signoff/$(TOP)_queue128_power.toml

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/tech $(BUILD)/sim $(BUILD)/signoff

ci:
	bash .ci/steps

# ---------------------------------------------------------------- sign-off
# The whole sign-off on the rebuilt release layout, then on the ECO built on
# it, on the 1.0 GHz grade, on the spare base, on ECO 2 built on it, on the
# east-facing derivative and on the 128-entry derivative, each followed by
# the project's own checks.
# Every step runs whatever the others give, and the target fails if any
# fails.
signoff: final $(ECO_NAME) grade spares $(ECO2_NAME) $(ECO2_NAME)-synth $(EAST_NAME) $(Q128_NAME)
	status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/$(TOP)_$(ECO_NAME).toml || status=1; \
	$(MAKE) --no-print-directory checks-$(ECO_NAME) || status=1; \
	signoff run $(GRADE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-grade || status=1; \
	signoff run $(SPARES_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-spares || status=1; \
	signoff run $(ECO2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-$(ECO2_NAME) || status=1; \
	signoff run $(EAST_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-$(EAST_NAME) || status=1; \
	signoff run $(Q128_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-$(Q128_NAME) || status=1; \
	exit $$status
