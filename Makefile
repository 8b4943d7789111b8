# ============================================================================
# Makefile
# Builds, checks and hands off both levels
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4

.PHONY: all place docs model-test signoff handoff
all: handoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp of its input files whose date moves only when
# their content does. A fresh checkout, whose files are all new, then reuses
# the stages that build/ already holds.
STAMPS  := $(abspath $(BUILD))/stamps
content  = $(shell mkdir -p $(STAMPS); \
             file=$(STAMPS)/$(1).sha; \
             sum=$$(cat $(2) | sha256sum | cut -c1-64); \
             test -f $$file && test "$$(cat $$file)" = "$$sum" || echo "$$sum" > $$file; \
             echo $$file)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include flow/tess_tile/tile.mk
include flow/tess/top.mk
include flow/tess/attribute.mk
include flow/tess/ir.mk
include flow/ir_hierarchy.mk
include flow/flat/flat.mk
include flow/model_check.mk

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

include tests/fourstate/fourstate.mk
include tests/scan/scan.mk

place: tile-place top-place

# Hand-off views of both levels, from the routed databases after their ECOs
handoff: tile-views top-views

# Both levels' sign-off runs and the project's own checks, on the hand-off
signoff: handoff
	THREADS=$(THREADS) scripts/signoff.sh

# ----------------------------------------------------------------------------
# Checks of the sources
# ----------------------------------------------------------------------------

DOCS := $(wildcard README.rst doc/*.rst runs/*.rst tests/cases/*.rst)

docs:
	@for file in $(DOCS); do \
	  python3 -m docutils --halt=warning --report=2 $$file > /dev/null || exit 1; \
	done
	@echo "documents: $(words $(DOCS)) read without warnings"

model-test:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Layout pictures, committed under doc/images
# ----------------------------------------------------------------------------

picture = PICTURE_DB=$(1) PICTURE_BOXES=$(BUILD)/pictures/$(2).boxes \
            openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(BUILD)/pictures/$(2).log 2>&1 && \
          python3 scripts/layout_picture.py $(BUILD)/pictures/$(2).boxes doc/images/$(2).png $(3)

# IR maps of each level's sign-off run, with the hot spots in a text
# excerpt beside each picture
ir_map = python3 scripts/ir_map.py $(BUILD)/signoff/$(1)/ir/$(2).voltage.csv $(3) doc/images/$(1)_ir_$(4).png \
           --bin $(5) --scale $(6) > doc/images/$(1)_ir_$(4).txt

.PHONY: ir-maps ir-maps-top
ir-maps:
	$(call ir_map,tess_tile,VDD,0.7,vdd,2,4)
	$(call ir_map,tess_tile,VSS,0,vss,2,4)

ir-maps-top:
	$(call ir_map,tess,VDD,0.7,vdd,6,2)
	$(call ir_map,tess,VSS,0,vss,6,2)

.PHONY: pictures
pictures:
	mkdir -p $(BUILD)/pictures doc/images
	$(call picture,$(TILE_DB)/7_place.odb,tess_tile_placed,360)
	$(call picture,$(TOP_DB)/7_place.odb,tess_placed,720)
	$(PYTHON_EXE) scripts/gds_picture.py $(TILE_FINAL)/tess_tile.gds tess_tile doc/images/tess_tile_routed.png 360
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_FINAL)/tess.gds tess doc/images/tess_routed.png 960 M7
