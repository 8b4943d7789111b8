# ============================================================================
# scan.mk
# Scan-shift simulation of the placed tile and top
# ============================================================================

OWNSIM_BUILD     ?= $(abspath $(BUILD))/ownsim
OWNSIM_THREADS   ?= 2
SCAN_TILE_DB     ?= $(abspath $(BUILD))/tess_tile/db/7_place.odb
SCAN_TOP_DB      ?= $(abspath $(BUILD))/tess/db/7_place.odb
SCAN_TILE_REPORT ?= $(abspath $(BUILD))/tess_tile/reports/scan_chains.rpt
SCAN_TOP_REPORT  ?= $(abspath $(BUILD))/tess/reports/scan_chains.txt
SCAN_SIM          = python3 tests/scan/scan_sim.py --threads $(OWNSIM_THREADS) --tile-report $(SCAN_TILE_REPORT)

.PHONY: scan-tile scan-top scan-bad scan-ends-bad

scan-tile:
	$(SCAN_SIM) --level tile --db $(SCAN_TILE_DB) --build $(OWNSIM_BUILD)/scan_tile

scan-top:
	$(SCAN_SIM) --level top --db $(SCAN_TOP_DB) --top-report $(SCAN_TOP_REPORT) --build $(OWNSIM_BUILD)/scan_top

# Passes only when the two chains whose scan inputs are swapped fail and the
# others pass. The nets that carry a port's name without its pin are renamed
# first, so that only the swap can fail a chain.
scan-bad:
	$(SCAN_SIM) --level tile --bad --rename-dangling --db $(SCAN_TILE_DB) --build $(OWNSIM_BUILD)/scan_bad

# Passes only when both checks catch a broken copy of the placed top. The
# copy takes the tail of chain 1 off its bit, swaps the heads of chains 9
# and 10 and moves the tail of chain 5 100 um east. The shift simulation
# must fail chains 1, 2, 9 and 10 alone, and the floorplan check must fail
# scan_chains on those four and scan_ends on the moved tail alone.
SCAN_ENDS_BAD = $(OWNSIM_BUILD)/scan_ends_bad

scan-ends-bad:
	$(SCAN_SIM) --level top --bad --db $(SCAN_TOP_DB) --top-report $(SCAN_TOP_REPORT) --build $(SCAN_ENDS_BAD)
	TOP_CHECK_DB=$(SCAN_ENDS_BAD)/broken.odb openroad -no_init -no_splash -exit -threads $(OWNSIM_THREADS) \
	  $(TOP_DIR)/check_floorplan.tcl > $(SCAN_ENDS_BAD)/check_floorplan.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(SCAN_ENDS_BAD)/check_floorplan.log; \
	if grep -qE '^FAIL +scan_chains +4: \{chain 1: .*\{chain 2: .*\{chain 9: .*\{chain 10: ' $(SCAN_ENDS_BAD)/check_floorplan.log && \
	   grep -qE '^FAIL +scan_ends +1: \{scan_tail\[5\] at ' $(SCAN_ENDS_BAD)/check_floorplan.log; then \
	  echo "scan-ends-bad: scan_chains fails chains 1, 2, 9 and 10 and scan_ends the moved tail, as they must"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "scan-ends-bad: the floorplan check does not catch the broken copy as it must"; \
	  echo "0 passed, 1 failed"; \
	  exit 1; \
	fi
