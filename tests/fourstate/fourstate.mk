# ============================================================================
# fourstate.mk
# Four-state runs after reset and the broken-copy test
# ============================================================================

OWNSIM_BUILD   ?= $(abspath $(BUILD))/ownsim
OWNSIM_THREADS ?= 2

.PHONY: fourstate fourstate-bad fourstate-netlist

fourstate:
	OWNSIM_BUILD=$(OWNSIM_BUILD) OWNSIM_THREADS=$(OWNSIM_THREADS) tests/fourstate/run.sh good

# Passes only when the run on the broken copy reports FAIL
fourstate-bad:
	OWNSIM_BUILD=$(OWNSIM_BUILD) OWNSIM_THREADS=$(OWNSIM_THREADS) tests/fourstate/run.sh bad

# The top's synthesized netlist, with the tiles and queue banks from their RTL
fourstate-netlist: $(TOP_RESULTS)/1_2_yosys.v
	OWNSIM_BUILD=$(OWNSIM_BUILD) OWNSIM_THREADS=$(OWNSIM_THREADS) OWNSIM_NETLIST=$< \
	  tests/fourstate/run.sh netlist
