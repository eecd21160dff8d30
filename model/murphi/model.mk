# MURPHI MODELS
# Both models are generated, compiled and checked on every call. A model that
# finds an error or a deadlock, or runs past MODEL_TIMEOUT seconds, fails.
MODEL_SRC     := model/murphi
MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      := cc -O2 -mcx16

.PHONY: model model-faults

# $(1) is the model name, $(2) the Murphi source
define model_build
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

define model_summary
	@grep -e 'cover "' -e 'No error found' -e 'states, .* rules fired' $(MODEL_DIR)/$(1).log
endef

# $(1) is the model name
define model_check
	$(call model_build,$(1),$(MODEL_SRC)/$(1).m)
	@echo "checking $(1)"
	@start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) >$(MODEL_DIR)/$(1).log 2>&1; rc=$$?; \
	  echo "$(1): exit $$rc after $$(( $$(date +%s) - start )) s" >>$(MODEL_DIR)/$(1).log; \
	  echo "$(1): exit $$rc after $$(( $$(date +%s) - start )) s"; \
	  test $$rc -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log || { \
	    grep -v -e '^	 thread' -e 'further liveness' $(MODEL_DIR)/$(1).log | tail -60; exit 1; }
	$(call model_summary,$(1))
endef

model:
	$(call model_check,messages)
	$(call model_check,bank_pipeline)

# A fault variant turns one switch of the model on and must end with the
# expected counterexample. $(1) model, $(2) switch, $(3) expected message.
define model_fault
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  $(2) *: *\)false;/\1true;/' $(MODEL_SRC)/$(1).m >$(MODEL_DIR)/$(1)-$(2).m
	@grep -q '^  $(2) *: *true;' $(MODEL_DIR)/$(1)-$(2).m || { echo "switch $(2) not found in $(1).m"; exit 1; }
	$(call model_build,$(1)-$(2),$(MODEL_DIR)/$(1)-$(2).m)
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)-$(2) >$(MODEL_DIR)/$(1)-$(2).log 2>&1; \
	  rc=$$?; test $$rc -eq 1 || { echo "$(1) with $(2): exit $$rc, expected a counterexample"; exit 1; }
	@grep -Eq '$(3)' $(MODEL_DIR)/$(1)-$(2).log || { echo "$(1) with $(2): not the expected counterexample"; \
	  grep -v -e '^	 thread' $(MODEL_DIR)/$(1)-$(2).log | tail -40; exit 1; }
	@echo "$(1) with $(2): counterexample as expected"
	@grep -E -e '$(3)' -e 'Rule .* fired' $(MODEL_DIR)/$(1)-$(2).log
endef

model-faults:
	$(call model_fault,messages,REGISTERED_READY,id requested again before its fill completed)
	$(call model_fault,messages,UNDRAINED_INVALIDATE,stale data|two versions|holds no data)
	$(call model_fault,bank_pipeline,UNDRAINED_INVALIDATE,stale data|never written)
	$(call model_fault,bank_pipeline,EVICT_BAD_PARITY,at most one place|another line)
