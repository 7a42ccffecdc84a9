# ============================================================================
# synth.mk : technology set-up, synthesis and equivalence rules
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR     := $(BUILD)/tech
TECH_FILE    := $(TECH_DIR)/tech.tcl
SYNTH_DIR    := $(BUILD)/synth
EQCHECK_DIR  := $(BUILD)/equiv
FUNC_SDC     := constraints/$(TOP)_func.sdc
LAYER_RC     := flow/$(TOP)/layer_rc.tcl
# The release's constraint files, in the order of the stamps; the grade's
# are listed in tools/grade.mk
SDC_FILES    := $(addprefix constraints/$(TOP)_,func.sdc ports.sdc shift.sdc views.sdc clocks.sdc)
RAS_SWEEP    ?= 8 12 16 20 24

.PHONY: tech synth synth-sweep equiv-synth equiv-place

# ============================================================================
# Technology set-up
# ============================================================================
tech: $(TECH_FILE)

# content_stamp and FORCE are in tools/layout.mk
$(TECH_DIR)/tech.inputs: flow/tech/make_tech.tcl FORCE
	$(call content_stamp,$@,flow/tech/make_tech.tcl,platform=$(PLATFORM_DIR))

$(TECH_FILE): $(TECH_DIR)/tech.inputs
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_DIR)

# ============================================================================
# Synthesis
# ============================================================================
# $(call synthesize,DEPTH,NETLIST,REPORT_DIR,STAGE_DIR)
# summary.tsv gathers the counts, the LEF area and two slacks: the estimate
# of the layout from FLOW-040, and the slack by ideal clocks and fan-out
# wires before any buffering.
define synthesize
	rm -rf $(4) $(3)/summary.tsv && mkdir -p $(dir $(2)) $(3)
	gatesyn --run-record $(3)/run.json tools/synth.tcl $(TECH_FILE) $(FUNC_SDC) $(LAYER_RC) $(TOP) $(1) $(2) $(3) $(4) \
	  $(RTL_FILES) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; false)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(3)/synth.log || true
	printf 'ras_depth\t%s\n' $(1) > $(3)/summary.partial
	tclsh flow/tech/count_cells.tcl $(TECH_DIR)/footprints.tsv $(2) >> $(3)/summary.partial
	sed -nE 's/.*FLOW-040.* met with ([0-9.]+) ps to spare.*/estimate_slack_ps\t\1/p; s/.*FLOW-040.* missed by ([0-9.]+) ps.*/estimate_slack_ps\t-\1/p' \
	  $(3)/synth.log >> $(3)/summary.partial
	grep -q estimate_slack_ps $(3)/summary.partial || (echo "no FLOW-040 slack in $(3)/synth.log"; false)
	cat $(3)/timing.tsv >> $(3)/summary.partial
	mv $(3)/summary.partial $(3)/summary.tsv
	cat $(3)/summary.tsv
endef

SYNTH_INPUTS := $(TECH_FILE) tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(LAYER_RC)

synth: $(RUN)/1_synth.v

# The stamp holds the depth too, so that a new depth rebuilds the netlist
# and an unchanged one does not.
$(SYNTH_DIR)/main/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),ras_depth=$(RAS_DEPTH))

$(RUN)/1_synth.v: $(SYNTH_DIR)/main/synth.inputs
	$(call synthesize,$(RAS_DEPTH),$@,$(SYNTH_DIR)/main,$(SYNTH_DIR)/main/stages)

# Trial builds, one a depth, for sizing the return stacks
synth-sweep: $(foreach depth,$(RAS_SWEEP),$(SYNTH_DIR)/depth$(depth)/1_synth.v)
	@printf 'depth\tinstances\tcell_area_um2\testimate_slack_ps\tideal_slack_ps\tregisters\n'
	@for depth in $(RAS_SWEEP); do \
	  awk -F'\t' '{v[$$1]=$$2} END {printf "%s\t%s\t%s\t%s\t%s\t%s\n", v["ras_depth"], v["instances"], \
	    v["cell_area_um2"], v["estimate_slack_ps"], v["ideal_slack_ps"], v["registers"]}' $(SYNTH_DIR)/depth$$depth/summary.tsv; \
	done

$(SYNTH_DIR)/depth%/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),ras_depth=$*)

$(SYNTH_DIR)/depth%/1_synth.v: $(SYNTH_DIR)/depth%/synth.inputs
	$(call synthesize,$*,$@,$(SYNTH_DIR)/depth$*,$(SYNTH_DIR)/depth$*/stages)

# ============================================================================
# Equivalence
# ============================================================================
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/.
EQCHECK_LIBS = $(shell tclsh tools/eqcheck_job.tcl libs $(TECH_FILE))

# $(call eqcheck_netlist,NAME,NETLIST,STAGE_DIR,CONSTANTS,REMOVED_PORTS)
# Proves NETLIST equal to the RTL at RAS_DEPTH, guided by the synthesis
# stages. CONSTANTS is a map of held inputs, or empty; pass it through a
# variable such as EQCHECK_SCAN_CONSTANTS, because call splits at commas.
# REMOVED_PORTS names outputs that the comparison leaves out, such as
# scan_out once the chains are stitched. A netlist with stitched chains is
# proved in functional mode only.
EQCHECK_SCAN_CONSTANTS := {scan_en: 0, test_mode: 0}

define eqcheck_netlist
	rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(if $(strip $(5)),tclsh tools/eqcheck_job.tcl strip $(2) $(EQCHECK_DIR)/$(1)/in/net.v '$(5)',cp $(2) $(EQCHECK_DIR)/$(1)/in/net.v)
	cp -r $(3) $(EQCHECK_DIR)/$(1)/in/stages
	gatesyn ref --top $(TOP) -G RAS_DEPTH=$(RAS_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(addprefix --remove-port ,$(5)) --findings $(EQCHECK_DIR)/$(1)/in/ref.findings \
	  -o $(EQCHECK_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 \
	  || (tail -20 $(EQCHECK_DIR)/$(1)/ref.log; false)
	tclsh tools/eqcheck_job.tcl job $(TOP) '$(EQCHECK_LIBS)' '$(4)' flow/$(TOP)/setup.tcl > $(EQCHECK_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/$(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status" | tee verdict.txt; test $$status -eq 0; }
endef

equiv-synth: $(RUN)/1_synth.v
	$(call eqcheck_netlist,synth,$(RUN)/1_synth.v,$(SYNTH_DIR)/main/stages,,)

# The placed netlist in functional mode: scan held off, scan_out left out
equiv-place: $(RUN)/3_place.v
	$(call eqcheck_netlist,place,$(RUN)/3_place.v,$(SYNTH_DIR)/main/stages,$(EQCHECK_SCAN_CONSTANTS),scan_out)
