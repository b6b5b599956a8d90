# Protocol models

MODEL_SOURCE := model
MODEL_BUILD ?= build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_VARIANTS :=
MODEL_LAST :=

# Sizes for the bank pipeline runs
BANK_SMALL := -e 's/INDEXES: 2;/INDEXES: 1;/' -e 's/TAGS: 2;/TAGS: 1;/' -e 's/VALUES: 2;/VALUES: 1;/'
BANK_SHORT := -e 's/OPS: 0;/OPS: 3;/' -e 's/DEPTH: 8;/DEPTH: 3;/' -e 's/ADMISSION: true;/ADMISSION: false;/' -e 's/INGRESS: 4;/INGRESS: 1;/'

# Timing and data runs feed A straight from the crossbar, which allows every order of ops at A
BANK_FLAT := -e 's/SLICE: true;/SLICE: false;/'
BANK_TIMING := $(BANK_SMALL) $(BANK_FLAT)
BANK_DATA := $(BANK_SHORT) $(BANK_FLAT)

# Slice edge runs use a two-stage host ingress to stay under the time limit
BANK_EDGE := $(BANK_SMALL) -e 's/INGRESS: 4;/INGRESS: 2;/'

# Add one run: name, model, constant edits, threads, expected error text (empty to pass)
define model_run
MODEL_VARIANTS += $(1)

.PHONY: model-$(1)
model-$(1): $(if $(MODEL_LAST),| $(MODEL_LAST))
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1) building"
	@sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@if [ -n "$(strip $(3))" ] && cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model: $(1) FAIL, constant edits matched nothing"; exit 1; fi
	@$(MODEL_RUMUR) --quiet --threads $(4) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1) checking"
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(1) FAIL, timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$(5)' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) pass ($$$$states, $$$$seconds s)"; \
	  else \
	    grep -E 'failed|violated' $(MODEL_BUILD)/$(1).log; \
	    echo "model: $(1) FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$$$status -ne 0 ] && grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) pass, failed as expected: $(5) ($$$$states, $$$$seconds s)"; \
	else \
	  echo 'model: $(1) FAIL, expected the error $(5)'; exit 1; \
	fi

MODEL_LAST := model-$(1)
endef

# Map protocol, passing runs
$(eval $(call model_run,map_evict,map_protocol,,$(MODEL_THREADS),))
$(eval $(call model_run,map_two_entries,map_protocol,-e 's/SLOTS: 1;/SLOTS: 2;/' -e 's/HOST_WRITES: 2;/HOST_WRITES: 3;/' -e 's/RESETS: 1;/RESETS: 2;/',$(MODEL_THREADS),))
$(eval $(call model_run,map_three_lpas,map_protocol,-e 's/LPAS: 2;/LPAS: 3;/' -e 's/LANES: 2;/LANES: 3;/' -e 's/SLOTS: 1;/SLOTS: 2;/',$(MODEL_THREADS),))

# Map protocol, expected failures
$(eval $(call model_run,map_no_generation,map_protocol,-e 's/GENERATION_CHECK: true;/GENERATION_CHECK: false;/' -e 's/SLOTS: 1;/SLOTS: 2;/',1,fill made a reservation valid with an old mapping))
$(eval $(call model_run,map_line_before_reserve,map_protocol,-e 's/RESERVE_BEFORE_LINE: true;/RESERVE_BEFORE_LINE: false;/',1,fill made a reservation valid with an old mapping))
$(eval $(call model_run,map_zero_word_reserved,map_protocol,-e 's/ZERO_WORD_INVALID: true;/ZERO_WORD_INVALID: false;/' -e 's/SLOTS: 1;/SLOTS: 2;/',1,victim finishes))
$(eval $(call model_run,map_lost_on_eviction,map_protocol,-e 's/CHECK_DURABLE: false;/CHECK_DURABLE: true;/',1,newest data reachable after erase))
$(eval $(call model_run,map_lost_on_reset,map_protocol,-e 's/CHECK_DURABLE: false;/CHECK_DURABLE: true;/' -e 's/SLOTS: 1;/SLOTS: 2;/',1,newest data reachable after erase))

# Bank pipeline, passing runs
$(eval $(call model_run,bank_timing,bank_pipeline,$(BANK_TIMING),$(MODEL_THREADS),))
$(eval $(call model_run,bank_data,bank_pipeline,$(BANK_DATA),$(MODEL_THREADS),))
$(eval $(call model_run,bank_data_long,bank_pipeline,$(BANK_DATA) -e 's/OPS: 3;/OPS: 4;/' -e 's/DEPTH: 3;/DEPTH: 4;/' -e 's/INDEXES: 2;/INDEXES: 1;/',$(MODEL_THREADS),))

# Slice edge with credits, passing runs
$(eval $(call model_run,bank_credit,bank_pipeline,$(BANK_EDGE),$(MODEL_THREADS),))
$(eval $(call model_run,bank_credit_delay,bank_pipeline,$(BANK_EDGE) -e 's/CREDIT_DELAY: 1;/CREDIT_DELAY: 2;/',$(MODEL_THREADS),))
$(eval $(call model_run,bank_credit_data,bank_pipeline,$(BANK_SHORT) -e 's/INDEXES: 2;/INDEXES: 1;/',$(MODEL_THREADS),))

# Bank pipeline, expected failures
$(eval $(call model_run,bank_overflow,bank_pipeline,$(BANK_TIMING) -e 's/ADMISSION: true;/ADMISSION: false;/' -e 's/DEPTH: 8;/DEPTH: 2;/' -e 's/HOST_ONLY: false;/HOST_ONLY: true;/' -e 's/START_VALID: false;/START_VALID: true;/',1,write buffer overflow))
$(eval $(call model_run,bank_host_margin,bank_pipeline,$(BANK_TIMING) -e 's/HOST_MARGIN: 6;/HOST_MARGIN: 2;/',$(MODEL_THREADS),write buffer overflow))
$(eval $(call model_run,bank_late_ready,bank_pipeline,$(BANK_SMALL) -e 's/CREDITS: true;/CREDITS: false;/',1,no lane request lost or duplicated))
$(eval $(call model_run,bank_no_drain_forward,bank_pipeline,$(BANK_DATA) -e 's/FORWARD_DRAINED: true;/FORWARD_DRAINED: false;/' -e 's/INDEXES: 2;/INDEXES: 1;/',1,C stage saw a stale entry))

.PHONY: model
model: $(addprefix model-,$(MODEL_VARIANTS))
	@echo "model: $(words $(MODEL_VARIANTS)) runs passed"
