# ============================================================================
# flat.mk
# Flat timing of the top with every tile copy
# ============================================================================

FLAT_SCRIPT  := $(abspath scripts/flat_timing.tcl)
FLAT_OUT     ?= $(abspath $(BUILD)/flat)
FLAT_DEV     ?= $(abspath $(BUILD)/flat_dev)
FLAT_SIGNOFF ?= $(abspath $(BUILD)/signoff)
FLAT_CORNERS := SS FF
FLAT_MODES   := func shift

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Sign-off's netlists and parasitics of both levels
FLAT_TOP_NETLIST     ?= $(FLAT_SIGNOFF)/tess/layout/final.v
FLAT_TILE_NETLIST    ?= $(FLAT_SIGNOFF)/tess_tile/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_SIGNOFF)/tess/parasitics
FLAT_TILE_PARASITICS ?= $(FLAT_SIGNOFF)/tess_tile/parasitics

# Netlists written from the placed databases, timed without parasitics
FLAT_PLACED_TOP  ?= $(FLAT_DEV)/tess.v
FLAT_PLACED_TILE ?= $(FLAT_DEV)/tess_tile.v

FLAT_SKEW_LIMIT_NS      ?= 0.100
FLAT_INSERTION_LIMIT_NS ?= 0.595

flat_libs = $(call tile_libs,$(1)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each corner and mode, on one thread, so that four run
# side by side. Arguments: corner, mode, folder, netlists and parasitics,
# then any further variables.
flat_session = mkdir -p $(3) && \
  env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_ROOT=$(CURDIR) FLAT_REPORT=$(3)/report.txt \
      FLAT_LIBS="$(call flat_libs,$(1))" \
      FLAT_SKEW_LIMIT_NS=$(FLAT_SKEW_LIMIT_NS) FLAT_INSERTION_LIMIT_NS=$(FLAT_INSERTION_LIMIT_NS) \
      $(4) $(5) \
  sta -no_init -no_splash -exit -threads 1 $(FLAT_SCRIPT) > $(3)/session.log 2>&1; \
  echo $$? > $(3)/status

signoff_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
                 FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(1).spef \
                 FLAT_REQUIRE_PARASITICS=1
placed_inputs  = FLAT_TOP_NETLIST=$(FLAT_PLACED_TOP) FLAT_TILE_NETLIST=$(FLAT_PLACED_TILE)

# Every corner and mode into folder $(1), with inputs $(2)
flat_all = rm -rf $(1) && mkdir -p $(1) || exit 1; \
  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
    ( $(call flat_session,$(corner),$(mode),$(1)/$(mode)_$(corner),$(call $(2),$(corner))) ) & )) \
  wait

# The table reads each report's SUMMARY and RESULT lines, or its ERROR.
flat_table = for folder in $(1)/*/; do \
    awk -v run=$$(basename $$folder) -v status=$$(cat $$folder/status 2>/dev/null || echo none) ' \
      /^SUMMARY/ { for (i = 2; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } } \
      /^RESULT:/ { result = $$2 } \
      /^ERROR:/  { sub(/^ERROR: /, ""); error = $$0 } \
      END { \
        if ("setup_wns_ns" in value) \
          printf "%-12s %10s %12s %10s %12s %10s %8s %-10s %s\n", run, value["setup_wns_ns"], value["setup_tns_ns"], \
            value["hold_wns_ns"], value["hold_tns_ns"], value["insertion_ns"], value["skew_ns"], value["parasitics"], result " (exit " status ")"; \
        else \
          printf "%-12s %s (exit %s): %s\n", run, (result == "" ? "no result" : result), status, error; \
      }' $$folder/report.txt 2>/dev/null || printf "%-12s no report (exit %s)\n" $$(basename $$folder) $$(cat $$folder/status 2>/dev/null || echo none); \
  done

flat_header = printf "%-12s %10s %12s %10s %12s %10s %8s %-10s %s\n" Run "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Insertion Skew Parasitics Result

define flat_summary
	@{ echo "Flat timing, $(2) (ns; limits: insertion $(FLAT_INSERTION_LIMIT_NS), skew $(FLAT_SKEW_LIMIT_NS))"; \
	   $(flat_header); $(call flat_table,$(1)); } | tee $(1)/summary.txt
	@! grep -v -x 0 $(1)/*/status > /dev/null
