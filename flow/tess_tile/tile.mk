# ============================================================================
# tile.mk
# Tile flow from synthesis to GDS and views
# ============================================================================

TILE_DIR     := $(abspath flow/tess_tile)
COMMON_DIR   := $(abspath flow/common)
TILE_WORK    ?= $(abspath $(BUILD)/tess_tile)
TILE_RTL     ?= $(abspath rtl/tess_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/tess_tile.sv)
TILE_RESULTS := $(TILE_WORK)/results/asap7/tess_tile/base
TILE_DB      := $(TILE_WORK)/db
TILE_LOGS    := $(TILE_WORK)/logs
TILE_REPORTS := $(TILE_WORK)/reports
TILE_VIEWS   := $(TILE_WORK)/views
TILE_FINAL   := $(TILE_WORK)/final

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
TILE_VTS     := L R SL

tile_libs = $(foreach vt,$(TILE_VTS), \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export TILE_SLOW_LIBS := $(call tile_libs,SS)
export TILE_FAST_LIBS := $(call tile_libs,FF)
export TILE_TYPICAL_LIBS := $(call tile_libs,TT)
export TILE_RC_TCL    := $(ASAP7_DIR)/setRC.tcl
export TILE_FUNC_SDC  := $(abspath constraints/tess_tile_func.sdc)
export TILE_SHIFT_SDC := $(abspath constraints/tess_tile_shift.sdc)
export TILE_TOP_LAYER := M6
export TILE_DIR COMMON_DIR TILE_DB TILE_REPORTS TILE_VIEWS TILE_RESULTS TILE_FINAL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DONT_USE_CELLS goes on the command line because the platform overwrites
# it. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS     := $(MAKE) -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(TILE_DIR)/config.mk \
                   WORK_HOME=$(TILE_WORK) \
                   TILE_RTL="$(TILE_RTL)" \
                   DONT_USE_CELLS="$(TILE_DONT_USE)" \
                   NUM_CORES=$(THREADS)

$(TILE_RESULTS)/1_synth.odb: $(call content,tile_synth,$(TILE_RTL) $(TILE_DIR)/config.mk $(TILE_FUNC_SDC))
	$(TILE_ORFS) synth
	touch $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

TILE_OPENROAD = mkdir -p $(TILE_DB) $(TILE_LOGS) $(TILE_REPORTS) && \
                openroad -no_init -no_splash -exit -threads $(THREADS)

$(TILE_DB)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call content,tile_floorplan,$(TILE_DIR)/floorplan.tcl $(TILE_DIR)/open.tcl $(TILE_FUNC_SDC))
	$(TILE_OPENROAD) $(TILE_DIR)/floorplan.tcl 2>&1 | tee $(TILE_LOGS)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/3_scan_swap.odb: $(TILE_DB)/2_floorplan.odb $(call content,tile_scan_swap,$(TILE_DIR)/scan_swap.tcl $(COMMON_DIR)/scan_swap.tcl)
	$(TILE_OPENROAD) $(TILE_DIR)/scan_swap.tcl 2>&1 | tee $(TILE_LOGS)/3_scan_swap.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/4_grid.odb: $(TILE_DB)/3_scan_swap.odb $(call content,tile_grid,$(TILE_DIR)/grid.tcl)
	$(TILE_OPENROAD) $(TILE_DIR)/grid.tcl 2>&1 | tee $(TILE_LOGS)/4_grid.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/5_global_place.odb: $(TILE_DB)/4_grid.odb $(call content,tile_global_place,$(TILE_DIR)/global_place.tcl)
	$(TILE_OPENROAD) $(TILE_DIR)/global_place.tcl 2>&1 | tee $(TILE_LOGS)/5_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/6_scan_stitch.odb: $(TILE_DB)/5_global_place.odb $(call content,tile_scan_stitch,$(TILE_DIR)/scan_stitch.tcl $(COMMON_DIR)/scan_stitch.tcl $(COMMON_DIR)/fanout_tree.tcl)
	$(TILE_OPENROAD) $(TILE_DIR)/scan_stitch.tcl 2>&1 | tee $(TILE_LOGS)/6_scan_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/7_place.odb: $(TILE_DB)/6_scan_stitch.odb $(call content,tile_place,$(TILE_DIR)/detail_place.tcl $(TILE_DIR)/cell_count.tcl $(TILE_SHIFT_SDC))
	$(TILE_OPENROAD) $(TILE_DIR)/detail_place.tcl 2>&1 | tee $(TILE_LOGS)/7_place.log; test $${PIPESTATUS[0]} -eq 0
	TILE_COUNT_DB=$(TILE_RESULTS)/1_synth.odb TILE_COUNT_REPORT=$(TILE_REPORTS)/cells_synth.rpt \
	  openroad -no_init -no_splash -exit $(TILE_DIR)/cell_count.tcl
	TILE_COUNT_DB=$@ TILE_COUNT_REPORT=$(TILE_REPORTS)/cells_placed.rpt \
	  openroad -no_init -no_splash -exit $(TILE_DIR)/cell_count.tcl

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

