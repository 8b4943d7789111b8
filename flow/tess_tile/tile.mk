# ============================================================================
# tile.mk
# Tile flow from synthesis through placement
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
export TILE_DIR COMMON_DIR TILE_DB TILE_REPORTS TILE_VIEWS TILE_RESULTS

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

$(TILE_VIEWS)/tess_tile.lef: $(TILE_DB)/7_place.odb $(call content,tile_views,$(TILE_DIR)/views.tcl $(TILE_FUNC_SDC))
	export TILE_VIEW_CORNER=SS; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/8_views_ss.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_CORNER=FF; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/8_views_ff.log; test $${PIPESTATUS[0]} -eq 0
	export TILE_VIEW_CORNER=TT; $(TILE_OPENROAD) $(TILE_DIR)/views.tcl 2>&1 | tee $(TILE_LOGS)/8_views_tt.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-global-place tile-stitch tile-place tile-views tile-check
tile-synth:        $(TILE_RESULTS)/1_synth.odb
tile-floorplan:    $(TILE_DB)/2_floorplan.odb
tile-scan:         $(TILE_DB)/3_scan_swap.odb
tile-grid:         $(TILE_DB)/4_grid.odb
tile-global-place: $(TILE_DB)/5_global_place.odb
tile-stitch:       $(TILE_DB)/6_scan_stitch.odb
tile-place:        $(TILE_DB)/7_place.odb
tile-views:        $(TILE_VIEWS)/tess_tile.lef

tile-check: $(TILE_DB)/7_place.odb
	$(TILE_OPENROAD) $(TILE_DIR)/check_floorplan.tcl 2>&1 | tee $(TILE_LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

