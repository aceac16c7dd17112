# ----------------------------------------------------------------------
# model.mk   Murphi model checks of the log protocol
# ----------------------------------------------------------------------

MODEL_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD    := $(MODEL_DIR)/../build/model
MODEL_NAMES    := interval pipeline
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CC       := cc
MODEL_CFLAGS   := -O2 -mcx16 -pthread

# rumur options per model
MODEL_RUMUR_interval := --threads $(MODEL_THREADS)
MODEL_RUMUR_pipeline := --threads $(MODEL_THREADS) --deadlock-detection off

# switches that each break one rule, for model-variants
MODEL_SWITCHES_interval := SEALED_COMPARE RESTART_OLDER WATCHDOG_HOLD \
                           WATCHDOG_ORDER FREE_AFTER_B FLUSH_ENDS
MODEL_SWITCHES_pipeline := MERGE_COPY HOLD_STAGING SAME_EDGE SEAL \
                           SEAL_TO_OPEN EMPTY_WAITS

MODEL_VARIANTS := $(foreach m,$(MODEL_NAMES),$(addprefix $(m)-,$(MODEL_SWITCHES_$(m))))

.PHONY: model model-variants model-tool

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variants/%.fail)

# ----------------------------------------------------------------------
# Tool
# ----------------------------------------------------------------------

model-tool:
	@command -v rumur > /dev/null 2>&1 || \
	  { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null 2>&1 || \
	  { echo "model: rumur is not installed"; exit 1; }

# ----------------------------------------------------------------------
# Checked models
# ----------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A time-out, an error or a missing verdict all fail the run.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  tail -n 2 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -A 3 "error trace for" $(MODEL_BUILD)/$*.log; \
	    echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi
	touch $@

# ----------------------------------------------------------------------
# Broken variants, each must fail within the time-out
# ----------------------------------------------------------------------

MODEL_OF = $(word 1,$(subst -, ,$(1)))
MODEL_SW = $(word 2,$(subst -, ,$(1)))

$(MODEL_BUILD)/variants/%.fail: $(MODEL_NAMES:%=$(MODEL_DIR)/%.m) | model-tool
	mkdir -p $(MODEL_BUILD)/variants
	sed 's/^  $(call MODEL_SW,$*) *: true;/  $(call MODEL_SW,$*) : false;/' \
	  $(MODEL_DIR)/$(call MODEL_OF,$*).m \
	  > $(MODEL_BUILD)/variants/$*.m
	grep -q '^  $(call MODEL_SW,$*) : false;' $(MODEL_BUILD)/variants/$*.m
	rumur $(MODEL_RUMUR_$(call MODEL_OF,$*)) --output $(MODEL_BUILD)/variants/$*.c \
	  $(MODEL_BUILD)/variants/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/variants/$*.bin $(MODEL_BUILD)/variants/$*.c
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/variants/$*.bin \
	  > $(MODEL_BUILD)/variants/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/variants/$*.log; then \
	    echo "$*: the broken variant did not fail"; exit 1; \
	  fi; \
	  grep -A 2 "error trace for" $(MODEL_BUILD)/variants/$*.log | tail -n 1
	touch $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
