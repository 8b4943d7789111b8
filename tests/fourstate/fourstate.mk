# ============================================================================
# fourstate.mk
# Four-state run after reset and its broken-copy test
# ============================================================================

OWNSIM_BUILD   ?= $(abspath $(BUILD))/ownsim
OWNSIM_THREADS ?= 2

.PHONY: fourstate fourstate-bad

fourstate:
	OWNSIM_BUILD=$(OWNSIM_BUILD) OWNSIM_THREADS=$(OWNSIM_THREADS) tests/fourstate/run.sh good

# Passes only when the run on the broken copy reports FAIL
fourstate-bad:
	OWNSIM_BUILD=$(OWNSIM_BUILD) OWNSIM_THREADS=$(OWNSIM_THREADS) tests/fourstate/run.sh bad
