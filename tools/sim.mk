# ============================================================================
# sim.mk : testbench runs in Verilator and in Poppy
# ============================================================================
# Runs from the project root, either included or as make -f tools/sim.mk.

SIM_DIR     ?= build/sim
SIM_THREADS ?= 3
SIM_PYTHON  ?= python3

# Bench of the design's top, clocked at the period of its first clock
SIM_TOP     := $(shell $(SIM_PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')_tb
SIM_LIST    := tb/$(SIM_TOP).f
SIM_PERIOD  ?= $(shell $(SIM_PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Kit cells instantiated in the RTL (clock gate, reset synchronizer) come from
# the kit's own models, read in place as libraries.
SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS    ?= $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SIM_LIBRARY  := $(addprefix -v ,$(SIM_CELLS))

SIM_SOURCES := $(shell sed 's|//.*||' $(SIM_LIST))
SIM_RUNS    := $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_BINARY  := $(SIM_DIR)/obj/V$(SIM_TOP)

.PHONY: sim sim-build sim-4state

# ---------------------------------------------------------------- Verilator
sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_SOURCES) $(SIM_LIST)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  -f $(SIM_LIST) $(SIM_LIBRARY) -Mdir $(SIM_DIR)/obj > $(SIM_DIR)/build.log 2>&1 \
	  || (grep -A3 '^%Error' $(SIM_DIR)/build.log | head -40; exit 1)

sim: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/logs/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/logs/$$name.log; then \
	    printf '%-32s PASS  %6d ms\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-32s FAIL  %6d ms  (%s)\n' "$$name" "$$seconds" "$(SIM_DIR)/logs/$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------- Poppy
sim-4state: $(SIM_SOURCES) $(SIM_LIST)
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  seed=$$(echo $$run | tr ',' '\n' | sed -n 's/^+seed=//p'); \
	  poppy sim -f $(SIM_LIST) $(SIM_LIBRARY) --top $(SIM_TOP) --seed $${seed:-1} \
	    --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache \
	    $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/poppy/$$name.log; then \
	    printf '%-32s PASS\n' "$$name"; \
	  else \
	    printf '%-32s FAIL  (%s)\n' "$$name" "$(SIM_DIR)/poppy/$$name.log"; status=1; \
	  fi; \
	done; exit $$status
