# ============================================================================
# Makefile : Frogfish-FTQ build, from RTL to hand-off views
# ============================================================================

TOP       := frogfish
BUILD     := build
RUN       := $(BUILD)/$(TOP)
RAS_DEPTH ?= 24
THREADS   ?= 4

RTL_FILES := rtl/frogfish_pkg.sv $(filter-out rtl/frogfish_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard model/macros/*.v))

.PHONY: all model sim synth tech floorplan place cts route final views signoff ci clean
all: place

# ---------------------------------------------------------------- tool rules
include $(sort $(wildcard tools/*.mk))
-include model/model.mk
include checks/checks.mk

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/tech $(BUILD)/sim $(BUILD)/signoff

ci:
	bash .ci/steps

# ---------------------------------------------------------------- sign-off
# The whole sign-off on a rebuilt layout, then the project's own checks.
# Both run whatever the other gives, and the target fails if either fails.
signoff: final
	status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
