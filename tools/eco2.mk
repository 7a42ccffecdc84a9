# ============================================================================
# eco2.mk : ECO 2 sources and their synthesis at the grade's clock
# ============================================================================
# ECO 2 is made on top of ECO 1. Its patches in eco/eco2/ are applied to a
# copy of ECO 1's patched sources, and that copy is synthesized as the
# 1.0 GHz grade is.

ECO2_NAME      := eco2
ECO2_DIR       := eco/$(ECO2_NAME)
ECO2_SRC       := $(BUILD)/$(ECO2_NAME)/src
ECO2_RUN       := $(BUILD)/$(TOP)_$(ECO2_NAME)
ECO2_PATCHES   := $(sort $(wildcard $(ECO2_DIR)/*.patch))
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SYNTH_DIR := $(BUILD)/$(ECO2_NAME)/synth

.PHONY: $(ECO2_NAME)-src $(ECO2_NAME)-synth

# ---------------------------------------------------------------- patched copy
# The copy is made again whenever ECO 1's copy or a patch changes. A patch
# that does not apply cleanly stops the build.
$(ECO2_NAME)-src: $(ECO2_SRC)/patched

$(BUILD)/$(ECO2_NAME)/src.inputs: $(ECO_SRC)/patched $(ECO2_PATCHES) FORCE
	$(call content_stamp,$@,$(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO2_PATCHES),)

$(ECO2_SRC)/patched: $(BUILD)/$(ECO2_NAME)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	tar cf - -C $(ECO_SRC) $(ECO_COPIED) | tar xf - -C $(ECO2_SRC)
	for file in $(ECO2_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_SRC) -i $(abspath $$file) || exit 1; \
	done
	@if find $(ECO2_SRC) -name '*.rej' | grep -q .; then echo "eco2: rejected hunks"; exit 1; fi
	touch $@

# ---------------------------------------------------------------- synthesis
# The release's script on the patched RTL, with the grade's clocks and
# layer table
$(ECO2_NAME)-synth: $(ECO2_RUN)/1_synth.v

ECO2_SYNTH_INPUTS := $(ECO2_RTL_FILES) $(TECH_FILE) tools/synth.tcl $(GRADE_SDC_FILES) $(GRADE_LAYER_RC)

$(ECO2_SYNTH_DIR)/synth.inputs: $(ECO2_SRC)/patched $(TECH_FILE) tools/synth.tcl $(GRADE_SDC_FILES) $(GRADE_LAYER_RC) FORCE
	$(call content_stamp,$@,$(ECO2_SYNTH_INPUTS),ras_depth=$(RAS_DEPTH))

$(ECO2_RUN)/1_synth.v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_RUN)/1_synth.v: FUNC_SDC := $(GRADE_SDC)
$(ECO2_RUN)/1_synth.v: LAYER_RC := $(GRADE_LAYER_RC)
$(ECO2_RUN)/1_synth.v: $(ECO2_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(RAS_DEPTH),$@,$(ECO2_SYNTH_DIR),$(ECO2_SYNTH_DIR)/stages)
