# ----------------------------------------------------------------------------
# Makefile  Murphi checks of slot protocol and tile pipeline
# ----------------------------------------------------------------------------

BUILD   ?= $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --counterexample-trace full
CFLAGS      = -std=c11 -O2 -mcx16

# ============================================================================
# Checks
# ============================================================================
# Each line is: name, source, constant overrides, expected message. An empty
# message means the check must pass. A message means the switched rule must
# still give its counterexample.
PASS_CHECKS = \
  slot_protocol:slot_protocol.m:: \
  slot_protocol_nobist:slot_protocol.m:BIST_ENABLED=false: \
  tile_pipeline:tile_pipeline.m:: \
  tile_pipeline_lanes:tile_pipeline.m:SLOTS=1,LANES=2:

FAIL_CHECKS = \
  slot_protocol_hold_open:slot_protocol.m:HOLD_BEGIN_OPEN=true,BIST_ENABLED=false:deadlock \
  slot_protocol_offer_held:slot_protocol.m:OFFER_HELD_SLOTS=true:resolve_takes_a_slot_that_it_holds \
  tile_pipeline_fill_always:tile_pipeline.m:FILL_ONLY_ON_WRITE=false:read_of_undefined_value \
  tile_pipeline_shift_on_access:tile_pipeline.m:SHIFT_EVERY_CYCLE=false:test_reads_a_depth \
  tile_pipeline_masked_first_write:tile_pipeline.m:FIRST_WRITE_FULL=false:drained_slot_holds

.PHONY: model clean

model:
	@mkdir -p $(BUILD)
	@status=0; \
	for check in $(PASS_CHECKS) $(FAIL_CHECKS); do \
	  name=$${check%%:*}; rest=$${check#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  overrides=$${rest%%:*}; expect=$$(echo "$${rest#*:}" | tr _ ' '); \
	  script="s/^$$/&/"; \
	  for pair in $$(echo $$overrides | tr , ' '); do \
	    script="$$script;s/^\(  $${pair%%=*} *: \)[a-z0-9]*;/\1$${pair#*=};/"; \
	  done; \
	  sed -e "$$script" $(CURDIR)/$$source > $(BUILD)/$$name.m; \
	  for pair in $$(echo $$overrides | tr , ' '); do \
	    grep -q "^  $${pair%%=*} *: $${pair#*=};" $(BUILD)/$$name.m || { echo "$$name: $$pair not applied"; status=1; }; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { status=1; continue; }; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$$name.log | tail -1); \
	  if [ $$rc -eq 124 ]; then \
	    result=TIMEOUT; status=1; \
	  elif [ -z "$$expect" ] && [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then \
	    result=PASS; \
	  elif [ -n "$$expect" ] && [ $$rc -ne 0 ] && grep -q "$$expect" $(BUILD)/$$name.log; then \
	    result="PASS (counterexample found)"; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  printf '%-34s %-28s %4ss  %s\n' $$name "$$result" $$seconds "$$states"; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
