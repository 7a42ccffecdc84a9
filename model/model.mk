# ============================================================================
# model.mk : Murphi models of the fetch-target queue
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODELS        := queue_protocol prediction_pipeline slot_wait
MODEL_SECONDS := 300
MODEL_THREADS := 2
MODEL_CC      := cc -O2 -mcx16 -pthread
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --set-capacity 67108864

# Seeded faults as model:variant:words of the error that each must raise
MODEL_VARIANTS := \
  queue_protocol:1:exactly_one_owner \
  queue_protocol:2:exactly_one_owner \
  queue_protocol:3:exactly_one_owner \
  queue_protocol:4:no_room_for_its_first_entry \
  queue_protocol:5:read_of_undefined_value \
  queue_protocol:6:address_chain_broken \
  queue_protocol:8:exactly_one_owner \
  queue_protocol:9:no_more_than_the_limit \
  queue_protocol:10:history_chain_broken \
  queue_protocol:11:liveness_property \
  queue_protocol:12:written_over_before_its_restore \
  queue_protocol:13:legal_redirect_taken_as_a_violation \
  queue_protocol:14:read_of_undefined_value \
  prediction_pipeline:1:before_a_redirect_written_after_r0 \
  prediction_pipeline:2:not_two_cycles_after_its_read_slot \
  prediction_pipeline:3:not_written_by_the_end_of_r6 \
  prediction_pipeline:4:read_slot_after_u6 \
  prediction_pipeline:5:later_than_its_redirects_allow \
  prediction_pipeline:6:passed_over_by_the_round_robin \
  prediction_pipeline:7:two_predictions_of_one_thread \
  prediction_pipeline:8:written_over_an_unretired_entry \
  prediction_pipeline:9:later_than_its_redirects_allow \
  prediction_pipeline:10:between_the_read_and_write_of_another \
  prediction_pipeline:11:accepted_while_another_waits_for_its_read_slot \
  prediction_pipeline:12:written_over_the_newest_retired_entry \
  prediction_pipeline:13:later_than_its_redirects_allow \
  prediction_pipeline:14:legal_redirect_taken_as_a_violation \
  prediction_pipeline:15:handshakes_three_cycles_apart \
  slot_wait:1:eligible_thread_waited_past_the_bound \
  slot_wait:2:eligible_thread_waited_past_the_bound

.PHONY: model model-variants model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c

# ---------------------------------------------------------------- tool check
model-rumur:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

# ---------------------------------------------------------------- checkers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-rumur
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# ---------------------------------------------------------------- runs
# A run passes only with exit status 0 and the checker's own pass line. A
# time-out, a crash or a missing summary fails.
model: $(MODELS:%=$(MODEL_BUILD)/%.checker)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.checker > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$name FAIL, ran past $(MODEL_SECONDS) s" >&2; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$states" ]; then \
	    echo "model: $$name FAIL (exit $$code), see $$log" >&2; \
	    grep -A2 'error trace for' $$log | tail -1 >&2; status=1; \
	  else \
	    echo "model: $$name PASS, $$states, $$seconds s wall"; \
	  fi; \
	done; \
	exit $$status

# Each seeded fault must stop its checker with the error named in the list.
model-variants: | model-rumur
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for item in $(MODEL_VARIANTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; variant=$${rest%%:*}; \
	  words=$$(echo $${rest#*:} | tr _ ' '); \
	  stem=$(MODEL_BUILD)/$${name}_variant$$variant; \
	  sed "s/^  VARIANT *: 0;/  VARIANT : $$variant;/" $(MODEL_DIR)/$$name.m > $$stem.m; \
	  if ! grep -q "^  VARIANT : $$variant;" $$stem.m; then \
	    echo "model: $$name variant $$variant FAIL, no VARIANT line to set" >&2; status=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$stem.c $$stem.m \
	    && $(MODEL_CC) -o $$stem.checker $$stem.c || { status=1; continue; }; \
	  timeout $(MODEL_SECONDS) $$stem.checker > $$stem.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -qF "$$words" $$stem.log; then \
	    echo "model: $$name variant $$variant PASS, stopped on '$$words'"; \
	  else \
	    echo "model: $$name variant $$variant FAIL (exit $$code), expected '$$words', see $$stem.log" >&2; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------- other queue depths
# The queue and pipeline models at another depth, with the limits in the
# same relation as in every release (QUEUE_LIMIT = ENTRIES - 1,
# HANDOVER_LIMIT = ENTRIES - 2, POINTERS = 2 x ENTRIES). A copy whose size
# lines cannot all be set fails, as does a time-out or a missing summary.
MODEL_DEPTH         ?= 5
MODEL_DEPTH_SECONDS ?= 1800
MODEL_DEPTH_MODELS  := queue_protocol prediction_pipeline

.PHONY: model-depth
model-depth: | model-rumur
	@mkdir -p $(MODEL_BUILD)/depth$(MODEL_DEPTH)
	@status=0; d=$(MODEL_DEPTH); \
	for name in $(MODEL_DEPTH_MODELS); do \
	  stem=$(MODEL_BUILD)/depth$$d/$$name; \
	  sed -e "s/^  ENTRIES *: 4;/  ENTRIES : $$d;/" -e "s/^  POINTERS *: 8;/  POINTERS : $$((2 * d));/" \
	      -e "s/^  QUEUE_LIMIT *: 3;/  QUEUE_LIMIT : $$((d - 1));/" -e "s/^  HANDOVER_LIMIT *: 2;/  HANDOVER_LIMIT : $$((d - 2));/" \
	      $(MODEL_DIR)/$$name.m > $$stem.m; \
	  if [ $$(grep -c -e "^  ENTRIES : $$d;" -e "^  POINTERS : $$((2 * d));" -e "^  QUEUE_LIMIT : $$((d - 1));" \
	                 -e "^  HANDOVER_LIMIT : $$((d - 2));" $$stem.m) -ne 4 ]; then \
	    echo "model: $$name at depth $$d FAIL, size lines not all set" >&2; status=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$stem.c $$stem.m \
	    && $(MODEL_CC) -o $$stem.checker $$stem.c || { status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_DEPTH_SECONDS) $$stem.checker > $$stem.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 'State Space Explored' $$stem.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$name at depth $$d FAIL, ran past $(MODEL_DEPTH_SECONDS) s" >&2; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$stem.log || [ -z "$$states" ]; then \
	    echo "model: $$name at depth $$d FAIL (exit $$code), see $$stem.log" >&2; status=1; \
	  else \
	    echo "model: $$name at depth $$d PASS, $$states, $$seconds s wall"; \
	  fi; \
	done; \
	exit $$status
