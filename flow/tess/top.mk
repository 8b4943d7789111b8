# ============================================================================
# top.mk
# Top flow from synthesis through placement
# ============================================================================

TOP_DIR      := $(abspath flow/tess)
TOP_COMMON   := $(abspath flow/common)
TOP_WORK     ?= $(abspath $(BUILD)/tess)
TOP_RTL      ?= $(abspath rtl/tess_pkg.sv $(filter-out rtl/tess_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_RESULTS  := $(TOP_WORK)/results/asap7/tess/base
TOP_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
TOP_DB       := $(TOP_WORK)/db
TOP_LOGS     := $(TOP_WORK)/logs
TOP_REPORTS  := $(TOP_WORK)/reports
TOP_FINAL    := $(TOP_WORK)/final
TOP_HANDOFF  := $(TOP_WORK)/views

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

TOP_ASAP7    := $(FLOW_HOME)/platforms/asap7
TOP_VTS      := L R SL
TOP_STOCK_TECH := $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef

# The tile's abstract marks its L with OVERLAP obstructions, a layer that the
# kit's technology LEF leaves commented out. A run-time copy enables it.
export TOP_TECH_LEF   := $(TOP_WORK)/platform/asap7_tech_overlap.lef
export TOP_CELL_LEFS  := $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TOP_BANK_LEF   := $(TOP_ASAP7)/lef/fakeregfile_128x64.lef
export TOP_BANK_LIB   := $(TOP_ASAP7)/lib/NLDM/fakeregfile_128x64.lib
# The views' folder may be given whole (TOP_TILE_VIEWS), for a top built on
# the placed tile's views.
TOP_TILE_VIEWS        ?= $(TILE_VIEWS)
export TOP_TILE_LEF   ?= $(TOP_TILE_VIEWS)/tess_tile.lef
# The tile's Liberty views have no transition limit on their inputs, so the
# flow reads run-time copies that give each input the cells' 320 ps
# (default_max_transition of the kit's libraries), and repair buffers the
# long nets into the tiles.
TOP_TILE_LIMITED      := $(foreach corner,ss ff tt,$(TOP_WORK)/platform/tess_tile_$(corner).lib)
export TOP_TILE_LIB   ?= $(TOP_WORK)/platform/tess_tile_ss.lib
export TOP_TILE_FAST_LIB ?= $(TOP_WORK)/platform/tess_tile_ff.lib
export TOP_TILE_TYPICAL_LIB ?= $(TOP_WORK)/platform/tess_tile_tt.lib
top_libs = $(foreach vt,$(TOP_VTS), \
             $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export TOP_SLOW_LIBS  := $(call top_libs,SS)
export TOP_FAST_LIBS  := $(call top_libs,FF)
export TOP_TYPICAL_LIBS := $(call top_libs,TT)
export TOP_RC_TCL     := $(TOP_ASAP7)/setRC.tcl
export TOP_TRACKS_TCL := $(TOP_ASAP7)/openRoad/make_tracks.tcl
export TOP_FUNC_SDC   := $(abspath constraints/tess_func.sdc)
export TOP_SHIFT_SDC  := $(abspath constraints/tess_shift.sdc)
export TOP_DIR TOP_COMMON TOP_DB TOP_REPORTS TOP_NETLIST TOP_FINAL TOP_HANDOFF THREADS

$(TOP_WORK)/platform/tess_tile_%.lib: $(TOP_TILE_VIEWS)/tess_tile_%.lib $(abspath scripts/liberty_input_limit.py)
	mkdir -p $(dir $@)
	python3 $(abspath scripts/liberty_input_limit.py) --limit 320 $< $@

# Every top stage reads the technology copy, and so finds the tile's
# limited views made before it.
$(TOP_TECH_LEF): $(TOP_STOCK_TECH) | $(TOP_TILE_LIMITED)
	mkdir -p $(dir $@)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' \
	    -e 's/^#END OVERLAP/END OVERLAP/' $< > $@.tmp
	grep -q '^  TYPE OVERLAP ;' $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DONT_USE_CELLS goes on the command line because the platform overwrites
# it. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS     := $(MAKE) -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_DIR)/config.mk \
                  WORK_HOME=$(TOP_WORK) \
                  TOP_RTL="$(TOP_RTL)" \
                  TOP_FUNC_SDC=$(TOP_FUNC_SDC) \
                  DONT_USE_CELLS="$(TOP_DONT_USE)" \
                  NUM_CORES=$(THREADS)

$(TOP_RESULTS)/1_2_yosys.v: $(call content,top_synth,$(TOP_RTL) $(TOP_DIR)/config.mk $(TOP_FUNC_SDC))
	$(TOP_ORFS) $@
	touch $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

TOP_OPENROAD = mkdir -p $(TOP_DB) $(TOP_LOGS) $(TOP_REPORTS) && \
               openroad -no_init -no_splash -exit -threads $(THREADS)
top_stage    = $(TOP_OPENROAD) $(TOP_DIR)/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(2).log; test $${PIPESTATUS[0]} -eq 0

# The tile's abstract and models come from the tile's own rules, so a
# changed tile redoes the top from its floorplan.
TOP_VIEWS := $(TOP_TECH_LEF) $(TOP_TILE_LEF) $(call content,top_load,$(TOP_DIR)/load.tcl)

# Make expands a rule's prerequisites where it reads the rule, so the count
# follows TOP_VIEWS: placed above it, on an empty build folder, it ran
# before the technology copy existed (ORD-0001).
$(TOP_REPORTS)/synth_cells.txt: $(TOP_NETLIST) $(TOP_VIEWS) $(call content,top_cells,$(TOP_DIR)/count_cells.tcl)
	$(call top_stage,count_cells,1_count_cells)

$(TOP_DB)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_VIEWS) $(call content,top_floorplan,$(TOP_DIR)/floorplan.tcl $(TOP_FUNC_SDC))
	$(call top_stage,floorplan,2_floorplan)

$(TOP_DB)/3_scan_swap.odb: $(TOP_DB)/2_floorplan.odb $(call content,top_scan_swap,$(TOP_DIR)/scan_swap.tcl $(TOP_COMMON)/scan_swap.tcl)
	$(call top_stage,scan_swap,3_scan_swap)

$(TOP_DB)/4_grid.odb: $(TOP_DB)/3_scan_swap.odb $(call content,top_grid,$(TOP_DIR)/grid.tcl)
	$(call top_stage,grid,4_grid)

$(TOP_DB)/5_global_place.odb: $(TOP_DB)/4_grid.odb $(call content,top_global_place,$(TOP_DIR)/global_place.tcl)
	$(call top_stage,global_place,5_global_place)

$(TOP_DB)/6_scan_stitch.odb: $(TOP_DB)/5_global_place.odb $(call content,top_scan_stitch,$(TOP_DIR)/scan_stitch.tcl $(TOP_DIR)/broadcast.tcl $(TOP_COMMON)/scan_stitch.tcl $(TOP_COMMON)/fanout_tree.tcl)
	$(call top_stage,scan_stitch,6_scan_stitch)

$(TOP_DB)/7_place.odb: $(TOP_DB)/6_scan_stitch.odb $(call content,top_place,$(TOP_DIR)/detail_place.tcl $(TOP_DIR)/repair.tcl)
	$(call top_stage,detail_place,7_place)

$(TOP_REPORTS)/timing_ss.rpt: $(TOP_DB)/7_place.odb $(call content,top_timing,$(TOP_DIR)/timing.tcl $(TOP_FUNC_SDC))
	$(call top_stage,timing,8_timing)

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

TOP_CORNERS := $(TOP_TILE_LEF) $(call content,top_corners,$(TOP_DIR)/load.tcl $(TOP_FUNC_SDC))

$(TOP_DB)/8_cts.odb: $(TOP_DB)/7_place.odb $(TOP_CORNERS) $(call content,top_cts,$(TOP_DIR)/cts.tcl $(TOP_DIR)/repair.tcl)
	$(call top_stage,cts,8_cts)

$(TOP_DB)/9_global_route.odb: $(TOP_DB)/8_cts.odb $(TOP_CORNERS) $(call content,top_global_route,$(TOP_DIR)/global_route.tcl $(TOP_DIR)/repair.tcl)
	$(call top_stage,global_route,9_global_route)

$(TOP_DB)/10_detail_route.odb: $(TOP_DB)/9_global_route.odb $(TOP_CORNERS) $(call content,top_detail_route,$(TOP_DIR)/detail_route.tcl)
	$(call top_stage,detail_route,10_detail_route)

$(TOP_DB)/11_fill.odb: $(TOP_DB)/10_detail_route.odb $(call content,top_fill,$(TOP_DIR)/fill.tcl)
	$(call top_stage,fill,11_fill)

# The GDS merges the kit's cells and the routed tile's GDS. The banks have
# no layout and stay empty cells, as the black boxes they are.
TOP_GDS_IN := $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_FINAL)/tess_tile.gds
TOP_STREAM_LEFS := $(TOP_STOCK_TECH) $(TOP_CELL_LEFS) $(TOP_BANK_LEF) $(TOP_TILE_LEF)

define top_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_ASAP7)/KLayout/asap7.lyt --output $(TOP_FINAL)/tess.lyt \
	  --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=tess -rd in_def=$(TOP_FINAL)/tess.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_FINAL)/tess.lyt -rd out_file=$(TOP_FINAL)/tess.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/$(1); test $${PIPESTATUS[0]} -eq 0
