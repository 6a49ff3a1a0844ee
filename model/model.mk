# ============================================================================
# model.mk : Murphi protocol models checked with rumur
# ============================================================================

MODEL_NAMES   := credit_protocol request_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

MODEL_PROGRAMS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

RUMUR := $(shell command -v rumur 2>/dev/null)

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@if [ -z "$(RUMUR)" ]; then \
	  echo "rumur is not installed: run apt-get install rumur" >&2; \
	  exit 1; \
	fi
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off \
	  --set-capacity 1073741824 --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A run that times out or prints no verdict fails like a run that finds an
# error, so a model that has grown past its budget stops the target.
model: $(MODEL_PROGRAMS)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tail -n 1); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, no verdict within $(MODEL_SECONDS) s ($$log)" >&2; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL ($$log)" >&2; \
	    grep -E 'failed|violated|not hit|error' $$log | head -n 5 >&2; \
	    exit 1; \
	  fi; \
	  echo "$$name: PASS$$summary"; \
	done
