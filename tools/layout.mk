# ============================================================================
# layout.mk : layout stages from floorplan to final, run by laypnr
# ============================================================================

LAYOUT_RUN     ?= $(RUN)
LAYOUT_NETLIST ?= $(RUN)/1_synth.v
LAYOUT_SDC     ?= constraints/frogfish_func.sdc
LAYOUT_TECH    ?= $(BUILD)/tech/tech.tcl
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYOUT_THREADS := 4

LAYPNR        := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_ENV    := FLOW_BLOCK=flow/frogfish LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
                 LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_TECH=$(LAYOUT_TECH)
LAYOUT_COMMON := flow/lib/setup.tcl flow/frogfish/setup.tcl flow/frogfish/layer_rc.tcl \
                 $(LAYOUT_SDC) $(wildcard constraints/frogfish_ports.sdc) $(LAYOUT_TECH)

.PHONY: floorplan place cts route final picture check-floorplan check-floorplan-bad

floorplan: $(LAYOUT_RUN)/2_floorplan.odb
place:     $(LAYOUT_RUN)/3_place.odb
cts:       $(LAYOUT_RUN)/4_cts.odb
route:     $(LAYOUT_RUN)/5_route.odb
final:     $(LAYOUT_RUN)/6_final.odb $(LAYOUT_RUN)/6_final.gds

# ---------------------------------------------------------------- stages
$(LAYOUT_RUN)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/lib/floorplan.tcl \
    flow/lib/pdn.tcl flow/lib/scan.tcl flow/frogfish/floorplan.tcl flow/frogfish/pin_order.tcl \
    rtl/frogfish.sv rtl/frogfish_pkg.sv
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/2_floorplan.log flow/lib/floorplan.tcl

$(LAYOUT_RUN)/3_place.odb: $(LAYOUT_RUN)/2_floorplan.odb $(LAYOUT_COMMON) flow/lib/place.tcl flow/lib/scan.tcl
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/3_place.log flow/lib/place.tcl

$(LAYOUT_RUN)/4_cts.odb: $(LAYOUT_RUN)/3_place.odb $(LAYOUT_COMMON) flow/lib/cts.tcl flow/lib/clock.tcl \
    flow/frogfish/clock.tcl
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/4_cts.log flow/lib/cts.tcl

$(LAYOUT_RUN)/5_route.odb: $(LAYOUT_RUN)/4_cts.odb $(LAYOUT_COMMON) flow/lib/route.tcl
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/5_route.log flow/lib/route.tcl

$(LAYOUT_RUN)/6_final.odb: $(LAYOUT_RUN)/5_route.odb $(LAYOUT_COMMON) flow/lib/final.tcl
	$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_RUN)/6_final.log flow/lib/final.tcl

# The GDS merge runs in KLayout's Python module
$(LAYOUT_RUN)/6_final.gds: $(LAYOUT_RUN)/6_final.odb flow/lib/merge_gds.py
	$(LAYOUT_PYTHON) flow/lib/merge_gds.py $(LAYOUT_TECH) $(LAYOUT_RUN)/6_final.def $@

# ---------------------------------------------------------------- floorplan check
FLOORPLAN_CHECK := python3 flow/checks/check_floorplan.py --tech $(LAYOUT_TECH) \
                   --setup flow/frogfish/setup.tcl --rtl rtl/frogfish.sv --package rtl/frogfish_pkg.sv
FLOORPLAN_BAD   := tests/cases/floorplan_bad
# Rules that the bad case breaks, each of which must be reported as failed
FLOORPLAN_BAD_RULES := outline_aspect macro_orientation macro_edge_distance macro_halo \
                       pins_north pins_south_order signal_layers_used scan_stitched

check-floorplan: $(LAYOUT_RUN)/3_place.odb
	$(FLOORPLAN_CHECK) --def $(LAYOUT_RUN)/3_place.def --netlist $(LAYOUT_NETLIST)

check-floorplan-bad: $(LAYOUT_TECH)
	@mkdir -p $(BUILD)/layout
	@status=0; $(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/bad.def --netlist $(FLOORPLAN_BAD)/bad_netlist.v \
	  > $(BUILD)/layout/check_floorplan_bad.txt || status=$$?; \
	cat $(BUILD)/layout/check_floorplan_bad.txt; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; fi; \
	for rule in $(FLOORPLAN_BAD_RULES); do \
	  grep -q "^FAIL  $$rule " $(BUILD)/layout/check_floorplan_bad.txt || { echo "check-floorplan-bad: $$rule not failed"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: failed as expected on $(words $(FLOORPLAN_BAD_RULES)) rules"

# ---------------------------------------------------------------- pictures
# The placed layout for the documents, drawn by OpenROAD from the DEF
picture: doc/frogfish_place.png

doc/frogfish_place.png: $(LAYOUT_RUN)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH=$(LAYOUT_TECH) PICTURE_DEF=$(LAYOUT_RUN)/3_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 \
	  openroad -threads $(LAYOUT_THREADS) -gui -no_splash flow/lib/picture.tcl
