# ============================================================================
# model_check.mk
# Unit Liberty models against flat timing of the routed top
# ============================================================================

MODEL_SCRIPT       := $(abspath scripts/model_check.tcl)
MODEL_OUT          ?= $(abspath $(BUILD)/model_check)
MODEL_VIEWS        ?= $(TOP_HANDOFF)
MODEL_CORNERS      := SS TT FF
MODEL_TOLERANCE_PS ?= 10
MODEL_LOAD_FF      ?= 10

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The flat design is the flat timing's: sign-off's netlists and SPEF of
# both levels. One sta session for each corner, on one thread, each about
# 3 GB, so at most two run side by side. Arguments: corner, model, folder,
# then any further variables.
model_session = mkdir -p $(3) && \
  env MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_ROOT=$(CURDIR) MODEL_REPORT=$(3)/report.txt \
      MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_LOAD_FF=$(MODEL_LOAD_FF) \
      FLAT_LIBS="$(call flat_libs,$(1))" \
      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
      FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(1).spef \
      $(4) \
  sta -no_init -no_splash -exit -threads 1 $(MODEL_SCRIPT) > $(3)/session.log 2>&1; \
  echo $$? > $(3)/status

model_lower = $(shell echo $(1) | tr A-Z a-z)
model_run   = $(call model_session,$(1),$(MODEL_VIEWS)/tess_$(call model_lower,$(1)).lib,$(MODEL_OUT)/runs/$(1))

# One line a session from its report's SUMMARY and RESULT, or its ERROR
model_table = for folder in $(1)/*/; do \
    awk -v run=$$(basename $$folder) -v status=$$(cat $$folder/status 2>/dev/null || echo none) ' \
      /^SUMMARY/ { summary = $$0; sub(/^SUMMARY /, "", summary) } \
      /^RESULT:/ { result = $$2 } \
      /^ERROR:/  { sub(/^ERROR: /, ""); error = $$0 } \
      END { \
        if (summary != "") printf "%-10s %s  %s (exit %s)\n", run, summary, result, status; \
        else printf "%-10s %s (exit %s): %s\n", run, (result == "" ? "no result" : result), status, error; \
      }' $$folder/report.txt 2>/dev/null || printf "%-10s no report (exit %s)\n" $$(basename $$folder) $$(cat $$folder/status 2>/dev/null || echo none); \
  done

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

.PHONY: model-check model-check-bad
model-check:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(foreach corner,$(MODEL_CORNERS),$(MODEL_VIEWS)/tess_$(call model_lower,$(corner)).lib); do \
	  test -f $$file || { echo "model-check needs the unit's models and both levels' sign-off netlists; missing $$file"; exit 1; }; \
	done
	rm -rf $(MODEL_OUT)/runs && mkdir -p $(MODEL_OUT)/runs
	@( $(call model_run,SS) ; $(call model_run,TT) ) & ( $(call model_run,FF) ) & wait
	@{ echo "Model check, tolerance $(MODEL_TOLERANCE_PS) ps"; $(call model_table,$(MODEL_OUT)/runs); } | tee $(MODEL_OUT)/summary.txt
	@! grep -v -x 0 $(MODEL_OUT)/runs/*/status > /dev/null

# ----------------------------------------------------------------------------
# Deliberate failures
# ----------------------------------------------------------------------------

# A copy of the SS model with rec_valid's clock-to-output 50 ps later, and
# a model that does not exist. Each passes only when the check exits
# non-zero with the expected line in its report.
MODEL_BAD := $(MODEL_OUT)/bad
model_bad_check = status=$$(cat $(MODEL_BAD)/$(1)/status); \
  if [ "$$status" != 0 ] && grep -q -E '$(2)' $(MODEL_BAD)/$(1)/report.txt; then \
    printf "%-14s caught (exit %s): %s\n" $(1) $$status "$$(grep -m1 -E '$(2)' $(MODEL_BAD)/$(1)/report.txt)"; \
  else \
    printf "%-14s MISSED (exit %s), expected /%s/\n" $(1) $$status '$(2)'; failed=1; \
  fi

model-check-bad:
	rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)
	perl -0777 -pe 's/(pin\("rec_valid"\).*?cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)/$$1 . join(",", map { sprintf "%.5f", $$_ + 50 } split(m{,}, $$2))/se' \
	  $(MODEL_VIEWS)/tess_ss.lib > $(MODEL_BAD)/shifted_arc.lib
	@! cmp -s $(MODEL_VIEWS)/tess_ss.lib $(MODEL_BAD)/shifted_arc.lib || { echo "rec_valid's cell_rise was not found in $(MODEL_VIEWS)/tess_ss.lib"; exit 1; }
	@( $(call model_session,SS,$(MODEL_BAD)/shifted_arc.lib,$(MODEL_BAD)/shifted_arc,MODEL_PORTS=rec_*) ) & \
	 ( $(call model_session,SS,$(MODEL_BAD)/no_such_model.lib,$(MODEL_BAD)/missing_model) ) & \
	 wait
	@failed=0; \
	$(call model_bad_check,shifted_arc,^FAIL: rec_valid output to clk: .* beyond the tolerance); \
	$(call model_bad_check,missing_model,^ERROR: can.t read .*no_such_model); \
	exit $$failed