endef

$(TOP_DB)/12_final.odb: $(TOP_DB)/11_fill.odb $(TOP_CORNERS) $(TILE_FINAL)/tess_tile.gds $(call content,top_final,$(TOP_DIR)/final.tcl)
	$(call top_stage,final,12_final)
	$(call top_stream,12_stream.log)

# The ECO rewrites the final database, DEF, netlist and GDS in place,
# whether or not it finds anything to repair. A session at TT lists the
# clock nets over the slew limit first, and the repair and the route run
# in sessions of their own. A route session that meets DRT-1231 ends with
# status 3, and the next one routes again from the database it wrote, up
# to the third.
$(TOP_DB)/13_eco.odb: $(TOP_DB)/12_final.odb $(TOP_CORNERS) $(call content,top_eco,$(TOP_DIR)/eco.tcl $(TOP_DIR)/rail_feed.tcl $(TOP_DIR)/eco_clock.tcl $(TOP_DIR)/eco_route.tcl $(TOP_DIR)/repair.tcl)
	$(call top_stage,eco_clock,13_eco_clock)
	$(call top_stage,eco,13_eco)
	for try in 1 2 3; do \
	  export TOP_ECO_TRY=$$try TOP_ECO_LOG=$(TOP_LOGS)/13_eco_route_$$try.log; \
	  $(TOP_OPENROAD) $(TOP_DIR)/eco_route.tcl 2>&1 | tee $$TOP_ECO_LOG; status=$${PIPESTATUS[0]}; \
	  test $$status -eq 3 || break; \
	done; test $$status -eq 0
	$(call top_stream,13_stream.log)