TILE_CORNERS := $(TILE_DIR)/open.tcl $(TILE_DIR)/corners.tcl $(TILE_FUNC_SDC)

$(TILE_DB)/8_cts.odb: $(TILE_DB)/7_place.odb $(call content,tile_cts,$(TILE_DIR)/cts.tcl $(TILE_CORNERS))
	$(TILE_OPENROAD) $(TILE_DIR)/cts.tcl 2>&1 | tee $(TILE_LOGS)/8_cts.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/9_global_route.odb: $(TILE_DB)/8_cts.odb $(call content,tile_global_route,$(TILE_DIR)/global_route.tcl $(TILE_CORNERS))
	$(TILE_OPENROAD) $(TILE_DIR)/global_route.tcl 2>&1 | tee $(TILE_LOGS)/9_global_route.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/10_detail_route.odb: $(TILE_DB)/9_global_route.odb $(call content,tile_detail_route,$(TILE_DIR)/detail_route.tcl $(TILE_CORNERS))
	$(TILE_OPENROAD) $(TILE_DIR)/detail_route.tcl 2>&1 | tee $(TILE_LOGS)/10_detail_route.log; test $${PIPESTATUS[0]} -eq 0

$(TILE_DB)/11_fill.odb: $(TILE_DB)/10_detail_route.odb $(call content,tile_fill,$(TILE_DIR)/fill.tcl $(TILE_DIR)/open.tcl)
	$(TILE_OPENROAD) $(TILE_DIR)/fill.tcl 2>&1 | tee $(TILE_LOGS)/11_fill.log; test $${PIPESTATUS[0]} -eq 0

# The GDS is streamed from the DEF with the platform's layer map, each cell
# kept as an instance of the kit's layout. KLayout finds the LEFs relative
# to the DEF's folder, so its technology file is written there.
TILE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(TILE_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS  := $(foreach vt,$(TILE_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define tile_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(TILE_FINAL)/tess_tile.lyt \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE_FINAL)
	klayout -zz -rd design_name=tess_tile -rd in_def=$(TILE_FINAL)/tess_tile.def \
	  -rd in_files="$(TILE_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TILE_FINAL)/tess_tile.lyt -rd out_file=$(TILE_FINAL)/tess_tile.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_LOGS)/$(1); test $${PIPESTATUS[0]} -eq 0
endef

$(TILE_DB)/12_final.odb: $(TILE_DB)/11_fill.odb $(call content,tile_final,$(TILE_DIR)/final.tcl $(TILE_CORNERS))
	$(TILE_OPENROAD) $(TILE_DIR)/final.tcl 2>&1 | tee $(TILE_LOGS)/12_final.log; test $${PIPESTATUS[0]} -eq 0
	$(call tile_stream,12_stream.log)

# The ECO rewrites the final database, DEF and GDS in place, whether or
# not it finds anything to repair.
$(TILE_DB)/13_eco.odb: $(TILE_DB)/12_final.odb $(call content,tile_eco,$(TILE_DIR)/eco.tcl $(TILE_CORNERS))
	$(TILE_OPENROAD) $(TILE_DIR)/eco.tcl 2>&1 | tee $(TILE_LOGS)/13_eco.log; test $${PIPESTATUS[0]} -eq 0
	$(call tile_stream,13_stream.log)

# ----------------------------------------------------------------------------
# Hand-off views of the routed tile
# ----------------------------------------------------------------------------

# The flow extracts a single RC corner, as the kit ships one set of
# extraction rules, so one SPEF stands beside the SS, TT and FF models.
# The SS session writes the abstract, the rule's target, and so runs last.
$(TILE_VIEWS)/tess_tile.lef: $(TILE_DB)/13_eco.odb $(call content,tile_views,$(TILE_DIR)/views.tcl $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC))
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_FINAL)/tess_tile.gds $(TILE_FINAL)/tess_tile.v $(TILE_FINAL)/tess_tile.spef $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_VIEWS)/
	export TILE_VIEW_CORNER=FF; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/14_views_ff.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_CORNER=TT; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/14_views_tt.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_CORNER=SS; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/14_views_ss.log; test $${PIPESTATUS[0]} -eq 0

