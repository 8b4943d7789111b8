# ============================================================================
# attribute.mk
# Unit attribution and hot squares of a top database
# ============================================================================

# TOP_ATTR_DB names the database, TOP_ATTR_UNITS an own unit list, and
# TOP_ATTR_MARKERS the detailed route's marker report that ranks the squares.
TOP_ATTR_DB      ?= $(TOP_DB)/7_place.odb
TOP_ATTR_OUT     ?= $(TOP_REPORTS)
TOP_ATTR_UNITS   ?=
TOP_ATTR_MARKERS ?= $(TOP_REPORTS)/route_drc.rpt
TOP_ATTR_STAGE   := $(basename $(notdir $(TOP_ATTR_DB)))

# Both targets read a database that exists and never rebuild it, since
# the stage rules would redo the top from whatever changed in the sources.
# The log stays beside the tables, so a trial folder keeps its own.
.PHONY: top-attribute top-hot-squares
top-attribute:
	mkdir -p $(TOP_ATTR_OUT)
	export TOP_ATTR_DB=$(abspath $(TOP_ATTR_DB)) TOP_ATTR_OUT=$(abspath $(TOP_ATTR_OUT)) \
	  TOP_ATTR_UNITS=$(if $(TOP_ATTR_UNITS),$(abspath $(TOP_ATTR_UNITS))); \
	  $(TOP_OPENROAD) $(TOP_DIR)/attribute.tcl 2>&1 | tee $(TOP_ATTR_OUT)/attribute_$(TOP_ATTR_STAGE).log; \
	  test $${PIPESTATUS[0]} -eq 0

top-hot-squares: top-attribute
	python3 $(abspath scripts/hot_squares.py) $(TOP_ATTR_OUT)/attribute_$(TOP_ATTR_STAGE) \
	  $(if $(TOP_ATTR_MARKERS),--markers $(TOP_ATTR_MARKERS)) \
	  --out $(TOP_ATTR_OUT)/hot_squares_$(TOP_ATTR_STAGE).rpt