# ----------------------------------------------------------------------------
# Hand-off views of the routed top
# ----------------------------------------------------------------------------

# One SPEF, of the flow's single RC corner, serves every model. The SS
# session writes the abstract, the rule's target, and so runs last.
$(TOP_HANDOFF)/tess.lef: $(TOP_DB)/13_eco.odb $(call content,top_views,$(TOP_DIR)/views.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC))
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_FINAL)/tess.gds $(TOP_FINAL)/tess.v $(TOP_FINAL)/tess.spef $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_HANDOFF)/
	export TOP_VIEW_CORNER=FF; $(call top_stage,views,14_views_ff)
	export TOP_VIEW_CORNER=TT; $(call top_stage,views,14_views_tt)
	export TOP_VIEW_CORNER=SS; $(call top_stage,views,14_views_ss)

# The Liberty models and SDC are committed. The abstract (13 MB, most of
# it obstructions), the netlist (66 MB), the SPEF and the GDS are not.
TOP_COMMITTED := $(foreach corner,ss tt ff,tess_$(corner).lib) tess_func.sdc tess_shift.sdc

.PHONY: top-views-commit views-commit
top-views-commit:
	mkdir -p $(VIEWS_COMMITTED)/tess
	cp $(addprefix $(TOP_HANDOFF)/,$(TOP_COMMITTED)) $(VIEWS_COMMITTED)/tess/

views-commit: tile-views-commit top-views-commit

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-cells top-floorplan top-scan top-grid top-global-place top-stitch
.PHONY: top-place top-timing top-check top-image top-power-sources
.PHONY: top-cts top-global-route top-detail-route top-fill top-final top-eco top-views
top-synth:        $(TOP_RESULTS)/1_2_yosys.v
top-cells:        $(TOP_REPORTS)/synth_cells.txt
top-floorplan:    $(TOP_DB)/2_floorplan.odb
top-scan:         $(TOP_DB)/3_scan_swap.odb
top-grid:         $(TOP_DB)/4_grid.odb
top-global-place: $(TOP_DB)/5_global_place.odb
top-stitch:       $(TOP_DB)/6_scan_stitch.odb
top-place:        $(TOP_DB)/7_place.odb
top-timing:       $(TOP_REPORTS)/timing_ss.rpt
top-cts:          $(TOP_DB)/8_cts.odb
top-global-route: $(TOP_DB)/9_global_route.odb
top-detail-route: $(TOP_DB)/10_detail_route.odb
top-fill:         $(TOP_DB)/11_fill.odb
top-final:        $(TOP_DB)/12_final.odb
top-eco:          $(TOP_DB)/13_eco.odb
top-views:        $(TOP_HANDOFF)/tess.lef

# The check reads the placed database by default; TOP_CHECK_DB names another.
TOP_CHECK_DB ?= $(TOP_DB)/7_place.odb
top-check: $(TOP_CHECK_DB)
	export TOP_CHECK_DB=$(TOP_CHECK_DB); $(call top_stage,check_floorplan,check_floorplan)

top-image: $(TOP_DB)/7_place.odb
	export QT_QPA_PLATFORM=offscreen; $(call top_stage,image,image)

top-power-sources: $(TOP_DB)/2_floorplan.odb
	$(PYTHON_EXE) $(TOP_DIR)/power_sources.py --grid $(TOP_DIR)/grid.tcl \
	  --die $$(cat $(TOP_REPORTS)/die_um.txt) --out signoff/tess.power.toml

# A script of one's own in the top's environment, for inspecting a stage
.PHONY: top-script
top-script:
	$(TOP_OPENROAD) $(SCRIPT)