# Text views under 2 MB each are committed under views/, where sign-off's
# rebuilt check compares them with the ones just built. The netlist
# (6 MB), the SPEF and the GDS stay in build/.
VIEWS_COMMITTED := $(abspath views)
TILE_COMMITTED  := tess_tile.lef $(foreach corner,ss tt ff,tess_tile_$(corner).lib) tess_tile_func.sdc tess_tile_shift.sdc

.PHONY: tile-views-commit
tile-views-commit:
	mkdir -p $(VIEWS_COMMITTED)/tess_tile
	cp $(addprefix $(TILE_VIEWS)/,$(TILE_COMMITTED)) $(VIEWS_COMMITTED)/tess_tile/

# Views of the placed tile, for the top's early checks in CI
TILE_VIEWS_PLACED := $(TILE_WORK)/views_placed

$(TILE_VIEWS_PLACED)/tess_tile.lef: $(TILE_DB)/7_place.odb $(call content,tile_views_placed,$(TILE_DIR)/views.tcl $(TILE_FUNC_SDC))
	export TILE_VIEW_PLACED=1 TILE_VIEWS=$(TILE_VIEWS_PLACED) TILE_VIEW_CORNER=SS; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/views_placed_ss.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_PLACED=1 TILE_VIEWS=$(TILE_VIEWS_PLACED) TILE_VIEW_CORNER=FF; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/views_placed_ff.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_PLACED=1 TILE_VIEWS=$(TILE_VIEWS_PLACED) TILE_VIEW_CORNER=TT; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/views_placed_tt.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: tile-views-placed
tile-views-placed: $(TILE_VIEWS_PLACED)/tess_tile.lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-global-place tile-stitch tile-place
.PHONY: tile-cts tile-global-route tile-detail-route tile-fill tile-final tile-eco tile-views tile-check
tile-synth:        $(TILE_RESULTS)/1_synth.odb
tile-floorplan:    $(TILE_DB)/2_floorplan.odb
tile-scan:         $(TILE_DB)/3_scan_swap.odb
tile-grid:         $(TILE_DB)/4_grid.odb
tile-global-place: $(TILE_DB)/5_global_place.odb
tile-stitch:       $(TILE_DB)/6_scan_stitch.odb
tile-place:        $(TILE_DB)/7_place.odb
tile-cts:          $(TILE_DB)/8_cts.odb
tile-global-route: $(TILE_DB)/9_global_route.odb
tile-detail-route: $(TILE_DB)/10_detail_route.odb
tile-fill:         $(TILE_DB)/11_fill.odb
tile-final:        $(TILE_DB)/12_final.odb
tile-eco:          $(TILE_DB)/13_eco.odb
tile-views:        $(TILE_VIEWS)/tess_tile.lef

tile-check: $(TILE_DB)/7_place.odb
	$(TILE_OPENROAD) $(TILE_DIR)/check_floorplan.tcl 2>&1 | tee $(TILE_LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