endef

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

FLAT_SIGNOFF_FILES := $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
                      $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_PARASITICS)/$(corner).spef $(FLAT_TILE_PARASITICS)/$(corner).spef)

.PHONY: flat-timing flat-timing-placed flat-netlists-placed flat-timing-bad
flat-timing:
	@missing=""; for file in $(FLAT_SIGNOFF_FILES); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "flat-timing needs both levels' sign-off netlists and parasitics; missing:$$missing"; exit 1; \
	fi
	@$(call flat_all,$(FLAT_OUT)/signoff,signoff_inputs)
	$(call flat_summary,$(FLAT_OUT)/signoff,sign-off netlists and parasitics)

# ----------------------------------------------------------------------------
# Placed netlists, without parasitics
# ----------------------------------------------------------------------------

# The placed databases are read where the level flows left them; nothing
# here asks make to rebuild them.
flat_write_netlist = openroad -no_init -no_splash -exit -threads 1 \
  <(printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)) > $(2).log 2>&1

flat-netlists-placed:
	mkdir -p $(FLAT_DEV)
	@test -f $(TILE_DB)/7_place.odb || { echo "no placed tile database at $(TILE_DB)/7_place.odb"; exit 1; }
	$(call flat_write_netlist,$(TILE_DB)/7_place.odb,$(FLAT_DEV)/tess_tile.v)
	@test -f $(TOP_DB)/7_place.odb || { echo "no placed top database at $(TOP_DB)/7_place.odb: name a stand-in by FLAT_PLACED_TOP"; exit 1; }
	$(call flat_write_netlist,$(TOP_DB)/7_place.odb,$(FLAT_DEV)/tess.v)

flat-timing-placed:
	@for file in $(FLAT_PLACED_TOP) $(FLAT_PLACED_TILE); do test -f $$file || { echo "missing $$file (make flat-netlists-placed)"; exit 1; }; done
	@$(call flat_all,$(FLAT_OUT)/placed,placed_inputs)
	$(call flat_summary,$(FLAT_OUT)/placed,placed netlists without parasitics)

# ----------------------------------------------------------------------------
# Deliberate failures
# ----------------------------------------------------------------------------

# Each case runs the script at SS in mode func on a broken copy of the
# inputs, and passes only when the script exits non-zero with the expected
# line in its report. FLAT_BAD_INPUTS=placed_inputs runs the cases on the
# placed netlists, where the two SPEF cases have no parasitics to edit and
# are listed as not run.
FLAT_BAD_INPUTS ?= signoff_inputs
FLAT_BAD_TILE   ?= g_tile[3].u_tile
FLAT_BAD        := $(FLAT_OUT)/bad

# The heavy net is the core reset synchronizer's first stage. It keeps its
# RTL name through the flow and has one load, so the setup miss that its
# ground capacitance times FLAT_BAD_CAP_SCALE causes ends at a known pin.
FLAT_BAD_NET       ?= u_core_reset.sync_ff[0]
FLAT_BAD_ENDPOINT  ?= u_core_reset.sync_ff[1]$$_DFF_PN0_/D
FLAT_BAD_CAP_SCALE ?= 5000
flat_bad_top     = $(word 2,$(subst =, ,$(filter FLAT_TOP_NETLIST=%,$(call $(FLAT_BAD_INPUTS),SS))))
flat_bad_spef    = $(word 2,$(subst =, ,$(filter FLAT_TOP_SPEF=%,$(call $(FLAT_BAD_INPUTS),SS))))

flat_bad_case = $(call flat_session,SS,func,$(FLAT_BAD)/$(1),$(call $(FLAT_BAD_INPUTS),SS),$(2))
flat_regex    = $(subst $$,\$$,$(subst .,\.,$(subst [,\[,$(subst ],\],$(1)))))
flat_bad_check = status=$$(cat $(FLAT_BAD)/$(1)/status); \
  if [ "$$status" != 0 ] && grep -q -E '$(2)' $(FLAT_BAD)/$(1)/report.txt; then \
    printf "%-20s caught (exit %s): %s\n" $(1) $$status "$$(grep -m1 -E '$(2)' $(FLAT_BAD)/$(1)/report.txt)"; \
  else \
    printf "%-20s MISSED (exit %s), expected /%s/\n" $(1) $$status '$(2)'; failed=1; \
  fi

