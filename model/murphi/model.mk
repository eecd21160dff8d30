# MURPHI MODELS
# Every run is generated, compiled and checked on every call. A clean run
# passes only with no error, no deadlock and every cover point hit. A fault
# variant passes only when it ends in its own counterexample. A run past
# MODEL_TIMEOUT seconds fails either way.
MODEL_SRC     := model/murphi
MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      := cc -O2 -mcx16

# The bank pipeline proves that it drains, takes configuration pulses and tag
# errors, and runs its fault variants, at one set of three lines.
BANK_SMALL := SETS=1 LINES=3

.PHONY: model model-messages model-bank model-faults
.NOTPARALLEL: model

# $(1) run name, $(2) model, $(3) constants as NAME=VALUE
define model_build
	@mkdir -p $(MODEL_DIR)
	@cp $(MODEL_SRC)/$(2).m $(MODEL_DIR)/$(1).m; \
	  for setting in $(3); do \
	    name=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $(MODEL_DIR)/$(1).m; \
	    grep -q "^  $$name *: *$$value;" $(MODEL_DIR)/$(1).m || { echo "$(1): no constant $$name in $(2).m"; exit 1; }; \
	  done
	rumur --quiet --threads $(MODEL_THREADS) --counterexample-trace full --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) >$(MODEL_DIR)/$(1).log 2>&1; \
	  echo "exit $$? after $$(( $$(date +%s) - start )) s" >>$(MODEL_DIR)/$(1).log
endef

# $(1) run name, $(2) model, $(3) constants
define model_check
	$(call model_build,$(1),$(2),$(3))
	@grep -q '^exit 0 after' $(MODEL_DIR)/$(1).log && grep -q 'No error found' $(MODEL_DIR)/$(1).log || { \
	  grep -v -e '^	 thread' -e 'further liveness' $(MODEL_DIR)/$(1).log | tail -60; echo "$(1): FAIL"; exit 1; }
	@grep -e 'cover "' -e 'states, .* rules fired' $(MODEL_DIR)/$(1).log
	@echo "$(1): pass, $$(grep '^exit' $(MODEL_DIR)/$(1).log)"
endef

# $(1) run name, $(2) model, $(3) constants, $(4) expected error as a regular expression
define model_fault
	$(call model_build,$(1),$(2),$(3))
	@grep -q '^exit 1 after' $(MODEL_DIR)/$(1).log && grep -Eq '$(4)' $(MODEL_DIR)/$(1).log || { \
	  grep -v -e '^	 thread' $(MODEL_DIR)/$(1).log | tail -40; echo "$(1): FAIL, expected a counterexample ($(4))"; exit 1; }
	@echo "$(1): counterexample as expected, $$(grep -E -m1 '$(4)' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//')"
endef

model: model-messages model-bank model-faults

model-messages:
	$(call model_check,messages,messages,)

model-bank:
	$(call model_check,bank_pipeline,bank_pipeline,)
	$(call model_check,bank_pipeline_drain,bank_pipeline,$(BANK_SMALL) DRAIN_CHECK=true)
	$(call model_check,bank_pipeline_config,bank_pipeline,$(BANK_SMALL) CONFIG_EVENTS=true VERSIONS=2)
	$(call model_check,bank_pipeline_parity,bank_pipeline,$(BANK_SMALL) PARITY_ERRORS=true)
	$(call model_check,bank_pipeline_clear_e3,bank_pipeline,$(BANK_SMALL) VALID_CLEAR=3)

model-faults:
	$(call model_fault,messages_registered_ready,messages,REGISTERED_READY=true,id requested again before its fill completed)
	$(call model_fault,messages_undrained_invalidate,messages,UNDRAINED_INVALIDATE=true,stale data|two versions|holds no data)
	$(call model_fault,bank_clear_e4,bank_pipeline,$(BANK_SMALL) VALID_CLEAR=4,hit returns rows of another line)
	$(call model_fault,bank_clear_after_write,bank_pipeline,$(BANK_SMALL) VALID_CLEAR_AFTER_WRITE=true,held in at most one place|hit returns rows)
	$(call model_fault,bank_queue_short,bank_pipeline,$(BANK_SMALL) QUEUE_SHORT=true,miss queue has no free tail entry)
	$(call model_fault,bank_fill_ready_late,bank_pipeline,$(BANK_SMALL) FILL_READY_LATE=true,overwrites a beat not yet written)
	$(call model_fault,bank_fill_ready_in_eviction,bank_pipeline,$(BANK_SMALL) FILL_READY_IN_EVICTION=true,overwrites a beat not yet written)
	$(call model_fault,bank_no_guard,bank_pipeline,$(BANK_SMALL) NO_GUARD=true,passed over by more than G dispatches|more than G\+1 lookups)
	$(call model_fault,bank_victim_write_through,bank_pipeline,$(BANK_SMALL) VICTIM_WRITE_THROUGH=true,hit returns rows of another line)
	$(call model_fault,bank_undrained_invalidate,bank_pipeline,$(BANK_SMALL) CONFIG_EVENTS=true VERSIONS=2 UNDRAINED_INVALIDATE=true,stale data|never written)
	$(call model_fault,bank_evict_bad_parity,bank_pipeline,$(BANK_SMALL) PARITY_ERRORS=true EVICT_BAD_PARITY=true,held in at most one place)
