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

.PHONY: scan-tile scan-top scan-bad

scan-tile:
	$(SCAN_SIM) --level tile --db $(SCAN_TILE_DB) --build $(OWNSIM_BUILD)/scan_tile

scan-top:
	$(SCAN_SIM) --level top --db $(SCAN_TOP_DB) --top-report $(SCAN_TOP_REPORT) --build $(OWNSIM_BUILD)/scan_top

# Passes only when the two chains whose scan inputs are swapped fail and the
# others pass. The nets that carry a port's name without its pin are renamed
# first, so that only the swap can fail a chain.
scan-bad:
	$(SCAN_SIM) --level tile --bad --rename-dangling --db $(SCAN_TILE_DB) --build $(OWNSIM_BUILD)/scan_bad