flat-timing-bad:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@test -f $(flat_bad_top) || { echo "missing $(flat_bad_top)"; exit 1; }
	BAD_TILE='\$(FLAT_BAD_TILE)' perl -0777 -pe \
	  's/(\Q$$ENV{BAD_TILE}\E\s*\((?:(?!\);).)*?\.clk\()[^()]*(\))/$$1$$2/s' \
	  $(flat_bad_top) > $(FLAT_BAD)/top_open_clock.v
	@! cmp -s $(flat_bad_top) $(FLAT_BAD)/top_open_clock.v || { echo "the clock pin of $(FLAT_BAD_TILE) was not found in $(flat_bad_top)"; exit 1; }
	@( $(call flat_bad_case,missing_file,FLAT_TILE_NETLIST=$(FLAT_BAD)/no_such_netlist.v) ) & \
	 ( $(call flat_bad_case,unlinked_tile,FLAT_TILE_NETLIST=$(flat_bad_top)) ) & \
	 ( $(call flat_bad_case,open_tile_clock,FLAT_TOP_NETLIST=$(FLAT_BAD)/top_open_clock.v) ) & \
	 ( $(call flat_bad_case,tight_skew,FLAT_SKEW_LIMIT_NS=0.001) ) & \
	 wait
	@if [ -n "$(flat_bad_spef)" ]; then \
	  BAD_NET='$(FLAT_BAD_NET)' BAD_SCALE=$(FLAT_BAD_CAP_SCALE) perl -n \
	    -e 'BEGIN { ($$name = $$ENV{BAD_NET}) =~ s/([.\[\]\$$])/\\$$1/g }' \
	    -e '$$index = $$1 if !defined $$index && /^\*(\d+) \Q$$name\E$$/;' \
	    -e '$$inside = 1 if defined $$index && /^\*D_NET \*$$index /;' \
	    -e '$$section = $$1 if $$inside && /^\*(\w+)/;' \
	    -e 'if ($$inside && $$section eq "CAP" && /^(\d+) (\S+) (\S+)$$/) { $$_ = sprintf "%s %s %g\n", $$1, $$2, $$3 * $$ENV{BAD_SCALE}; $$scaled++ }' \
	    -e '$$inside = 0 if /^\*END/;' \
	    -e 'print;' \
	    -e 'END { exit($$scaled ? 0 : 1) }' \
	    $(flat_bad_spef) > $(FLAT_BAD)/top_heavy_net.spef || { echo "no ground capacitance of $(FLAT_BAD_NET) in $(flat_bad_spef)"; exit 1; }; \
	  ( $(call flat_bad_case,wrong_tile_spef,FLAT_TILE_SPEF=$(flat_bad_spef)) ) & \
	  ( $(call flat_bad_case,heavy_net,FLAT_TOP_SPEF=$(FLAT_BAD)/top_heavy_net.spef) ) & \
	  wait; \
	fi
	@failed=0; \
	$(call flat_bad_check,missing_file,^ERROR: can.t read .*no_such_netlist); \
	$(call flat_bad_check,unlinked_tile,^ERROR: .* instances have no timing view or netlist); \
	$(call flat_bad_check,open_tile_clock,^FAIL: clock: [0-9]+ clock pins of $(subst .,\.,$(subst [,\[,$(subst ],\],$(FLAT_BAD_TILE)))) are reached by no clock); \
	$(call flat_bad_check,tight_skew,^FAIL: skew .* over the limit of 0\.0010 ns); \
	if [ -n "$(flat_bad_spef)" ]; then \
	  $(call flat_bad_check,wrong_tile_spef,^ERROR: SPEF .* names not found); \
	  $(call flat_bad_check,heavy_net,^FAIL: setup: worst slack -[0-9.]+ ns at $(call flat_regex,$(FLAT_BAD_ENDPOINT)) from ); \
	else \
	  printf "%-20s not run: these inputs have no parasitics\n" wrong_tile_spef heavy_net; \
	fi; \
	exit $$failed
