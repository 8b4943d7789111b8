# ============================================================================
# ir_hierarchy.mk
# IR drop of both levels at 1.25 times power-virus power
# ============================================================================

# The run reads sign-off's IR results and the routed databases without
# rebuilding them, so none of them is a prerequisite.
HIERARCHY_WORK     ?= $(abspath $(BUILD)/ir_hierarchy)
HIERARCHY_TILE     ?= $(BUILD)/signoff/tess_tile
HIERARCHY_TOP      ?= $(BUILD)/signoff/tess
HIERARCHY_TILE_DB  ?= $(TILE_FINAL)/tess_tile.odb
HIERARCHY_TOP_DB   ?= $(TOP_FINAL)/tess.odb
HIERARCHY_ABSTRACT ?= $(TILE_VIEWS)/tess_tile.lef
HIERARCHY_LIMITS   ?= signoff/tess.limits.toml

# ----------------------------------------------------------------------------
# Instance boxes
# ----------------------------------------------------------------------------

# $(1) database, $(2) report
cells_report = test $(2) -nt $(1) || { \
  IR_CELLS_DB=$(1) IR_CELLS_OUT=$(2).tmp openroad -no_init -no_splash -exit -threads 1 \
    scripts/ir_cells.tcl > $(basename $(2)).log 2>&1 && mv $(2).tmp $(2); }

.PHONY: ir-hierarchy-cells
ir-hierarchy-cells:
	mkdir -p $(HIERARCHY_WORK)
	$(call cells_report,$(HIERARCHY_TILE_DB),$(HIERARCHY_WORK)/tile_cells.tsv)
	$(call cells_report,$(HIERARCHY_TOP_DB),$(HIERARCHY_WORK)/top_cells.tsv)

# ----------------------------------------------------------------------------
# Sum and maps
# ----------------------------------------------------------------------------

# $(1) tile folder, $(2) top folder, $(3) output folder
hierarchy = python3 scripts/ir_hierarchy.py --tile $(1) --top $(2) \
  --tile-cells $(HIERARCHY_WORK)/tile_cells.tsv --top-cells $(HIERARCHY_WORK)/top_cells.tsv \
  --abstract $(HIERARCHY_ABSTRACT) --limits $(HIERARCHY_LIMITS) --out $(3)

# $(1) sign-off folder, $(2) net, $(3) nominal, $(4) picture, $(5) bin, $(6) scale, $(7) level
hierarchy_map = python3 scripts/ir_map.py $(1)/ir/$(2).voltage.csv $(3) doc/images/ir_$(4).png \
  --bin $(5) --scale $(6) --factor $$(awk '$$1 == "$(7)" { print $$2 }' $(HIERARCHY_WORK)/factors.txt) \
  > doc/images/ir_$(4).txt

# The sum exits 1 over the limit and 2 on a bad input. A run over the limit
# still draws its maps, and its verdict is taken last.
.PHONY: ir-hierarchy
ir-hierarchy: ir-hierarchy-cells
	$(call hierarchy,$(HIERARCHY_TILE),$(HIERARCHY_TOP),$(HIERARCHY_WORK)) | tee $(HIERARCHY_WORK)/ir_hierarchy.log; \
	  test $${PIPESTATUS[0]} -le 1
	$(call hierarchy_map,$(HIERARCHY_TILE),VDD,0.7,tile_vdd,2,4,tile)
	$(call hierarchy_map,$(HIERARCHY_TILE),VSS,0,tile_vss,2,4,tile)
	$(call hierarchy_map,$(HIERARCHY_TOP),VDD,0.7,top_vdd,6,2,top)
	$(call hierarchy_map,$(HIERARCHY_TOP),VSS,0,top_vss,6,2,top)
	grep -q "^PASS" $(HIERARCHY_WORK)/ir_hierarchy.txt

# ----------------------------------------------------------------------------
# Deliberate failures
# ----------------------------------------------------------------------------

# Each case runs on links to the sign-off files with one file replaced: the
# tile's VDD map cut inside a row and after a whole row, the top's VSS map
# missing, and a 20 mV drop planted in the tile's VDD map and log.
HIERARCHY_BAD := $(HIERARCHY_WORK)/bad

# $(1) case folder, $(2) sign-off folder
bad_links = rm -rf $(1) && mkdir -p $(1)/ir && ln -s $(abspath $(2))/report.json $(1)/ && \
  ln -s $(abspath $(2))/ir/* $(1)/ir/

# $(1) case, $(2) tile folder, $(3) top folder, $(4) exit status
bad_run = status=0; $(call hierarchy,$(2),$(3),$(HIERARCHY_BAD)/$(1)) > $(HIERARCHY_BAD)/$(1).log 2>&1 || status=$$?; \
  test $$status -eq $(4)

.PHONY: ir-hierarchy-bad
ir-hierarchy-bad: ir-hierarchy-cells
	$(call bad_links,$(HIERARCHY_BAD)/cut/tess_tile,$(HIERARCHY_TILE))
	rm $(HIERARCHY_BAD)/cut/tess_tile/ir/VDD.voltage.csv
	head -c 1000000 $(HIERARCHY_TILE)/ir/VDD.voltage.csv > $(HIERARCHY_BAD)/cut/tess_tile/ir/VDD.voltage.csv
	$(call bad_run,cut,$(HIERARCHY_BAD)/cut/tess_tile,$(HIERARCHY_TOP),2)
	grep -q "VDD.voltage.csv:[0-9]*: unparsed row" $(HIERARCHY_BAD)/cut.log

	$(call bad_links,$(HIERARCHY_BAD)/short/tess_tile,$(HIERARCHY_TILE))
	rm $(HIERARCHY_BAD)/short/tess_tile/ir/VDD.voltage.csv
	head -n 50000 $(HIERARCHY_TILE)/ir/VDD.voltage.csv > $(HIERARCHY_BAD)/short/tess_tile/ir/VDD.voltage.csv
	$(call bad_run,short,$(HIERARCHY_BAD)/short/tess_tile,$(HIERARCHY_TOP),2)
	grep -q "VDD.voltage.csv: 49999 rows for the [0-9]* instances" $(HIERARCHY_BAD)/short.log

	$(call bad_links,$(HIERARCHY_BAD)/missing/tess,$(HIERARCHY_TOP))
	rm $(HIERARCHY_BAD)/missing/tess/ir/VSS.voltage.csv
	$(call bad_run,missing,$(HIERARCHY_TILE),$(HIERARCHY_BAD)/missing/tess,2)
	grep -q "VSS.voltage.csv: missing" $(HIERARCHY_BAD)/missing.log

	$(call bad_links,$(HIERARCHY_BAD)/over/tess_tile,$(HIERARCHY_TILE))
	rm $(HIERARCHY_BAD)/over/tess_tile/ir/VDD.voltage.csv $(HIERARCHY_BAD)/over/tess_tile/ir/VDD.log
	awk -F, -v OFS=, 'NR == 2 { $$6 = "0.680000" } 1' $(HIERARCHY_TILE)/ir/VDD.voltage.csv \
	  > $(HIERARCHY_BAD)/over/tess_tile/ir/VDD.voltage.csv
	sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 2.00e-02 V/' $(HIERARCHY_TILE)/ir/VDD.log \
	  > $(HIERARCHY_BAD)/over/tess_tile/ir/VDD.log
	$(call bad_run,over,$(HIERARCHY_BAD)/over/tess_tile,$(HIERARCHY_TOP),1)
	grep -q "^FAIL: a figure is over 3%" $(HIERARCHY_BAD)/over.log

	@echo "ir-hierarchy-bad: all four deliberate failures were reported"
